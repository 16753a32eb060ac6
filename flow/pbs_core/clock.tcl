# core_clk reaches the registers through the units' clock gates, and every macro clock pin
# through a gate of its own in the macro's wrapper. apb_pclk reaches the register block alone.
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      lappend macro_gates [get_full_name [$driver instance]]
    }
  }
}
set gates [get_cells -filter "ref_name =~ ICG*" *]
puts "clock: [llength $gates] clock gates on core_clk, [llength $macro_gates] of them in macro wrappers"

# The tree builder times each macro clock pin through its gate as a sink of the tree, so the
# macros are clocked with the registers that launch into them, and hold repair at their inputs
# covers only the pins' own hold. Gates may be copied, so that a gate whose registers lie far
# apart becomes several, each nearer its registers, and its enable keeps more of the period.
# Clock wires are estimated on M5, as the technology set-up states.
set_cts_config -buf_list $clock_tree_buffers -root_buf $clock_root_buffer
clock_tree_synthesis -max_skew 25 -clone_clock_gates
