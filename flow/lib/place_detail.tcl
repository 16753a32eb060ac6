source flow/lib/init.tcl
open_stage $stage_dir/3_global_place.def
source flow/lib/supplies.tcl

# slew, capacitance and fanout before legalising
estimate_parasitics -placement
repair_design
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

detailed_placement
optimize_mirroring
check_placement -verbose

write_def $stage_dir/4_detail_place.def
