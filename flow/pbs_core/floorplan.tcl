set block [ord::get_db_block]
set core [$block getCoreArea]
set core_w [ord::dbu_to_microns [$core dx]]
set core_h [ord::dbu_to_microns [$core dy]]

# Room in front of a macro's pins: the channel between two facing pin edges. Global placement
# keeps out of it (soft blockage), so that the hold buffers of the macro inputs, about five an
# input, still fit there after the clock tree.
set channel 18.0
set front [expr {$channel / 2.0}]

# Accumulator store: the west strip. Each ciphertext's bank pair lies on its side and faces one
# level channel that opens east onto the decomposer, the write-back and the port logic.
set acc_banks [macros_like *u_acc_store*bank*]
lassign [macro_size [lindex $acc_banks 0]] bank_w bank_h
set pair_h [expr {2 * $bank_w + $channel}]
set stack_h [expr {4 * $pair_h + 3 * 2 * $macro_halo}]
set y [snap [expr {($core_h - $stack_h) / 2.0}] 0.27]
foreach {lower upper} $acc_banks {
  place_facing $lower 0 $y north $front
  place_facing $upper 0 [expr {$y + $bank_w + $channel}] south $front
  set y [expr {$y + $pair_h + 2 * $macro_halo}]
}
set acc_east [expr {$bank_h + $macro_halo}]

# Key double buffer: a row along the north edge above the MAC. Banks face each other in pairs
# across upright channels that open south.
set key_banks [macros_like *u_key_port*bank*]
lassign [macro_size [lindex $key_banks 0]] key_w key_h
set pair_w [expr {2 * $key_w + $channel}]
set x [expr {$core_w - 4 * $pair_w - 3 * 2 * $macro_halo}]
set key_west $x
set key_south [expr {$core_h - $key_h}]
foreach {left right} $key_banks {
  place_facing $left $x $key_south east $front
  place_facing $right [expr {$x + $key_w + $channel}] $key_south west $front
  set x [expr {$x + $pair_w + 2 * $macro_halo}]
}

# FFT-domain accumulators: two rows of facing pairs at the east edge, under the MAC band, so
# that the MAC writes them from above and the inverse reads them toward the transform.
set fft_accs [macros_like *u_mac*acc*]
lassign [macro_size [lindex $fft_accs 0]] rf_w rf_h
set mac_band 36.0
set row_w [expr {4 * (2 * $rf_w + $channel) + 3 * 2 * $macro_halo}]
set fft_acc_west [expr {$core_w - $row_w}]
set y [expr {$key_south - $mac_band - $rf_h}]
foreach row {0 1} {
  set x $fft_acc_west
  foreach {left right} [lrange $fft_accs [expr {8 * $row}] [expr {8 * $row + 7}]] {
    place_facing $left $x $y east $front
    place_facing $right [expr {$x + $rf_w + $channel}] $y west $front
    set x [expr {$x + 2 * $rf_w + $channel + 2 * $macro_halo}]
  }
  set y [expr {$y - $rf_h - 2 * $macro_halo}]
}

# Transform delay lines: in the middle between the accumulator store and the FFT-domain
# accumulators, the two lanes' 128-word lines above their 64-word lines, all facing one channel.
set middle [expr {($acc_east + $fft_acc_west) / 2.0}]
set y [expr {$key_south - 2 * $macro_halo}]
foreach {left right} [concat [macros_like *u_fft*delay* fakeregfile_128x64] [macros_like *u_fft*delay* fakeregfile_64x64]] {
  lassign [macro_size $left] line_w line_h
  set y [expr {$y - $line_h - 2 * $macro_halo}]
  place_facing $left [expr {$middle - $channel / 2.0 - $line_w}] $y east $front
  place_facing $right [expr {$middle + $channel / 2.0}] $y west $front
}

# Digit buffer and tables: on their sides along the south edge, pins north. The digit buffer
# sits beside the decomposer, the tables under the transform and near the APB pins.
set x [expr {$acc_east + $macro_halo}]
foreach digit [macros_like *u_decomposer*digit*] {
  lassign [macro_size $digit] digit_w digit_h
  place_facing $digit $x 0 north $front
  set x [expr {$x + $digit_h + 2 * $macro_halo}]
}
set x [expr {$middle + $channel}]
foreach table [macros_like *u_fft*table*] {
  lassign [macro_size $table] table_w table_h
  place_facing $table $x 0 north $front
  set x [expr {$x + $table_h + 2 * $macro_halo}]
}

# every macro found by one of the queries above
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "floorplan: macro [$inst getName] was not placed"
  }
}

# Pins by edge. Each bus keeps its bit order, so that it lands in one stretch of its edge.
set_io_pin_constraint -pin_names [pin_names {in_*}] -region left:*
set_io_pin_constraint -pin_names [pin_names {out_*}] -region right:*
set_io_pin_constraint -pin_names [pin_names {key_*}] -region top:*
set_io_pin_constraint -pin_names [pin_names {apb_* test_mode scan_en core_clk core_rst_n}] -region bottom:*
foreach bus {in_data out_data key_data apb_paddr apb_pwdata apb_prdata} {
  set_io_pin_constraint -group -order -pin_names [pin_names $bus\[*\]]
}

# Scan ports in pairs. The core_clk chains are stitched by location in strips of the core, so
# pair k takes the k-th of equal stretches of the south edge. The apb_pclk chain's pair may go
# anywhere on that edge, as the APB pins do.
set die_w [ord::dbu_to_microns [[$block getDieArea] dx]]
set core_chains [dict get $scan_chains core_clk]
set stretch [expr {$die_w / $core_chains}]
for {set k 0} {$k < $core_chains} {incr k} {
  set_io_pin_constraint -pin_names [list "$scan_in_bus\[$k\]" "$scan_out_bus\[$k\]"] \
    -region bottom:[format %.2f [expr {$k * $stretch}]]-[format %.2f [expr {($k + 1) * $stretch}]]
}
set_io_pin_constraint -pin_names [list "$scan_in_bus\[$core_chains\]" "$scan_out_bus\[$core_chains\]"] -region bottom:*
