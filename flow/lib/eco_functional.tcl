source flow/lib/init.tcl
source flow/lib/summary.tcl
set clock_tree_built 1
open_stage $::env(ECO_START)
set_propagated_clock [all_clocks]
source flow/lib/supplies.tcl
keep_port_buffers
set reports $stage_dir/reports
set db [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal $signal_routing -clock $clock_routing
set_global_routing_layer_adjustment $signal_routing $layer_adjustment
lassign [split $signal_routing -] bottom top

proc db_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\ {}} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco_functional: the start layout has no instance $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {[ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# liberty's view of a master: buffer, inverter, sequential
proc cell_kind {master_name} {
  global cell_kinds
  if {![info exists cell_kinds($master_name)]} {
    set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$lib_cell eq ""} {
      set cell_kinds($master_name) {0 0 0}
    } else {
      set cell_kinds($master_name) [list [get_property $lib_cell is_buffer] \
        [get_property $lib_cell is_inverter] [get_property $lib_cell is_sequential]]
    }
  }
  return $cell_kinds($master_name)
}

proc is_buffer {inst} {
  lindex [cell_kind [[$inst getMaster] getName]] 0
}

proc is_register {inst} {
  global clock_cells
  set master [[$inst getMaster] getName]
  expr {[lindex [cell_kind $master] 2] && $master ni $clock_cells && ![[$inst getMaster] isBlock]}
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

# nets below a root through buffers, for a clock through clock buffers alone
proc buffer_tree {root clock_only} {
  global clock_cells
  set found [list $root]
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {![is_buffer $inst] || ($clock_only && [[$inst getMaster] getName] ni $clock_cells)} {
        continue
      }
      foreach next [output_nets $inst] {
        lappend found $next
        lappend frontier $next
      }
    }
  }
  return $found
}

# nets of a tree that drive the given pin of a register, with the centroid of their pins
proc tree_leaves {root clock_only pin} {
  set leaves {}
  foreach net [buffer_tree $root $clock_only] {
    set points {}
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend points [center $inst]
      if {[[$iterm getMTerm] getName] eq $pin && [is_register $inst]} {
        incr sinks
      }
    }
    if {$sinks} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      lappend leaves [list $net [list $x $y]]
    }
  }
  if {![llength $leaves]} {
    error "eco_functional: no net below [$root getName] drives a register's $pin"
  }
  return $leaves
}

proc nearest {leaves point} {
  set best ""
  foreach leaf $leaves {
    set gap [distance [lindex $leaf 1] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best [lindex $leaf 0]
      set best_gap $gap
    }
  }
  return $best
}

# the clock port behind a clock net, through the clock cells
proc clock_port_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      expr {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    set clocked [lmap iterm $inputs {expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}}]
    set net [[lindex [expr {[llength $clocked] ? $clocked : $inputs}] 0] getNet]
  }
  error "eco_functional: net [$net getName] leads back to no clock port"
}

# every cell's master, place, orientation and status, and every net's pins
proc snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [net_pins $net]
  }
  list $cells $pins
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  lsort $pins
}

# nets whose pins changed, and every net of a new, resized or moved cell
proc changed_nets {before} {
  lassign $before cells pins
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 0 2] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

# start cells are locked around placement and repair, and one that moves anyway stops the
# stage, since the release placement is frozen
proc lock_start {start} {
  set cells [lindex $start 0]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_start {start held} {
  global removed
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set cells [lindex $start 0]

  # a repair can give a new cell the name of a start cell that the patch removed; it is renamed,
  # so that no name stands for two cells
  set gone [dict create]
  foreach cell $removed {
    dict set gone [lindex $cell 0] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $gone $name]} {
      set serial 1
      while {[[ord::get_db_block] findInst ${name}_eco$serial] ne "NULL"} {
        incr serial
      }
      $inst rename ${name}_eco$serial
    }
  }
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "eco_functional: [llength $moved] start cells moved, such as [lindex $moved 0]"
  }
  check_placement
}

