set tech_dir $::env(TECH_DIR)
set block_dir $::env(BLOCK_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

source $tech_dir/kit.tcl
source flow/lib/stages.tcl
source $block_dir/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Setup is repaired at the slow corner and hold at both, unless a session names its corners.
# The macros have one view, which serves every corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [set libs_$corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

proc open_stage {def} {
  global sdc_func tech_dir dont_use_cells
  read_def $def
  read_sdc $sdc_func
  source $tech_dir/layer_rc.tcl
  set_dont_use $dont_use_cells
}

# The buffers that placement puts on the ports stay as they are, in every stage that repairs.
# The repairs would otherwise turn some into delay cells, whose slew on the port's wire breaks
# the limit once extracted.
proc keep_port_buffers {} {
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $sources} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
      set_dont_touch [$pin instance]
    }
  }
}
