source flow/lib/init.tcl
open_stage $stage_dir/3_global_place.def

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# clock of each flop, traced from the clock ports through the clock cells
set clock_of [dict create]
foreach {clock count} $scan_chains {
  set frontier [list [[$block findBTerm $clock] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set clock_of [$inst getName] $clock
      } elseif {$master in $clock_cells} {
        lappend frontier {*}[output_nets $inst]
      }
    }
  }
}

set unclocked 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $clock_of [$inst getName]]} {
    puts "scan_stitch: [$inst getName] is on no scan clock"
    incr unclocked
  }
}
if {$unclocked} {
  error "scan_stitch: $unclocked scan flops have no clock of the chains"
}

# A chain ends on no flop whose data comes from a flop on another clock. A synchronizer's first
# stage must drive its second stage alone, and the crossing check would read the scan output
# as a second load.
proc takes_crossing {name} {
  global clock_of
  set block [ord::get_db_block]
  set seen [dict create]
  set frontier [list [[[$block findInst $name] findITerm D] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [set driver [driver_of $net]] eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    set source_name [$source getName]
    if {[dict exists $seen $source_name]} {
      continue
    }
    dict set seen $source_name 1
    if {[dict exists $clock_of $source_name]} {
      if {[dict get $clock_of $source_name] ne [dict get $clock_of $name]} {
        return 1
      }
      continue
    }
    if {[[$source getMaster] isBlock] || [regexp {^(DFF|SDF)} [[$source getMaster] getName]]} {
      continue
    }
    foreach iterm [$source getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  return 0
}

# Order of one chain: up one half of its strip and down the other, each half in bands taken
# alternately east and west. The band height makes a step along a band about as long as one
# across it, for the flops' density in that half.
proc band_order {flops upward} {
  set count [llength $flops]
  if {$count < 2} {
    return [lmap flop $flops {lindex $flop 0}]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width [expr {max($x_high - $x_low, 1.0)}]
  set band [expr {max(sqrt(3.0 * $width * max($y_high - $y_low, 1.0) / $count), 0.27)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set rise [expr {$upward ? $y - $y_low : $y_high - $y}]
    set row [expr {int($rise / $band)}]
    set along [expr {$row % 2 ? $x_high - $x : $x - $x_low}]
    lappend keyed [list $name [expr {$row * 2.0 * $width + $along}]]
  }
  lmap flop [lsort -real -index 1 $keyed] {lindex $flop 0}
}

proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Chains are numbered clock by clock in the order of scan_chains. Each clock's flops are cut
# into strips of equal count from west to east, and strip i takes the chain whose scan input
# is i-th from the west.
set chains {}
set first_chain 0
foreach {clock count} $scan_chains {
  set flops {}
  dict for {name flop_clock} $clock_of {
    if {$flop_clock eq $clock && [string match SDFH* [[[$block findInst $name] getMaster] getName]]} {
      lappend flops [list $name {*}[center [$block findInst $name]]]
    }
  }
  set flops [lsort -real -index 1 $flops]
  set ports {}
  for {set k $first_chain} {$k < $first_chain + $count} {incr k} {
    lappend ports [list $k [port_x "$scan_in_bus\[$k\]"]]
  }
  set ports [lsort -real -index 1 $ports]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [band_order [lrange $members 0 [expr {$half - 1}]] 1] \
      [band_order [lrange $members $half end] 0]]
    # the last flop that takes no data from another clock moves to the end
    for {set last [expr {[llength $order] - 1}]} {$last > 0 && [takes_crossing [lindex $order $last]]} {incr last -1} {}
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list [lindex $ports $strip 0] $clock $order]
  }
  incr first_chain $count
}

# stitching, QN to SI, from scan_in to scan_out
set report [open $stage_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s %9s  %s" chain clock flops wire_um "head ... tail"]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain k clock order
  set net [[$block findBTerm "$scan_in_bus\[$k\]"] getNet]
  set wire 0.0
  set position 0
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${k}_$position"]
      $qn connect $net
    }
    lassign [center $inst] x y
    if {$position} {
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
    incr position
  }

  # The RTL ties scan_out low until the chains exist: the tie goes, and the port moves onto
  # the last flop's output net.
  set port [$block findBTerm "$scan_out_bus\[$k\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[[$tie getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
        error "scan_stitch: $scan_out_bus\[$k\] is driven by [$tie getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
  }
  $port connect $net
  puts $report [format "%-6d %-9s %6d %9.0f  %s ... %s" $k $clock [llength $order] $wire [lindex $order 0] [lindex $order end]]
}
close $report

write_def $stage_dir/3_scan_chains.def
