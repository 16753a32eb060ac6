source flow/lib/init.tcl
source flow/lib/summary.tcl
set clock_tree_built 1
open_stage $stage_dir/5_detail_route.def
set_propagated_clock [all_clocks]
source flow/lib/supplies.tcl
keep_port_buffers
set reports $stage_dir/reports
set block [ord::get_db_block]

set_routing_layers -signal $signal_routing -clock $clock_routing
set_global_routing_layer_adjustment $signal_routing $layer_adjustment
lassign [split $signal_routing -] bottom top

# timing on the extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $stage_dir/5_detail_route.spef
read_spef $stage_dir/5_detail_route.spef
set routed [list setup_wns_routed_ps [format %.1f [sta::worst_slack -max]] \
  hold_wns_routed_slow_ps [format %.1f [sta::worst_slack -min -scene slow]] \
  hold_wns_routed_fast_ps [format %.1f [sta::worst_slack -min -scene fast]]]
write_endpoints $reports/drt_endpoints.tsv

# the global-route stage's worst paths on the same netlist with extracted wires
write_paths $reports/routed_paths.tsv $reports/global_route_paths.tsv

# One round: the block's repairs, then every net of a new, resized or moved cell, and every net
# that gained or lost a pin, loses its wires and is routed again, and the wires are extracted.
proc eco_round {round} {
  global block block_dir bottom top reports stage_dir kit_dir hold_margin scan_control_ports
  # master, place and pin count of what stands, to find what the edits touch
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }

  global_route -start_incremental
  source $block_dir/eco.tcl
  detailed_placement

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  set rewired 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco round $round: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $rewired nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  check_placement

  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $stage_dir/5_eco.spef
  read_spef $stage_dir/5_eco.spef
  return $rewired
}

# Hold buffers and the routes of the first round can take back the setup that its repair won,
# so a second round follows where either check still fails on the extracted wires. A second
# round can also end worse than it began, because a repair that is taken back has still cut
# the wires of the nets that it tried, and these are routed anew. The stage then keeps the
# first round's layout, wires, router report and figures.
proc slacks {} {
  list [sta::worst_slack -max] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]
}
proc failing {found} {
  expr {[tcl::mathfunc::min {*}$found] < 0}
}
set rewired [eco_round 1]
set rounds 1
set kept 1
if {[failing [slacks]]} {
  set first [slacks]
  write_def $stage_dir/5_eco_round1.def
  file copy -force $stage_dir/5_eco.spef $stage_dir/5_eco_round1.spef
  file copy -force $reports/eco_drc.rpt $reports/eco_round1_drc.rpt
  write_summary $reports/eco_round1_summary.rpt drt [concat $routed [list nets_routed_again $rewired eco_rounds 1]]
  incr rewired [eco_round 2]
  set rounds 2
  set second [slacks]
  set setup_lost [expr {[lindex $second 0] < [lindex $first 0]}]
  set hold_lost [expr {[lindex $first 1] >= 0 && [lindex $first 2] >= 0 && ([lindex $second 1] < 0 || [lindex $second 2] < 0)}]
  if {($setup_lost && [lindex $second 0] < 0) || $hold_lost} {
    set kept 0
  }
  puts [format "eco: after round 1 setup %.1f ps, hold %.1f and %.1f ps; after round 2 %.1f, %.1f and %.1f ps; round %d kept" \
    {*}$first {*}$second [expr {$kept ? 2 : 1}]]
}
if {$kept} {
  write_def $stage_dir/5_eco.def
  write_summary $reports/eco_summary.rpt drt [concat $routed [list nets_routed_again $rewired eco_rounds $rounds]]
} else {
  file copy -force $stage_dir/5_eco_round1.def $stage_dir/5_eco.def
  file copy -force $stage_dir/5_eco_round1.spef $stage_dir/5_eco.spef
  file copy -force $reports/eco_round1_drc.rpt $reports/eco_drc.rpt
  set summary [open $reports/eco_round1_summary.rpt]
  set text [string map {"eco_rounds 1" "eco_rounds 2 (the second dropped)"} [read $summary]]
  close $summary
  set summary [open $reports/eco_summary.rpt w]
  puts -nonewline $summary $text
  close $summary
}
