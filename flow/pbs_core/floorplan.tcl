set block [ord::get_db_block]
set core [$block getCoreArea]
set core_w [ord::dbu_to_microns [$core dx]]
set core_h [ord::dbu_to_microns [$core dy]]

# Room in front of a macro's pins: the channel between two facing pin edges. Global placement
# keeps out of it (soft blockage), so that the hold buffers of the macro inputs, about five an
# input, still fit there after the clock tree.
set channel 18.0
set front [expr {$channel / 2.0}]

# Every macro stands upright. The kit's macros have their pins on M4 at one edge, inside an M4
# obstruction, so a pin on a level edge is reached only by a via whose M4 landing overlaps the
# obstruction, and the router leaves a short at every such pin.

# Accumulator store: two rows of four banks, at the west ends of the north and south edges,
# with the west port and the decomposer between them. Each ciphertext's bank pair faces one
# upright channel that opens toward the middle of the core.
set acc_banks [macros_like *u_acc_store*bank*]
lassign [macro_size [lindex $acc_banks 0]] bank_w bank_h
set acc_pair_w [expr {2 * $bank_w + $channel}]
foreach {row_y banks} [list 0 [lrange $acc_banks 0 3] [expr {$core_h - $bank_h}] [lrange $acc_banks 4 7]] {
  set x 0
  foreach {left right} $banks {
    place_facing $left $x $row_y east $front
    place_facing $right [expr {$x + $bank_w + $channel}] $row_y west $front
    set x [expr {$x + $acc_pair_w + 2 * $macro_halo}]
  }
}
set acc_east [expr {$x - $macro_halo}]

# Key double buffer: a row along the north edge above the MAC. Banks face each other in pairs
# across upright channels that open south.
set key_banks [macros_like *u_key_port*bank*]
lassign [macro_size [lindex $key_banks 0]] key_w key_h
set pair_w [expr {2 * $key_w + $channel}]
set x [expr {$core_w - 4 * $pair_w - 3 * 2 * $macro_halo}]
if {$x < $acc_east + $macro_halo} {
  error "floorplan: the key row reaches the accumulator store"
}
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

# Digit buffer and tables: facing pairs along the south edge, the digit buffer beside the
# decomposer and the accumulator store, the tables under the transform and near the APB pins.
set x [expr {$acc_east + $macro_halo}]
lassign [macros_like *u_decomposer*digit*] left right
lassign [macro_size $left] digit_w digit_h
place_facing $left $x 0 east $front
place_facing $right [expr {$x + $digit_w + $channel}] 0 west $front
set x [expr {max($x + 2 * $digit_w + $channel + 2 * $macro_halo, $middle + $channel)}]
lassign [macros_like *u_fft*table*] left right
lassign [macro_size $left] table_w table_h
place_facing $left $x 0 east $front
place_facing $right [expr {$x + $table_w + $channel}] 0 west $front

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