# changed nets lose their wires and are routed again. DRT-1231 (a pin without an access point)
# can name nets that the edits did not touch, so their wires come off too and the route runs
# again.
proc reroute {before drc_report} {
  global bottom top rerouted
  set touched [changed_nets $before]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
  global_route -end_incremental
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top \
        -verbose 1} message]} {
      break
    }
    set blocked [access_nets $message]
    if {![string match *DRT-1231* $message] || $attempt > 3 || ![llength $blocked]} {
      error $message
    }
    puts "eco_functional: DRT-1231 on [llength $blocked] nets, routed again without their wires"
    global_route -start_incremental
    foreach net $blocked {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted [$net getName] 1
    }
    global_route -end_incremental
  }
  dict size $touched
}

proc access_nets {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regsub -all {[,;:()'"]} $message " "] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  lsort -unique $nets
}

proc slacks {} {
  list [sta::worst_slack -max -scene slow] [sta::worst_slack -max -scene fast] \
    [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]
}

proc router_markers {path} {
  set markers 0
  set drc [open $path]
  while {[gets $drc line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $drc
  return $markers
}

# start layout without its fill
remove_fillers
set start [snapshot]
lassign $start start_cells
set rerouted [dict create]
puts "eco_functional: start layout of [dict size $start_cells] cells and [dict size [lindex $start 1]] nets"

# nets of the clock network, whose cells the sweep never removes
set clock_nets [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$bterm getNet]]
    while {[llength $frontier]} {
      set net [lindex $frontier end]
      set frontier [lrange $frontier 0 end-1]
      if {[dict exists $clock_nets [$net getName]]} {
        continue
      }
      dict set clock_nets [$net getName] 1
      foreach iterm [loads_of $net] {
        if {[[[$iterm getInst] getMaster] getName] in $clock_cells} {
          lappend frontier {*}[output_nets [$iterm getInst]]
        }
      }
    }
  }
}

global_route -start_incremental

# patch
set eco_sources {}
set eco_cells {}
set eco_registers {}
set eco_endpoints {}
set eco_port_endpoints {}
set eco_dead_registers {}
source $::env(ECO_PATCH)

set patch_nets [dict create]
set constants [dict create]
foreach source $eco_sources {
  lassign $source name kind object pin
  switch $kind {
    pin {
      set iterm [[find_inst $object] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_functional: $object has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $name]]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $object]
      if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
        error "eco_functional: no net on port $object"
      }
      # an input's port buffer gives its output net
      set loads [loads_of $net]
      if {[llength $loads] == 1 && [llength [$net getBTerms]] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [lindex [output_nets [[lindex $loads 0] getInst]] 0]
      }
    }
    net {
      set net [$block findNet [db_name $object]]
      if {$net eq "NULL"} {
        error "eco_functional: the start layout has no net $object"
      }
    }
    const {
      dict set constants $name $object
      continue
    }
    default {
      error "eco_functional: source $name of unknown kind $kind"
    }
  }
  dict set patch_nets $name $net
}

set new_cells [dict create]
set ties 0
proc attach {inst pin name} {
  global block patch_nets constants new_cells tie_low tie_high ties db
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_functional: [$inst getName] has no pin $pin"
  }
  if {[dict exists $constants $name]} {
    lassign [expr {[dict get $constants $name] ? $tie_high : $tie_low}] tie_master tie_pin
    incr ties
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie_$ties]
    set net [odb::dbNet_create $block ${name}_$ties]
    [$tie findITerm $tie_pin] connect $net
    dict set new_cells [$tie getName] tie
    $iterm connect $net
    return
  }
  if {![dict exists $patch_nets $name]} {
    if {[$block findNet [db_name $name]] ne "NULL"} {
      error "eco_functional: new net $name is already in the start layout"
    }
    dict set patch_nets $name [odb::dbNet_create $block [db_name $name]]
  }
  $iterm connect [dict get $patch_nets $name]
}

