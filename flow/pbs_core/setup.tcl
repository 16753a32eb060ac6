set design pbs_core
set sdc_func constraints/pbs_core_func.sdc
set sdc_shift constraints/pbs_core_shift.sdc

# floorplan: the frozen outline, on the top level's placement grid in R0 and MY
set top_placement_grid 2.88
set die_size {362.208 258.66}
set core_margin 4.32
set macro_halo 2.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# placement, at a density six points above the utilization
set place_density 0.68

# scan
set scan_enable_port scan_en
set scan_control_ports {test_mode scan_en}
set scan_exclude {*reset_sync*}
set scan_chains {core_clk 15 apb_pclk 1}
set scan_in_bus scan_in
set scan_out_bus scan_out
