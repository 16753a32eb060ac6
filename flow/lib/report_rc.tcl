set tech_dir $::env(TECH_DIR)
set stage_dir $::env(STAGE_DIR)
source $tech_dir/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $stage_dir/6_final.def

# One resistor for every wire shape and via, so that each segment's R and C belong to one layer.
# The router's own extraction keeps no shapes of its nodes, so OpenRCX runs here on the same rules.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -max_res 0 -no_merge_via_res

# totals over the wire segments of signal and clock nets, by layer
foreach layer $signal_layers {
  set segments($layer) 0
  set length($layer) 0
  set resistance($layer) 0.0
  set capacitance($layer) 0.0
  set coupling($layer) 0.0
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach segment [$net getRSegs] {
    set shape [$wire getShape [$segment getShapeId]]
    if {![$shape isSegment]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set ground [$segment getCapacitance 0 0.0]
    set total [$segment getCapacitance 0 1.0]
    incr segments($layer)
    incr length($layer) [expr {max([$shape getDX], [$shape getDY])}]
    set resistance($layer) [expr {$resistance($layer) + [$segment getResistance 0]}]
    set capacitance($layer) [expr {$capacitance($layer) + $total}]
    set coupling($layer) [expr {$coupling($layer) + $total - $ground}]
  }
}

set table [open $stage_dir/reports/layer_rc_extracted.tsv w]
puts $table "layer\tsegments\tlength_um\tresistance_ohm\tcapacitance_ff\tcoupling_ff"
foreach layer $signal_layers {
  puts $table [format "%s\t%d\t%.3f\t%.6g\t%.6g\t%.6g" $layer $segments($layer) [ord::dbu_to_microns $length($layer)] \
    $resistance($layer) $capacitance($layer) $coupling($layer)]
}
close $table
