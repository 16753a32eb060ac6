source flow/lib/init.tcl
source flow/lib/summary.tcl
open_stage $stage_dir/4_detail_place.def
source flow/lib/supplies.tcl
keep_port_buffers
set reports $stage_dir/reports
set block [ord::get_db_block]

estimate_parasitics -placement
source $block_dir/clock.tcl
global_connect

# Port delays count from the registers' mean clock arrival once the tree stands, so the
# constraints are read again.
set clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency >> $reports/clock_skew.rpt

# clock arrival at the macro clock pins, against the mean of the registers of the same clock
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
set report [open $reports/clock_macros.rpt w]
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin] && [arrival $pin $clock slow] ne ""} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    continue
  }
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    set offsets [lmap pin $pins {expr {[arrival $pin $clock $corner] - $mean}}]
    puts $report [format "%s %s: registers' mean %.1f ps, %d macro clock pins from %.1f to %.1f ps of it" \
      $clock $corner $mean [llength $pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}
close $report
set built [list setup_wns_built_ps [format %.1f [sta::worst_slack -max]] \
  hold_wns_built_slow_ps [format %.1f [sta::worst_slack -min -scene slow]] \
  hold_wns_built_fast_ps [format %.1f [sta::worst_slack -min -scene fast]]]

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin(cts)
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/clock_tree_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -digits 1 > $reports/clock_tree_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_tree_drv.rpt
write_endpoints $reports/cts_endpoints.tsv
write_summary $reports/clock_tree_summary.rpt cts [concat $built [list hold_buffers $hold_buffers]]

write_def $stage_dir/5_clock_tree.def