proc create_cell {name master_name kind} {
  global block db new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_functional: no master $master_name for $name"
  }
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "eco_functional: instance $name is already in the start layout"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  dict set new_cells [$inst getName] $kind
  return $inst
}

foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [create_cell $name $master logic]
  foreach {pin net} $pins {
    attach $inst $pin $net
  }
}

# registers as their scan twins, as the scan swap made every flop of the release
set registers {}
foreach register $eco_registers {
  lassign $register name master pins clock
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
  } elseif {![string match SDFH* $master]} {
    error "eco_functional: register $name of master $master has no scan twin"
  }
  set inst [create_cell $name $master register]
  foreach {pin net} $pins {
    attach $inst $pin $net
  }
  lassign $clock kind object pin
  switch $kind {
    port {
      set root [[$block findBTerm $object] getNet]
    }
    pin {
      set root [[[find_inst $object] findITerm $pin] getNet]
    }
    net {
      set root [$block findNet [db_name $object]]
    }
    default {
      error "eco_functional: register $name has a clock of unknown kind $kind"
    }
  }
  if {$root eq "NULL" || $root eq ""} {
    error "eco_functional: no clock net $clock for register $name"
  }
  lappend registers [list $inst $root [clock_port_of $root]]
}

set unloaded {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin net
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_functional: $name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend unloaded [[$iterm getNet] getName]
    $iterm disconnect
  }
  attach [$iterm getInst] $pin $net
}
# an output port that the patch drives anew takes the patch at its port buffer's input
foreach endpoint $eco_port_endpoints {
  lassign $endpoint port net
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco_functional: no net on port $port"
  }
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    error "eco_functional: output port $port has no port buffer"
  }
  set iterm [lindex [lmap pin [[$driver getInst] getITerms] {
    expr {[[$pin getMTerm] getIoType] eq "INPUT" ? $pin : [continue]}
  }] 0]
  # the port buffers are held as they are; this one only changes its input net
  set held_buffer [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    lappend unloaded [[$iterm getNet] getName]
    $iterm disconnect
  }
  attach [$iterm getInst] [[$iterm getMTerm] getName] $net
  [$iterm getInst] setDoNotTouch $held_buffer
}
puts "eco_functional: [dict size $new_cells] cells added by the patch, [expr {[llength $unloaded]}] endpoints reconnected"

# sweep of the gates left without a load, back through their inputs
proc removable {inst} {
  global clock_nets
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  if {[lindex [cell_kind [$master getName]] 2]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[dict exists $clock_nets [$net getName]]} {
      return 0
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      incr outputs
      if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  expr {$outputs > 0}
}

proc sweep {frontier reason} {
  global block removed
  while {[llength $frontier]} {
    set net [$block findNet [lindex $frontier end]]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![removable $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        odb::dbNet_destroy $pin_net
      } else {
        lappend inputs [$pin_net getName]
      }
    }
    lappend removed [list [plain_name [$inst getName]] [[$inst getMaster] getName] $reason]
    odb::dbInst_destroy $inst
    lappend frontier {*}$inputs
  }
}

set removed {}
sweep $unloaded "drove no load once the patch moved its endpoints"
puts "eco_functional: [llength $removed] cells removed that drove nothing after the patch"

