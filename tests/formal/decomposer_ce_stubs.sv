// Stand-ins for the formal run. The macro's read data is free in every cycle. The properties'
// cone holds no register behind the clock gates, so the gate passes the clock here.
module pbs_sram_1p #(parameter int WORDS = 128, parameter int BITS = 64) (
  input logic clk, input logic test_en, input logic ce, input logic we,
  input logic [$clog2(WORDS)-1:0] addr, input logic [BITS-1:0] wdata, output logic [BITS-1:0] rdata);
  (* anyseq *) logic [BITS-1:0] free;
  assign rdata = free;
endmodule
module pbs_clock_gate (input logic clk, input logic enable, input logic test_en, output logic gclk);
  assign gclk = clk;
endmodule
