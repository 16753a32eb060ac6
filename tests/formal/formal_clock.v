// Read by Yosys's own Verilog reader, which knows the global clock of multiclock mode. The clock
// makes one edge per solver step. Every other input of the top is left open, so the solver
// chooses it in every step, in both clock phases.
module formal_clock;
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  `TOP u_top (.clk(clk));
endmodule