# Registers that the change removes. Their inputs are cut first and the gates that fed only
# them are swept, so that their outputs are left on the shift path alone; its loads then move to
# the register's own scan input, which joins the chain across it.
set dead_inputs {}
foreach name $eco_dead_registers {
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getIoType] eq "OUTPUT"
        || [[$iterm getMTerm] getName] in {SI SE CLK}} {
      continue
    }
    $iterm disconnect
    lappend dead_inputs [$net getName]
  }
}
set before [llength $removed]
sweep $dead_inputs "fed only a register that the change removes"
set dead_gates [expr {[llength $removed] - $before}]
foreach name $eco_dead_registers {
  set inst [find_inst $name]
  set scan_in NULL
  set scan_pin [$inst findITerm SI]
  if {$scan_pin ne "NULL" && $scan_pin ne ""} {
    set scan_in [$scan_pin getNet]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      foreach load [loads_of $net] {
        set load_inst [$load getInst]
        lassign [cell_kind [[$load_inst getMaster] getName]] buffer inverter
        if {[[$load getMTerm] getName] ne "SI" && !$buffer && !$inverter} {
          error "eco_functional: removed register $name still drives [$load_inst getName]/[[$load getMTerm] getName]"
        }
        if {$scan_in eq "NULL"} {
          error "eco_functional: removed register $name drives a shift path but has no scan input"
        }
        $load disconnect
        $load connect $scan_in
      }
      $iterm disconnect
      odb::dbNet_destroy $net
    } else {
      $iterm disconnect
    }
  }
  lappend removed [list [plain_name [$inst getName]] [[$inst getMaster] getName] "register that the change removes"]
  odb::dbInst_destroy $inst
}
global_connect
puts "eco_functional: [llength $eco_dead_registers] registers removed, and $dead_gates gates that fed only them"

set table [open $reports/eco_removed_cells.rpt w]
puts $table "cell\tmaster\treason"
foreach cell $removed {
  puts $table [join $cell \t]
}
close $table

# first places at the mean of the placed cells on each pin (the driver of an input, the loads
# of an output), in passes until the cells joined only to new cells are placed too
set core [$block getCoreArea]
set places [dict create]
for {set pass 0} {$pass < 12} {incr pass} {
  set unplaced 0
  dict for {name kind} $new_cells {
    set inst [$block findInst $name]
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set others [loads_of $net]
      } else {
        set others [list [driver_of $net]]
      }
      set xs {}
      set ys {}
      foreach other $others {
        if {$other eq "NULL"} {
          continue
        }
        set other_name [[$other getInst] getName]
        if {[dict exists $new_cells $other_name]} {
          if {![dict exists $places $other_name]} {
            continue
          }
          lassign [dict get $places $other_name] x y
        } else {
          lassign [center [$other getInst]] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[llength $xs]} {
        lappend points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
    if {![llength $points]} {
      incr unplaced
      continue
    }
    dict set places $name [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  }
  if {!$unplaced && $pass >= 3} {
    break
  }
}
if {$unplaced} {
  error "eco_functional: $unplaced new cells connect to no placed cell"
}
dict for {name place} $places {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign $place x y
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set held [lock_start $start]
detailed_placement
release_start $start $held

# clock and scan enable of the new registers, on the nearest leaf of each tree
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set enable_leaves [tree_leaves $scan_enable 0 SE]
set clock_leaves [dict create]
foreach register $registers {
  lassign $register inst root
  set root_name [$root getName]
  if {![dict exists $clock_leaves $root_name]} {
    dict set clock_leaves $root_name [tree_leaves $root 1 CLK]
  }
  [$inst findITerm CLK] connect [nearest [dict get $clock_leaves $root_name] [center $inst]]
  [$inst findITerm SE] connect [nearest $enable_leaves [center $inst]]
}

# chains traced back from every SI through buffers and inverters, which the repairs put on the
# shift paths
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    lassign [cell_kind [[$source getMaster] getName]] buffer inverter
    if {!$buffer && !$inverter} {
      return [$source getName]
    }
    set net [[lindex [lmap iterm [$source getITerms] {
      expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}
    }] 0] getNet]
  }
  error "eco_functional: the scan input of [$inst getName] leads to no flop or port"
}

# link A -> B of a chain where a flop at a place adds the least wire, and that wire
proc cheapest_link {places place} {
  set best ""
  for {set i 0} {$i < [llength $places] - 1} {incr i} {
    set a [lindex $places $i]
    set b [lindex $places $i+1]
    set cost [expr {[distance $a $place] + [distance $place $b] - [distance $a $b]}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set link $i
    }
  }
  list $link $best
}

