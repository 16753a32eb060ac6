proc macros_like {pattern {cell *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$inst getName]] && [string match $cell [$master getName]]} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "floorplan: no macro matches $pattern"
  }
  return [lsort -dictionary $found]
}

proc snap {value grid} {
  expr {$grid * round($value / $grid)}
}

# origin and step in um of a layer's first track pattern along X or Y
proc track_grid {layer axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lassign [$grid getGridPattern$axis 0] origin count step
  list [ord::dbu_to_microns $origin] [ord::dbu_to_microns $step]
}

# Which side of the macro its signal pins are on, as the LEF draws it (R0).
proc master_pin_side {master} {
  set pins_x 0.0
  set pins_y 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pins_x [expr {$pins_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set pins_y [expr {$pins_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  set dx [expr {$pins_x / $count - [$master getWidth] / 2.0}]
  set dy [expr {$pins_y / $count - [$master getHeight] / 2.0}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

# where each orientation turns the side that the LEF draws
set turned(R0) {west west east east south south north north}
set turned(MY) {west east east west south south north north}
set turned(MX) {west west east east south north north south}
set turned(R180) {west east east west south north north south}
set turned(R90) {west south south east east north north west}
set turned(R270) {west north north east east south south west}

# The move, less than a track, that puts a pin at position on a track of layer along axis,
# keeping the macro's span from low to high inside the core.
proc track_move {position layer axis low high core_low core_high} {
  lassign [track_grid $layer $axis] origin step
  set shift [expr {[snap [expr {$position - $origin}] $step] + $origin - $position}]
  foreach move [list $shift [expr {$shift - $step}] [expr {$shift + $step}]] {
    if {$low + $move >= $core_low && $high + $move <= $core_high} {
      return $move
    }
  }
  return $shift
}

# Places a macro with its lower-left corner at x y (core coordinates) and its pin edge toward
# side, then moves it by less than a track so that its pins sit on M4 tracks, their own layer.
# Pins on a level edge also sit on M5 tracks. A soft blockage of depth keeps global placement
# out of the space in front of the pins.
proc place_facing {name x y side depth} {
  global turned
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  set inst [$block findInst $name]
  set drawn [master_pin_side [$inst getMaster]]
  set orient ""
  foreach candidate {R0 MY R90 R270 MX R180} {
    if {[dict get $turned($candidate) $drawn] eq $side} {
      set orient $candidate
      break
    }
  }
  if {$orient eq ""} {
    error "floorplan: $name can't face $side"
  }
  set x [expr {$core_x + $x}]
  set y [expr {$core_y + $y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set box [$inst getBBox]
  set y [expr {$y + [track_move [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]] M4 Y \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] \
    [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core yMax]]]}]
  if {$side in {north south}} {
    set x [expr {$x + [track_move [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] M5 X \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core xMax]]]}]
  }
  $inst setPlacementStatus UNPLACED
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact

  set box [$inst getBBox]
  set depth [ord::microns_to_dbu $depth]
  switch $side {
    east  { set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
    west  { set area [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
    north { set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
    south { set area [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
  }
  set blockage [odb::dbBlockage_create $block {*}$area]
  $blockage setSoft

  # On an upright edge, an M5 blockage over the pins, two tracks deep into the macro, keeps the
  # router from landing vias on them: the M4 landing comes too near the macro's obstruction,
  # which on the fakeregfiles stops 0.1 um inside the edge. The pins are then reached along M4.
  if {$side ni {east west}} {
    return
  }
  set reach [ord::microns_to_dbu [expr {2 * [lindex [track_grid M5 X] 1]}]]
  if {$side eq "east"} {
    set strip [list [expr {[$box xMax] - $reach}] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set strip [list [$box xMin] [$box yMin] [expr {[$box xMin] + $reach}] [$box yMax]]
  }
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M5] {*}$strip
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# names of the ports that match a pattern
proc pin_names {pattern} {
  lmap port [get_ports $pattern] {get_full_name $port}
}
