# Supply via arrays that run to the end of their strap: where a core grid's strap meets a macro
# grid's, the generator can end a strap inside a crossing strap of its net and still fill the
# crossing with cuts, so the last cut has no metal beyond it along the strap (on ASAP7,
# V7.M7.EN.1 wants 11 nm). Such an array is removed; the strap keeps its other crossings.
# pdn_trim_layer names the lower metal of the vias to look at, pdn_trim_enclosure_um the end
# enclosure that each cut needs on it.
proc pdn_trim {layer_name enclosure_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set enclosure [expr {round($enclosure_um * $units)}]
  set removed 0
  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    # the net's straps on the layer, as boxes
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne $layer_name} {
          continue
        }
        # the cuts' extent, from the via's own boxes about its origin
        lassign [$box getViaXY] ox oy
        set cut [[$via getBottomLayer] getUpperLayer]
        set x1 {}
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne $cut} {
            continue
          }
          set bx1 [expr {$ox + [$shape xMin]}]
          set by1 [expr {$oy + [$shape yMin]}]
          set bx2 [expr {$ox + [$shape xMax]}]
          set by2 [expr {$oy + [$shape yMax]}]
          if {$x1 eq ""} {
            lassign [list $bx1 $by1 $bx2 $by2] x1 y1 x2 y2
          } else {
            set x1 [expr {min($x1, $bx1)}]
            set y1 [expr {min($y1, $by1)}]
            set x2 [expr {max($x2, $bx2)}]
            set y2 [expr {max($y2, $by2)}]
          }
        }
        if {$x1 eq ""} {
          continue
        }
        set enclosed 0
        foreach strap $straps {
          lassign $strap sx1 sy1 sx2 sy2
          if {$sx1 > $x1 || $sx2 < $x2 || $sy1 > $y1 || $sy2 < $y2} {
            continue
          }
          # the strap's long direction needs the enclosure at both ends of the cuts
          if {$sy2 - $sy1 >= $sx2 - $sx1} {
            set enclosed [expr {$sy1 <= $y1 - $enclosure && $sy2 >= $y2 + $enclosure}]
          } else {
            set enclosed [expr {$sx1 <= $x1 - $enclosure && $sx2 >= $x2 + $enclosure}]
          }
          if {$enclosed} {
            break
          }
        }
        if {$enclosed} {
          incr kept
        } else {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "pdn_trim: $removed via arrays on $layer_name without $enclosure_um um of strap beyond their cuts removed, $kept kept"
  return $removed
}
