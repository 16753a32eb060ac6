include = "signoff/pbs_core.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pbs_core/pbs_core.v"
def = "build/flow/pbs_core/6_final.def"
gds = "build/flow/pbs_core/6_final.gds"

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

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[coverage.exclude]]
module = "pbs_fft_rom"
reason = "the generated table holds R[e] for every e, but the twiddle stages form only 127 exponents ((64 / h) n3 (k1 + 2 k2) for h = 64, 16, 4), so the other 129 case arms are never read"
