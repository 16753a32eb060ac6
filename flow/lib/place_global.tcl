source flow/lib/init.tcl
open_stage $stage_dir/2_scan.def
source flow/lib/supplies.tcl

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

write_def $stage_dir/3_global_place.def
