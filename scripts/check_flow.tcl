source flow/lib/init.tcl
set mode $::env(GATE_MODE)
set report [open $::env(GATE_REPORT) w]
puts $report "mode $mode"

# The final layout as the flow left it, with no global_connect, so that a missing supply shows.
# The port budgets of the SDC count from the tree's mean arrival once the tree is marked built.
set clock_tree_built 1
read_def $stage_dir/6_final.def
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
read_spef $stage_dir/6_final.spef

# endpoints that no constraint reaches
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [lmap line [split [sta::redirect_string_end] "\n"] {
  if {![string match "  *" $line]} continue
  string trim $line
}]
puts $report "unconstrained_endpoints [llength $unconstrained]"
foreach endpoint [lrange $unconstrained 0 9] {
  puts $report "example unconstrained $endpoint"
}

# slack at each corner
foreach corner $corners {
  puts $report [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts $report [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -scene $corner]]
  report_checks -path_delay max -scenes $corner -group_path_count 3 -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1
}

if {$mode ne "func"} {
  puts $report "end"
  close $report
  exit
}

# standard cells on their rows, no overlaps
if {[catch {check_placement -verbose} message]} {
  puts $report "placement illegal"
  puts $report "example placement [string map {"\n" " "} $message]"
} else {
  puts $report "placement legal"
}

# Macros with their status, orientation, the orientations that their LEF allows and their
# outline, in microns.
set block [ord::get_db_block]
set core [$block getCoreArea]
puts $report [format "core %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set allowed {R0}
  if {[$master getSymmetryX]} {
    lappend allowed MX
  }
  if {[$master getSymmetryY]} {
    lappend allowed MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend allowed R180
  }
  if {[$master getSymmetryR90]} {
    lappend allowed R90 R270 MXR90 MYR90
  }
  set box [$inst getBBox]
  puts $report [format "macro %s %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getPlacementStatus] \
    [$inst getOrient] [join $allowed ,] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# every supply pin of every instance on a supply net of its own kind
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report "supply_pins $supply_pins"
puts $report "supply_unconnected [llength $unconnected]"
foreach pin [lrange $unconnected 0 9] {
  puts $report "example supply $pin"
}

# Signal nets with two or more pins and no wire. A net with wires that still leave a pin open is
# not seen here.
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $report "signal_nets $signal_nets"
puts $report "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 9] {
  puts $report "example unrouted $name"
}

# standard cells and SLVT cells, without macros, taps, fill and decaps, as the stage summaries count them
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts $report "cells $cells"
puts $report "slvt_cells $slvt_cells"

puts $report "end"
close $report
