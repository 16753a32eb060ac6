// Properties of pbs_decomposer for tests/formal/decomposer_ce.sby.
// The mutant that holds stage2_valid at 1 in digit_b_ce's first term differs from the design only
// when that term's other factors hold while stage2_valid is 0 outside reset; the second assertion
// says this never happens. The first is the invariant of the pop window that makes it inductive.
module decomposer_props (
  input logic clk,
  input logic rst,
  input logic pop_active,
  input logic [8:0] pop_word,
  input logic stage2_valid,
  input logic [8:0] stage2_word,
  input logic stage2_first_pass
);
  // the environment: the block starts in reset, and every reset lasts at least three cycles
  // (the specification asks eight of core_rst_n, which the synchronizer passes on whole)
  logic [1:0] since;
  logic [1:0] run;
  initial since = '0;
  initial run = '0;
  always_ff @(posedge clk) begin
    if (since != 2'd3) since <= since + 2'd1;
    run <= rst ? (run == 2'd3 ? run : run + 2'd1) : 2'd0;
  end
  always_comb begin
    if (since < 2'd3) assume (rst);
    if (!rst && run != 2'd0) assume (run == 2'd3);
  end
  always_comb if (since == 2'd3) begin
    assert (pop_active || pop_word == '0);
    if (!rst) assert (!(!stage2_valid && stage2_word[0] && stage2_word[8] && stage2_first_pass));
  end
endmodule
bind pbs_decomposer decomposer_props u_props (.*);
