# ECO 2: configuration after both resets, key order across STEPS changes and one first stage for
# the core reset, on the layout of release 1.1
ECO_BASE := eco1
ECO_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco2/rtl.patch eco/eco2/tb.patch
ECO_DESIGN_JSON := eco/eco2/design.json

# The patch changes the register block, the key port and the sequencer, and in the top level the
# key index signals between them and the reset of the four gated port outputs.
ECO_SCOPE := u_apb_regs. u_key_port. u_sequencer. u_core_reset_sync_ports. port:in_ready port:out_valid port:key_credit \
	port:key_receiver_up

# the block's part of the ECO stage
ECO_STAGE_FILES :=

# gates of release 1.1 that compute a net of the new cones serve it, rather than a copy
ECO_REUSE := yes

# runs of the patched bench that look inside the core (make eco-own-bench)
ECO_OWN_RUNS := reset_ports

# the sequencer's ports of this ECO in the wrappers of the own proofs (make eco-formal)
ECO_FORMAL_SED := s/\.key_steps (), /.half_ok, .key_first_half (), .half_want (), /; s/^\(  input logic \[1:0\] *half_full,\)/\1\n  input logic [1:0]  half_ok,/

# every new flop's shift wire from a release cell starts at a buffer beside that cell
ECO_SHIFT_BUFFER := held
