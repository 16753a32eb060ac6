module tb_pbs_wrappers;

  logic clk;
  logic test_en = 1'b0;
  int errors = 0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // one instance of each macro shape
  logic         sram_ce [3];
  logic         sram_we [3];
  logic [7:0]   sram_addr [3];
  logic [127:0] sram_wdata [3];
  logic [127:0] sram_rdata [3];
  logic [63:0]  rdata_256x64;
  logic [63:0]  rdata_128x64;

  pbs_sram_1p #(.WORDS(256), .BITS(128)) u_sram_256x128 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (sram_ce[0]),
    .we      (sram_we[0]),
    .addr    (sram_addr[0]),
    .wdata   (sram_wdata[0]),
    .rdata   (sram_rdata[0])
  );

  pbs_sram_1p #(.WORDS(256), .BITS(64)) u_sram_256x64 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (sram_ce[1]),
    .we      (sram_we[1]),
    .addr    (sram_addr[1]),
    .wdata   (sram_wdata[1][63:0]),
    .rdata   (rdata_256x64)
  );

  pbs_sram_1p #(.WORDS(128), .BITS(64)) u_sram_128x64 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (sram_ce[2]),
    .we      (sram_we[2]),
    .addr    (sram_addr[2][6:0]),
    .wdata   (sram_wdata[2][63:0]),
    .rdata   (rdata_128x64)
  );

  assign sram_rdata[1] = {64'd0, rdata_256x64};
  assign sram_rdata[2] = {64'd0, rdata_128x64};

  logic        rf_wen [2];
  logic        rf_ren [2];
  logic [6:0]  rf_waddr [2];
  logic [6:0]  rf_raddr [2];
  logic [63:0] rf_wdata [2];
  logic [63:0] rf_rdata [2];

  pbs_rf_2p #(.WORDS(128), .BITS(64)) u_rf_128x64 (
    .clk     (clk),
    .test_en (test_en),
    .wen     (rf_wen[0]),
    .waddr   (rf_waddr[0]),
    .wdata   (rf_wdata[0]),
    .ren     (rf_ren[0]),
    .raddr   (rf_raddr[0]),
    .rdata   (rf_rdata[0])
  );

  pbs_rf_2p #(.WORDS(64), .BITS(64)) u_rf_64x64 (
    .clk     (clk),
    .test_en (test_en),
    .wen     (rf_wen[1]),
    .waddr   (rf_waddr[1][5:0]),
    .wdata   (rf_wdata[1]),
    .ren     (rf_ren[1]),
    .raddr   (rf_raddr[1][5:0]),
    .rdata   (rf_rdata[1])
  );

  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst;

  pbs_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  function automatic logic [127:0] pattern(int unit, int addr);
    return {4{32'(unit * 32'h1000_0001 + addr * 32'h0101_0101 + 32'h5a5a_0000)}};
  endfunction

  function automatic logic [127:0] narrow(int unit, logic [127:0] value);
    return unit == 0 ? value : {64'd0, value[63:0]};
  endfunction

  int sram_depth [3] = '{256, 256, 128};
  int rf_depth [2] = '{128, 64};

  // read and write traffic, data checked two cycles after each read
  initial begin
    for (int u = 0; u < 3; u++) begin
      sram_ce[u] = 1'b0;
      sram_we[u] = 1'b0;
      sram_addr[u] = '0;
      sram_wdata[u] = '0;
    end
    for (int u = 0; u < 2; u++) begin
      rf_wen[u] = 1'b0;
      rf_ren[u] = 1'b0;
      rf_waddr[u] = '0;
      rf_raddr[u] = '0;
      rf_wdata[u] = '0;
    end

    // reset synchronizer: two edges each way
    repeat (3) @(posedge clk);
    #1;
    if (rst !== 1'b1) begin
      $display("FAIL reset not asserted");
      errors++;
    end
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (rst !== 1'b1) begin
      $display("FAIL reset released after one edge");
      errors++;
    end
    @(posedge clk);
    #1;
    if (rst !== 1'b0) begin
      $display("FAIL reset not released after two edges");
      errors++;
    end
    test_mode = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (rst !== 1'b0) begin
      $display("FAIL reset not blocked by test_mode");
      errors++;
    end
    test_mode = 1'b0;
    rst_n = 1'b1;

    // fill every word
    for (int u = 0; u < 3; u++) begin
      for (int a = 0; a < sram_depth[u]; a++) begin
        @(negedge clk);
        sram_ce[u] = 1'b1;
        sram_we[u] = 1'b1;
        sram_addr[u] = 8'(a);
        sram_wdata[u] = narrow(u, pattern(u, a));
      end
      @(negedge clk);
      sram_ce[u] = 1'b0;
      sram_we[u] = 1'b0;
    end
    for (int u = 0; u < 2; u++) begin
      for (int a = 0; a < rf_depth[u]; a++) begin
        @(negedge clk);
        rf_wen[u] = 1'b1;
        rf_waddr[u] = 7'(a);
        rf_wdata[u] = pattern(u + 3, a)[63:0];
      end
      @(negedge clk);
      rf_wen[u] = 1'b0;
    end

    // back-to-back reads with gaps, checked two cycles later
    for (int u = 0; u < 3; u++) begin
      for (int a = 0; a < sram_depth[u]; a++) begin
        @(negedge clk);
        sram_ce[u] = (a % 5) != 4;
        sram_we[u] = 1'b0;
        sram_addr[u] = 8'(a);
        if (sram_ce[u]) begin
          begin
            automatic int unit = u;
            automatic int address = a;
            fork
              check_sram(unit, address);
            join_none
          end
        end
      end
      @(negedge clk);
      sram_ce[u] = 1'b0;
      repeat (3) @(negedge clk);
    end

    // read while writing the same word returns the old word
    for (int u = 0; u < 2; u++) begin
      for (int a = 0; a < rf_depth[u]; a++) begin
        @(negedge clk);
        rf_ren[u] = 1'b1;
        rf_raddr[u] = 7'(a);
        rf_wen[u] = 1'b1;
        rf_waddr[u] = 7'(a);
        rf_wdata[u] = ~pattern(u + 3, a)[63:0];
        begin
          automatic int unit = u;
          automatic int address = a;
          fork
            check_rf(unit, address, pattern(unit + 3, address)[63:0]);
          join_none
        end
      end
      @(negedge clk);
      rf_wen[u] = 1'b0;
      for (int a = 0; a < rf_depth[u]; a++) begin
        @(negedge clk);
        rf_ren[u] = 1'b1;
        rf_raddr[u] = 7'(a);
        begin
          automatic int unit = u;
          automatic int address = a;
          fork
            check_rf(unit, address, ~pattern(unit + 3, address)[63:0]);
          join_none
        end
      end
      @(negedge clk);
      rf_ren[u] = 1'b0;
      repeat (3) @(negedge clk);
    end

    // the output register holds between reads
    @(negedge clk);
    sram_ce[0] = 1'b1;
    sram_addr[0] = 8'd17;
    @(negedge clk);
    sram_ce[0] = 1'b1;
    sram_we[0] = 1'b1;
    sram_wdata[0] = '1;
    @(negedge clk);
    sram_ce[0] = 1'b0;
    sram_we[0] = 1'b0;
    repeat (4) @(negedge clk);
    if (sram_rdata[0] !== pattern(0, 17)) begin
      $display("FAIL rdata did not hold");
      errors++;
    end

    repeat (4) @(negedge clk);
    if (errors == 0) begin
      $display("PASS tb_pbs_wrappers");
    end else begin
      $display("FAIL tb_pbs_wrappers: %0d errors", errors);
    end
    $finish;
  end

  task automatic check_sram(int u, int a);
    logic [127:0] expected;
    expected = narrow(u, pattern(u, a));
    @(posedge clk);
    @(posedge clk);
    #1;
    if (sram_rdata[u] !== expected) begin
      $display("FAIL sram %0d addr %0d: %h, expected %h", u, a, sram_rdata[u], expected);
      errors++;
    end
  endtask

  task automatic check_rf(int u, int a, logic [63:0] expected);
    @(posedge clk);
    @(posedge clk);
    #1;
    if (rf_rdata[u] !== expected) begin
      $display("FAIL rf %0d addr %0d: %h, expected %h", u, a, rf_rdata[u], expected);
      errors++;
    end
  endtask

  initial begin
    #1000000;
    $display("FAIL tb_pbs_wrappers: watchdog");
    $finish;
  end

endmodule
