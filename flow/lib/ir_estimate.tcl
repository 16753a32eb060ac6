# Static IR drop of one supply net, estimated in the flow before sign-off, from the bumps.
# An estimate for choosing a grid, not a sign-off figure:
#  - power: the block's $ir_cell_mw spread over the standard cells by area, and each macro at its
#    figure in $ir_macro_mw (master and milliwatts), both set in the block's power.tcl; no activity
#    is read;
#  - resistance: each metal's sheet resistance is its unit resistance in the flow's RC table times
#    its minimum width in the LEF, and each via layer's resistance a cut is the RC table's;
#  - feed points: VSRC, the bumps' points on the M9 straps (scripts/bump_sources.py --vsrc-dir).
# env: TECH_DIR BLOCK_DIR STAGE_DIR, DEF, NET, VSRC, REPORT; the supply is $ir_volts
source flow/lib/init.tcl
source $block_dir/power.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the RC table gives kohm per um at minimum width; vias kohm a cut
set table [open $tech_dir/layer_rc.tcl]
while {[gets $table line] >= 0} {
  if {[regexp {set_layer_rc -layer (M\d+) -resistance (\S+)} $line -> name r]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {1000.0 * $r * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  } elseif {[regexp {set_layer_rc -via (V\d+) -resistance (\S+)} $line -> name r]} {
    [$tech findLayer $name] setResistance [expr {1000.0 * $r}]
  }
}
close $table

set cell_w [expr {$ir_cell_mw / 1000.0}]
set macro_mw $ir_macro_mw
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set watts [expr {[dict get $macro_mw [$master getName]] / 1000.0}]
  } elseif {[$master getType] eq "CORE"} {
    set watts [expr {$cell_w * [$master getWidth] * [$master getHeight] / $area}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
set_pdnsim_net_voltage -net VDD -voltage $ir_volts
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net $::env(NET) -vsrc $::env(VSRC) -voltage_file $stage_dir/reports/ir_$::env(NET).csv

# worst drop over the instances' supply pins
set worst 0.0
set file [open $stage_dir/reports/ir_$::env(NET).csv]
gets $file
while {[gets $file line] >= 0} {
  set volts [lindex [split $line ,] end]
  set drop [expr {$::env(NET) eq "VSS" ? $volts : $ir_volts - $volts}]
  if {$drop > $worst} { set worst $drop }
}
close $file
set report [open $::env(REPORT) w]
puts $report [format "%s worst_drop_mv %.1f pct %.2f" $::env(NET) [expr {1000 * $worst}] [expr {100 * $worst / $ir_volts}]]
close $report
