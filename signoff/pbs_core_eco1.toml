include = ["signoff/pbs_core_eco1.limits.toml", "signoff/pbs_core.sources.toml", "signoff/pbs_core_eco1.frozen.toml"]
design = "eco/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/pbs_core/pbs_core.v"
def = "build/eco1/flow/pbs_core/6_final.def"
gds = "build/eco1/flow/pbs_core/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pbs_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbs_core_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

# The design description's twelve runs are the release bench unchanged, on the patched RTL, and
# the bench takes twelve runs at most; the patched bench adds the run key_errors.
[[extra_bench]]
top = "pbs_core_tb"
files = ["build/eco1/src/tb/pbs_tb_apb_master.sv", "build/eco1/src/tb/pbs_tb_east_monitor.sv", "build/eco1/src/tb/pbs_tb_key_network.sv", "build/eco1/src/tb/pbs_tb_west_driver.sv", "build/eco1/src/tb/pbs_core_tb.sv"]
inc = ["build/eco1/src/tb"]
plusargs = ["+test=key_errors"]
timescale = "1ns/1ps"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[coverage.exclude]]
module = "pbs_fft_rom"
reason = "the generated table holds R[e] for every e, but the twiddle stages form only 127 exponents ((64 / h) n3 (k1 + 2 k2) for h = 64, 16, 4), so the other 129 case arms are never read"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_apb_regs.ack", "u_apb_regs.needs_config", "u_core_reset_sync.held_n"]
reason = "levels of the register channel's four-phase handshake, the configuration flag and the core's reset state, each held until the other side answers, through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_n", "u_core_reset_sync_ports.meta_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset synchronizers of the core and of the ports"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.meta_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the register side's two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_cmd", "u_apb_regs.hold_index", "u_apb_regs.hold_data", "u_apb_regs.hold_re"]
reason = "command, table index and data held from before req rises until ack has been seen, and taken by the core only on the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata", "u_apb_regs.core_error"]
reason = "written by the core in the cycle that raises ack and held until req falls, and read by the register side only on the synchronized ack"

[[rebuilt]]
committed = "views/1.1/pbs_core.lef"
built = "build/eco1/flow/pbs_core/views/pbs_core.lef"

[[rebuilt]]
committed = "views/1.1/pbs_core_slow.lib"
built = "build/eco1/flow/pbs_core/views/pbs_core_slow.lib"

[[rebuilt]]
committed = "views/1.1/pbs_core_fast.lib"
built = "build/eco1/flow/pbs_core/views/pbs_core_fast.lib"

[[rebuilt]]
committed = "views/1.1/pbs_core_typical.lib"
built = "build/eco1/flow/pbs_core/views/pbs_core_typical.lib"

[[rebuilt]]
committed = "views/1.1/pbs_core_func_slow.sdc"
built = "build/eco1/flow/pbs_core/views/pbs_core_func_slow.sdc"

[[rebuilt]]
committed = "views/1.1/pbs_core_func_fast.sdc"
built = "build/eco1/flow/pbs_core/views/pbs_core_func_fast.sdc"

[[rebuilt]]
committed = "views/1.1/pbs_core_func_typical.sdc"
built = "build/eco1/flow/pbs_core/views/pbs_core_func_typical.sdc"

[[rebuilt]]
committed = "views/1.1/pbs_core_shift_slow.sdc"
built = "build/eco1/flow/pbs_core/views/pbs_core_shift_slow.sdc"

[[rebuilt]]
committed = "views/1.1/pbs_core_shift_fast.sdc"
built = "build/eco1/flow/pbs_core/views/pbs_core_shift_fast.sdc"

[[rebuilt]]
committed = "views/1.1/pbs_core_shift_typical.sdc"
built = "build/eco1/flow/pbs_core/views/pbs_core_shift_typical.sdc"

# ECO 1 on the routed layout of release 1.0 (eco/eco1/README.rst); the [frozen] table is in
# signoff/pbs_core_eco1.frozen.toml
[[goal]]
figure = "cells_added"
max = 950

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "cells_resized"
