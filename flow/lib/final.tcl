source flow/lib/init.tcl
source flow/lib/summary.tcl
set clock_tree_built 1
open_stage $stage_dir/5_eco.def
set_propagated_clock [all_clocks]
source flow/lib/supplies.tcl
set reports $stage_dir/reports

filler_placement $fill_cells
global_connect
check_placement

# The DEF is written before extraction, which drops the router's patches.
write_def $stage_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $stage_dir/6_final.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
read_spef $stage_dir/6_final.spef

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/final_hold_$corner.rpt
}
# slew and load also on the nets that the case analysis holds constant, as sign-off reads them
unset_case_analysis [get_ports $scan_control_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
set_case_analysis 0 [get_ports $scan_control_ports]
report_clock_skew > $reports/final_clock_skew.rpt
report_clock_latency >> $reports/final_clock_skew.rpt

# the endpoints that each stage found worst, on the extracted wires
set endpoints {}
foreach stage {place cts grt drt} {
  set table [open $reports/${stage}_endpoints.tsv]
  gets $table
  while {[gets $table line] >= 0} {
    lappend endpoints [lindex [split $line \t] 0]
  }
  close $table
}
write_endpoints $reports/final_endpoints.tsv [lsort -unique $endpoints]

# markers that the router left at the end of the last routing
set markers 0
set drc [open $reports/eco_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "*violation type*" $line]} {
    incr markers
  }
}
close $drc
write_summary $reports/final_summary.rpt drt [list router_violations $markers]