set scan_report [open $reports/eco_scan_chains.rpt w]
if {[llength $registers]} {
  set follower [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SI] ne "" && [[$inst findITerm SI] getNet] ne "NULL"
        && ![dict exists $new_cells [$inst getName]]} {
      dict set follower [scan_source $inst] [$inst getName]
    }
  }
  set chains {}
  set chain_clock {}
  set index 0
  foreach {clock count} $scan_chains {
    for {set k 0} {$k < $count} {incr k} {
      set order {}
      set name "$scan_in_bus\[$index\]"
      while {[dict exists $follower $name]} {
        set name [dict get $follower $name]
        lappend order $name
      }
      lappend chains $order
      lappend chain_clock $clock
      incr index
    }
  }
  set lengths_before [lmap order $chains {llength $order}]
  set chain_places [lmap order $chains {lmap name $order {center [$block findInst $name]}}]

  # chain of each register by lowest cost, every chain of a clock within one flop of the others
  set pairs {}
  foreach register $registers {
    lassign $register inst root port
    set place [center $inst]
    for {set k 0} {$k < [llength $chains]} {incr k} {
      if {[lindex $chain_clock $k] eq $port && [llength [lindex $chains $k]] > 1} {
        lappend pairs [list [$inst getName] $k [lindex [cheapest_link [lindex $chain_places $k] $place] 1]]
      }
    }
  }
  set targets [dict create]
  foreach {clock count} $scan_chains {
    set members [lmap k [lsearch -all -exact $chain_clock $clock] {expr {$k}}]
    set joining [llength [lmap register $registers {expr {[lindex $register 2] eq $clock ? 1 : [continue]}}]]
    set total [expr {[tcl::mathop::+ 0 {*}[lmap k $members {lindex $lengths_before $k}]] + $joining}]
    if {![llength $members]} {
      if {$joining} {
        error "eco_functional: $joining new registers on $clock, which has no scan chain"
      }
      continue
    }
    set floor [expr {$total / [llength $members]}]
    set longer [expr {$total % [llength $members]}]
    set at_top 0
    foreach k $members {
      if {[lindex $lengths_before $k] > $floor + 1 || ([lindex $lengths_before $k] == $floor + 1 && [incr at_top] > $longer)} {
        error "eco_functional: the chains on $clock already differ by more than one flop ([lmap k $members {lindex $lengths_before $k}])"
      }
    }
    dict set targets $clock [list $floor $longer $at_top]
  }
  set lengths $lengths_before
  set assigned [dict create]
  foreach pair [lsort -real -index 2 $pairs] {
    lassign $pair name k cost
    if {[dict exists $assigned $name]} {
      continue
    }
    set clock [lindex $chain_clock $k]
    lassign [dict get $targets $clock] floor longer at_top
    set length [lindex $lengths $k]
    if {$length + 1 > $floor + 1 || ($length + 1 == $floor + 1 && $at_top >= $longer)} {
      continue
    }
    if {$length + 1 == $floor + 1} {
      dict set targets $clock [list $floor $longer [incr at_top]]
    }
    lset lengths $k [expr {$length + 1}]
    dict set assigned $name [list $k $cost]
  }

  # insertion at the cheapest link. The balance can send a register to a chain that passes far
  # from it, so a shift wire over max_wire_length gets a buffer beside its driver to keep the
  # wire off the functional net.
  puts $scan_report "chain\tflop\tafter\tbefore\tadded_wire_um\tbuffers"
  set scan_buffer [$db findMaster [lindex $clock_tree_buffers 0]]
  set scan_buffers 0
  set scan_serial 0
  dict for {name choice} $assigned {
    set k [lindex $choice 0]
    set inst [$block findInst $name]
    set place [center $inst]
    set order [lindex $chains $k]
    lassign [cheapest_link [lindex $chain_places $k] $place] link best
    set after_place [lindex $chain_places $k $link+1]
    set scan_in [[$block findInst [lindex $order $link+1]] findITerm SI]
    set old [$scan_in getNet]
    set driver [driver_of $old]
    if {$driver eq "NULL"} {
      # the scan input port itself, where a removed register led the chain
      set before_place [lindex $chain_places $k $link]
    } else {
      set before_place [center [$driver getInst]]
    }
    $scan_in disconnect
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    # With ECO_SHIFT_BUFFER = held, the wire from a start cell's output to the new flop gets a
    # buffer beside that cell at any length, so that no functional net of the start layout
    # carries the added wire.
    set joins [expr {$driver ne "NULL" && [dict exists $start_cells [[$driver getInst] getName]]
                     && [info exists ::env(ECO_SHIFT_BUFFER)] && $::env(ECO_SHIFT_BUFFER) eq "held"}]
    set buffered 0
    foreach {driver_net load far driver_place held_net} [list [$output getNet] $scan_in [distance $place $after_place] $place 0 \
        $old [$inst findITerm SI] [distance $before_place $place] $before_place $joins] {
      if {$far > $max_wire_length || $held_net} {
        incr scan_buffers
        incr buffered
        # the numbers go on after the buffers of an earlier ECO
        while {[$block findInst eco_scan_buffer_[incr scan_serial]] ne "NULL"
               || [lsearch -exact -index 0 $removed eco_scan_buffer_$scan_serial] >= 0} {}
        set buffer [odb::dbInst_create $block $scan_buffer eco_scan_buffer_$scan_serial]
        set buffer_net [odb::dbNet_create $block eco_scan_buffer_${scan_serial}_out]
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $buffer_net
        $buffer setLocation {*}$driver_place
        $buffer setPlacementStatus PLACED
        dict set new_cells [$buffer getName] scan
        set driver_net $buffer_net
      }
      $load connect $driver_net
    }
    lset chains $k [linsert $order $link+1 $name]
    lset chain_places $k [linsert [lindex $chain_places $k] $link+1 $place]
    puts $scan_report [format "%d\t%s\t%s\t%s\t%.1f\t%d" $k [plain_name $name] [plain_name [lindex $order $link]] \
      [plain_name [lindex $order $link+1]] $best $buffered]
  }
  if {[dict size $assigned] != [llength $registers]} {
    error "eco_functional: [expr {[llength $registers] - [dict size $assigned]}] new registers found no chain"
  }
  puts $scan_report ""
  puts $scan_report "chain\tclock\tflops_before\tflops_after"
  for {set k 0} {$k < [llength $chains]} {incr k} {
    puts $scan_report "$k\t[lindex $chain_clock $k]\t[lindex $lengths_before $k]\t[llength [lindex $chains $k]]"
  }
}
close $scan_report
if {[llength $registers] && $scan_buffers} {
  global_connect
  set held [lock_start $start]
  detailed_placement
  release_start $start $held
}
puts "eco_functional: [llength $registers] registers joined the scan chains"

