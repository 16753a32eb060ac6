// Stand-ins for mac_read. Their outputs are free; the miter's assumptions give both copies one
// value where the real parts would give one, and these modules keep what those assumptions compare.

// The read word is free. read_address is the address of the last read, taken on the read clock.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);
  logic [63:0] word;
  logic [6:0]  read_address;

  formal_word u_word (.value (word));

  always_ff @(posedge rclk) read_address <= raddr_in;

  assign rdata_out = word;
endmodule

// The real result register holds a function of the operands of the edge before last and of the
// old sums, as the accumulate flag selects them, of the last edge. terms keeps exactly those.
module pbs_mac_product (
  input  logic            clk,
  input  logic [32:0]     x_re,
  input  logic [34:0]     x_re3,
  input  logic [32:0]     x_im,
  input  logic [34:0]     x_im3,
  input  logic [32:0]     x_minus_im,
  input  logic [34:0]     x_minus_im3,
  input  logic [7:0][2:0] k_re_selects,
  input  logic            k_re_negative,
  input  logic [7:0][2:0] k_im_selects,
  input  logic            k_im_negative,
  input  logic [31:0]     acc_re,
  input  logic [31:0]     acc_im,
  input  logic            accumulate,
  output logic [63:0]     result
);
  logic [63:0]  value;
  logic [253:0] operands;
  logic [318:0] terms;

  formal_word u_value (.value (value));

  always_ff @(posedge clk) begin
    operands <= {x_re, x_re3, x_im, x_im3, x_minus_im, x_minus_im3,
                 k_re_selects, k_re_negative, k_im_selects, k_im_negative};
    terms <= {operands, accumulate ? {acc_re, acc_im} : 64'd0, accumulate};
  end

  assign result = value;
endmodule
