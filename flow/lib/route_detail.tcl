source flow/lib/init.tcl
set clock_tree_built 1
open_stage $stage_dir/5_global_route.def
set_propagated_clock [all_clocks]
source flow/lib/supplies.tcl
set reports $stage_dir/reports

set_routing_layers -signal $signal_routing -clock $clock_routing
read_guides $stage_dir/5_global_route.guide
lassign [split $signal_routing -] bottom top
detailed_route -output_drc $reports/detail_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter 64 -verbose 1
check_placement

write_def $stage_dir/5_detail_route.def
