`timescale 1ns/1ps

module pbs_core_xcheck_tb;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_first = 1'b0;
  logic [1:0]   in_count = 2'd0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic         out_first;
  logic         key_valid = 1'b0;
  logic [127:0] key_data = '0;
  logic         key_first = 1'b0;
  logic [9:0]   key_index = 10'd0;
  logic         key_credit;
  logic         key_sender_up = 1'b0;
  logic         key_receiver_up;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'd0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  always #0.37035 core_clk = ~core_clk;
  always #5.0 apb_pclk = ~apb_pclk;

  pbs_core dut (.*);

  // control outputs, each judged from the first edge after its domain's reset has taken effect
  logic [5:0] core_controls;
  logic [1:0] apb_controls;

  assign core_controls = {in_ready, out_valid, out_first, key_credit, key_receiver_up, |scan_out};
  assign apb_controls = {apb_pready, apb_pslverr};

  int core_edges = 0;
  int apb_edges = 0;
  int unknown = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (core_edges >= 4 && $isunknown(core_controls)) begin
      unknown <= unknown + 1;
      $error("core control output unknown at %0t: %b", $time, core_controls);
    end
  end

  always @(posedge apb_pclk) begin
    apb_edges <= apb_edges + 1;
    if (apb_edges >= 4 && $isunknown(apb_controls)) begin
      unknown <= unknown + 1;
      $error("APB control output unknown at %0t: %b", $time, apb_controls);
    end
  end

  // the assertions judge nothing before the synchronized resets are known
  initial begin
    $assertoff;
    repeat (4) @(posedge core_clk);
    $asserton;
  end

  initial begin
    repeat (8) @(posedge apb_pclk);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    key_sender_up = 1'b1;
    out_ready = 1'b1;
    repeat (400) @(posedge core_clk);
    if (unknown == 0) begin
      $display("XCHECK PASS: no control output unknown after reset");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", unknown);
    end
    $finish;
  end

endmodule
