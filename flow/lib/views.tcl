source flow/lib/init.tcl
set corner $::env(CORNERS)
set views $stage_dir/views
file mkdir $views

# The model's constraints have no driving cells, because a driving cell's delay would enter
# every arc of the model and hide hold at the top level.
read_def $stage_dir/6_final.def
set clock_tree_built 1
read_sdc $::env(MODEL_SDC)
source $tech_dir/layer_rc.tcl
read_spef $stage_dir/6_final.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