write_def $stage_dir/4_detail_place.def

# routing of the patch
set placed_cells [llength [$block getInsts]]
set routed_first [reroute $start $reports/eco_drc.rpt]
set markers [router_markers $reports/eco_drc.rpt]
puts "eco_functional: $routed_first nets routed again, $markers router violations"

# timing of the patch on extracted wires, before repair
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $stage_dir/eco_unrepaired.spef
read_spef $stage_dir/eco_unrepaired.spef
set unrepaired [slacks]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/eco_unrepaired_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/eco_unrepaired_hold_$corner.rpt
}
puts [format "eco_functional: before repair setup %.1f and %.1f ps, hold %.1f and %.1f ps (slow, fast)" {*}$unrepaired]

# Repair of the changed cones alone, with the start cells, the start nets outside the patch and
# the clock nets held. Where setup or hold still fails on the extracted wires, a further round
# repairs again, with the cells of the earlier rounds free, up to three rounds.
proc failing_slacks {found} {
  expr {[tcl::mathfunc::min {*}$found] < 0}
}
set free [dict create]
dict for {name net} $patch_nets {
  dict set free [$net getName] 1
}
set cells_before_repair [llength [$block getInsts]]
set routed_second 0
for {set repair_round 1} {1} {incr repair_round} {
  set round [snapshot]
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set free [[$iterm getNet] getName] 1
      }
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    if {![dict exists $free [$net getName]] || [dict exists $clock_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "eco_functional: [llength $held_cells] cells and [llength $held_nets] nets held for repair round $repair_round"
  set held [lock_start $start]
  source $block_dir/eco.tcl
  detailed_placement
  release_start $start $held
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  incr routed_second [reroute $round $reports/eco_drc.rpt]
  set markers [router_markers $reports/eco_drc.rpt]
  if {$repair_round == 3} {
    break
  }
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $stage_dir/eco_round.spef
  read_spef $stage_dir/eco_round.spef
  set found [slacks]
  file delete $stage_dir/eco_round.spef
  if {![failing_slacks $found]} {
    break
  }
  puts [format "eco_functional: after repair round %d setup %.1f and %.1f ps, hold %.1f and %.1f ps (slow, fast)" $repair_round {*}$found]
}
puts "eco_functional: repair added [expr {[llength [$block getInsts]] - $cells_before_repair}] cells in $repair_round rounds, $routed_second nets routed again, $markers router violations"

# what changed against the start layout
set resized 0
set added [dict create]
set table [open $reports/eco_cells.rpt w]
puts $table "cell\tmaster\tchange"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $start_cells $name]} {
    if {[lindex [dict get $start_cells $name] 0] ne $master} {
      incr resized
      puts $table "[plain_name $name]\t$master\tresized from [lindex [dict get $start_cells $name] 0]"
    }
    continue
  }
  set kind [expr {[dict exists $new_cells $name] ? [dict get $new_cells $name] : "repair"}]
  dict incr added $kind
  puts $table "[plain_name $name]\t$master\tadded ($kind)"
}
foreach cell $removed {
  puts $table "[join [lrange $cell 0 1] \t]\tremoved"
}
close $table

