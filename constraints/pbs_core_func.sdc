# core_clk
set core_period 740.7
create_clock -name core_clk -period $core_period [get_ports core_clk]

# apb_pclk
set apb_period 10000.0
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays carry 10% each way in place of 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Functional mode holds the scan controls low, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival core_clk]
set apb_ports [at_mean_arrival apb_pclk]

# west
set_input_delay {*}$core_ports -max 300 [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core_ports -min 0 [get_ports -filter "direction == input" in_*]
set_output_delay {*}$core_ports -max 300 [get_ports -filter "direction == output" in_*]
set_output_delay {*}$core_ports -min 0 [get_ports -filter "direction == output" in_*]

# east
set_input_delay {*}$core_ports -max 330 [get_ports -filter "direction == input" out_*]
set_input_delay {*}$core_ports -min 0 [get_ports -filter "direction == input" out_*]
set_output_delay {*}$core_ports -max 330 [get_ports -filter "direction == output" out_*]
set_output_delay {*}$core_ports -min 0 [get_ports -filter "direction == output" out_*]

# north
set_input_delay {*}$core_ports -max 400 [get_ports -filter "direction == input" key_*]
set_input_delay {*}$core_ports -min 0 [get_ports -filter "direction == input" key_*]
set_output_delay {*}$core_ports -max 400 [get_ports -filter "direction == output" key_*]
set_output_delay {*}$core_ports -min 0 [get_ports -filter "direction == output" key_*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_ports -max 4000 $apb_inputs
set_input_delay {*}$apb_ports -min 0 $apb_inputs
set_output_delay {*}$apb_ports -max 4000 $apb_outputs
set_output_delay {*}$apb_ports -min 0 $apb_outputs

# Scan data is still timed in this mode so that the chains' ends keep a bound. Chains 0 to 14
# run on core_clk and chain 15 on apb_pclk, with 40% of the period outside the block.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_ports -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_ports -min 0 $core_scan_in
set_output_delay {*}$core_ports -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_ports -min 0 $core_scan_out
set_input_delay {*}$apb_ports -max [expr {0.4 * $apb_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb_ports -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_ports -max [expr {0.4 * $apb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_ports -min 0 [get_ports {scan_out[15]}]

# resets
# core_rst_n is asynchronous and enters only its two-flop synchronizer, so its wire to the first
# stage is bounded by one core period and its hold check is dropped. The zero input delay only
# gives the port an arrival, without which the bound times nothing.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Hold on the asynchronous core_rst_n means nothing at a synchronizer: a value that changes
# near the edge is taken one cycle early or late. The bench's min_reset run asserts and
# releases it in every cycle of a register transfer and checks the outcome.
set_false_path -hold -from [get_ports core_rst_n]
# apb_presetn is asynchronous and enters only its two-flop synchronizer on apb_pclk, so its wire
# is bounded like the APB inputs and its hold check is dropped. Its zero input delay serves as
# core_rst_n's does.
set_input_delay 0 -clock apb_pclk [get_ports apb_presetn]
set_max_delay 4000 -ignore_clock_latency -from [get_ports apb_presetn]
# hold on the asynchronous apb_presetn means nothing at its synchronizer either, as above
set_false_path -hold -from [get_ports apb_presetn]

# clock-domain crossings
# Registers to core: the request is synchronized by two flops and the data is held until the
# acknowledge returns, so every path from apb_pclk into core_clk only has to settle within one
# core period, whatever the clocks' phase.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# the crossing registers sample on an unrelated edge, so a hold check between the clocks has no meaning
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Core to registers: the acknowledge and the status levels are synchronized by two flops, so
# their paths are bounded by one core period like the request side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# as above, for the paths back into apb_pclk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
