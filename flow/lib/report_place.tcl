source flow/lib/init.tcl
open_stage $stage_dir/4_detail_place.def
set reports $stage_dir/reports

estimate_parasitics -placement

set setup_slack [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt

# the 20 worst setup paths over all groups, by start and end point
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set worst [open $reports/place_worst_paths.rpt w]
puts $worst [format "%9s  %-58s %s" "slack ps" startpoint endpoint]
foreach path [lrange [lsort -real -index 0 $paths] 0 19] {
  puts $worst [format "%9.1f  %-58s %s" {*}$path]
}
close $worst
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area > $reports/place_area.rpt

# congestion estimate from a trial global route, at the routing stage's settings
set_routing_layers -signal $signal_routing -clock $clock_routing
set_global_routing_layer_adjustment $signal_routing $layer_adjustment
file delete $reports/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
set congested 0
if {[file exists $reports/place_congestion.rpt]} {
  set report [open $reports/place_congestion.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr congested
    }
  }
  close $report
}

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set summary [open $reports/place_summary.rpt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup_wns_ps %.1f" $setup_slack]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "setup_wns_less_margin_ps %.1f" [expr {$setup_slack - $setup_margin(place)}]]
puts $summary [format "hold_wns_ps %.1f" $hold_slack]
puts $summary "congested_gcell_edges $congested"
close $summary
