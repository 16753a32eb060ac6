# ECO 1: the key stream error counters of release 1.1
ECO_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO_DESIGN_JSON := eco/eco1/design.json

# The patch changes the register block and the key port; in the top level it only wires the two
# event signals between them, so no other module's registers can change.
ECO_SCOPE := u_apb_regs. u_key_port.

# the block's part of the ECO stage
ECO_STAGE_FILES :=
