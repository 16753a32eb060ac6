source $::env(TECH_DIR)/kit.tcl
set corner $::env(CORNER)

foreach lib [concat [set libs_$corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set out [open $::env(ARRIVALS) w]
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]\t[join [lmap source [get_property $clock sources] {get_full_name $source}] ,]"
}

set sinks {}
set list [open $::env(SINKS)]
while {[gets $list line] >= 0} {
  lappend sinks [lindex [split $line \t] 0]
}
close $list

# rising-edge arrival, late and early, at every listed sink, with the clock that the late path
# carries and whether it is propagated
proc arrivals {out pass sinks} {
  sta::find_timing 1
  foreach name $sinks {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts $out "$pass\t$name\tmissing"
      continue
    }
    set vertex [lindex [$pin vertices] end]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
      puts $out "$pass\t$name\t-\t-\t-"
      continue
    }
    set tag [$late tag]
    set clock [lindex $tag 3]
    if {[string first "(clock prop)" $tag] < 0} {
      set clock "$clock,ideal"
    }
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f" $pass $name $clock [expr {[$late arrival] * 1e12}] \
      [expr {[$early arrival] * 1e12}]]
  }
}

arrivals $out written $sinks

# OpenSTA passes no rising edge through an integrated clock gate whose test enable is held at 1,
# so the registers behind every gate read as untimed in shift mode. The case analysis on the
# scan controls is lifted and the tree measured again, since a gate's rising arc has no condition
# on either enable.
if {$::env(LIFT_CASE) ne ""} {
  foreach port $::env(LIFT_CASE) {
    unset_case_analysis [get_ports $port]
  }
  arrivals $out lifted $sinks
}

puts $out "end"
close $out
