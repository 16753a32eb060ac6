// A word chosen by the solver in every step. The SystemVerilog reader turns an undriven variable
// into a separate x wherever it is read, so an assumption could not tie it to anything; this
// module is read by Yosys's own Verilog reader and gives one net.
module formal_word (output [63:0] value);
  assign value = $anyseq;
endmodule