# fill and final layout. The DEF is written before extraction, which drops the router's patches.
filler_placement $fill_cells
global_connect
check_placement
write_def $stage_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $stage_dir/6_final.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
read_spef $stage_dir/6_final.spef
set repaired [slacks]

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/final_hold_$corner.rpt
}
unset_case_analysis [get_ports $scan_control_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
set_case_analysis 0 [get_ports $scan_control_ports]
report_clock_skew > $reports/final_clock_skew.rpt
report_clock_latency >> $reports/final_clock_skew.rpt

set figures [list router_violations $markers]
lappend figures eco_cells_added [tcl::mathop::+ 0 {*}[dict values $added]]
foreach kind {logic register tie scan repair} {
  lappend figures eco_cells_added_$kind [expr {[dict exists $added $kind] ? [dict get $added $kind] : 0}]
}
lappend figures eco_cells_removed [llength $removed] eco_cells_resized $resized eco_start_cells_moved 0 \
  eco_nets_rerouted [dict size $rerouted] eco_scan_flops_inserted [llength $registers]
foreach name {setup_wns_slow setup_wns_fast hold_wns_slow hold_wns_fast} before $unrepaired after $repaired {
  lappend figures ${name}_unrepaired_ps [format %.1f $before] ${name}_repaired_ps [format %.1f $after]
}
write_summary $reports/eco_summary.rpt drt $figures
write_summary $reports/final_summary.rpt drt [list router_violations $markers]
puts [format "eco_functional: after repair setup %.1f and %.1f ps, hold %.1f and %.1f ps (slow, fast)" {*}$repaired]
