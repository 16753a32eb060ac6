module tb_pbs_apb_regs;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STEPS = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ROTATION = 12'h00C;
  localparam logic [11:0] PRODUCT_CYCLES = 12'h010;
  localparam logic [11:0] STEP_LATENCY_MAX = 12'h014;
  localparam logic [11:0] PERF_CLEAR = 12'h018;
  localparam logic [11:0] TABLE_INDEX = 12'h020;
  localparam logic [11:0] TABLE_RE = 12'h024;
  localparam logic [11:0] TABLE_IM = 12'h028;
  localparam logic [11:0] ID = 12'h030;

  logic        apb_pclk;
  logic        apb_presetn;
  logic        apb_rst;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        core_clk;
  logic        core_rst_n;
  logic        rst;
  logic        cfg_enable;
  logic [9:0]  cfg_steps;
  logic        perf_clear;
  logic        tbl_we;
  logic        tbl_sel;
  logic [7:0]  tbl_index;
  logic [63:0] tbl_wdata;
  logic [31:0] status;
  logic [9:0]  rotation;
  logic [31:0] product_cycles;
  logic [31:0] step_latency_max;

  int errors = 0;

  // clocks: 740 and 10,000 time units
  initial core_clk = 1'b0;
  always #370 core_clk = ~core_clk;

  initial begin
    apb_pclk = 1'b0;
    #1234;
    forever #5000 apb_pclk = ~apb_pclk;
  end

  pbs_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  pbs_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n     (apb_presetn),
    .test_mode (1'b0),
    .rst       (apb_rst)
  );

  pbs_apb_regs #(.LANES(2)) u_dut (
    .apb_pclk         (apb_pclk),
    .apb_rst          (apb_rst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (core_clk),
    .rst              (rst),
    .cfg_enable       (cfg_enable),
    .cfg_steps        (cfg_steps),
    .perf_clear       (perf_clear),
    .tbl_we           (tbl_we),
    .tbl_sel          (tbl_sel),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .status           (status),
    .rotation         (rotation),
    .product_cycles   (product_cycles),
    .step_latency_max (step_latency_max)
  );

  // core-side model: counters that move, a table, clear pulses
  logic [63:0] table_model [2][256];
  int          table_writes;
  int          clear_pulses;
  logic        busy;

  always @(posedge core_clk) begin
    if (rst) begin
      rotation <= 10'd0;
      product_cycles <= 32'd0;
      step_latency_max <= 32'd0;
    end else begin
      rotation <= rotation + 10'd1;
      product_cycles <= product_cycles + 32'd3;
      step_latency_max <= perf_clear ? 32'd0 : step_latency_max + 32'd1;
    end
    if (tbl_we) begin
      table_model[tbl_sel][tbl_index] <= tbl_wdata;
      table_writes++;
    end
    if (perf_clear) begin
      clear_pulses++;
    end
  end

  assign status = {16'h1234, 6'd0, 2'b10, 4'b0000, 3'd0, busy};

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int wait_cycles;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge apb_pclk);
      wait_cycles++;
    end while (!apb_pready && wait_cycles < 2000);
    if (!apb_pready) begin
      $display("FAIL access to %h never completed", addr);
      errors++;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic error);
    logic [31:0] rdata;
    logic        got_error;
    apb_access(1'b0, addr, 32'd0, rdata, got_error);
    if (got_error !== error || (!error && rdata !== value)) begin
      $display("FAIL read %h: %h error %b, expected %h error %b", addr, rdata, got_error, value, error);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic error);
    logic [31:0] rdata;
    logic        got_error;
    apb_access(1'b1, addr, value, rdata, got_error);
    if (got_error !== error) begin
      $display("FAIL write %h = %h: error %b, expected %b", addr, value, got_error, error);
      errors++;
    end
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] value);
    logic error;
    apb_access(1'b0, addr, 32'd0, value, error);
    if (error) begin
      $display("FAIL read %h gave an error", addr);
      errors++;
    end
  endtask

  task automatic wait_core_config(input logic enable, input logic [9:0] steps_value);
    int cycles;
    cycles = 0;
    while ((cfg_enable !== enable || cfg_steps !== steps_value) && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cfg_enable !== enable || cfg_steps !== steps_value) begin
      $display("FAIL core config %b %0d, expected %b %0d", cfg_enable, cfg_steps, enable, steps_value);
      errors++;
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  logic [31:0] value;
  logic [31:0] previous;
  logic        error;
  int          writes_before;
  logic [31:0] index_before;
  int          outcome_ok;
  int          outcome_error;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_presetn = 1'b0;
    core_rst_n = 1'b0;
    busy = 1'b0;
    table_writes = 0;
    for (int i = 0; i < 256; i++) begin
      table_model[0][i] = 64'd0;
      table_model[1][i] = 64'd0;
    end
    clear_pulses = 0;
    repeat (6) @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    core_rst_n = 1'b1;

    // reset values and the register map
    expect_read(CTRL, 32'd0, 1'b0);
    expect_read(STEPS, 32'd630, 1'b0);
    expect_read(TABLE_INDEX, 32'd0, 1'b0);
    expect_read(TABLE_RE, 32'd0, 1'b0);
    expect_read(ID, 32'h7BC50002, 1'b0);
    expect_read(STATUS, status, 1'b0);
    expect_read(PERF_CLEAR, 32'd0, 1'b1);
    expect_read(TABLE_IM, 32'd0, 1'b1);
    expect_read(12'h01C, 32'd0, 1'b1);
    expect_read(12'h02C, 32'd0, 1'b1);
    expect_read(12'h034, 32'd0, 1'b1);
    expect_read(12'hFFC, 32'd0, 1'b1);
    expect_read(12'h006, 32'd0, 1'b1);
    expect_write(STATUS, 32'd1, 1'b1);
    expect_write(ROTATION, 32'd1, 1'b1);
    expect_write(ID, 32'd1, 1'b1);
    expect_write(12'h001, 32'd1, 1'b1);
    expect_read(CTRL, 32'd0, 1'b0);
    wait_core_config(1'b0, 10'd630);
    $display("register map done");

    // moving core registers come back in range
    read_value(ROTATION, value);
    if (value > 32'd1023) begin
      $display("FAIL rotation %h", value);
      errors++;
    end
    read_value(PRODUCT_CYCLES, previous);
    read_value(PRODUCT_CYCLES, value);
    if (value <= previous) begin
      $display("FAIL product cycles did not advance: %0d then %0d", previous, value);
      errors++;
    end

    // steps range
    expect_write(STEPS, 32'd0, 1'b1);
    expect_write(STEPS, 32'd631, 1'b1);
    expect_write(STEPS, 32'h0001_0005, 1'b1);
    expect_read(STEPS, 32'd630, 1'b0);
    expect_write(STEPS, 32'd1, 1'b0);
    expect_read(STEPS, 32'd1, 1'b0);
    wait_core_config(1'b0, 10'd1);
    expect_write(STEPS, 32'd5, 1'b0);
    expect_write(CTRL, 32'hFFFF_FFFF, 1'b0);
    expect_read(CTRL, 32'd1, 1'b0);
    wait_core_config(1'b1, 10'd5);
    $display("config copy done");

    // performance clear
    read_value(STEP_LATENCY_MAX, previous);
    expect_write(PERF_CLEAR, 32'd0, 1'b0);
    if (clear_pulses != 0) begin
      $display("FAIL a write of 0 cleared the counters");
      errors++;
    end
    expect_write(PERF_CLEAR, 32'd1, 1'b0);
    if (clear_pulses != 1) begin
      $display("FAIL %0d clear pulses", clear_pulses);
      errors++;
    end
    read_value(STEP_LATENCY_MAX, value);
    if (value >= previous) begin
      $display("FAIL latency not cleared: %0d then %0d", previous, value);
      errors++;
    end

    // table writes, refused while enabled or busy
    expect_write(TABLE_INDEX, 32'h1FE, 1'b0);
    expect_write(TABLE_RE, 32'hAAAA_5555, 1'b0);
    expect_write(TABLE_IM, 32'h1234_5678, 1'b1);
    expect_read(TABLE_INDEX, 32'h1FE, 1'b0);
    expect_write(CTRL, 32'd0, 1'b0);
    wait_core_config(1'b0, 10'd5);
    busy = 1'b1;
    expect_write(TABLE_IM, 32'h1234_5678, 1'b1);
    expect_read(TABLE_INDEX, 32'h1FE, 1'b0);
    if (table_writes != 0) begin
      $display("FAIL a refused table write reached the core");
      errors++;
    end
    busy = 1'b0;
    expect_write(TABLE_IM, 32'h1234_5678, 1'b0);
    expect_write(TABLE_IM, 32'h0BAD_F00D, 1'b0);
    expect_read(TABLE_INDEX, 32'h100, 1'b0);
    if (table_writes != 2 || table_model[1][254] !== 64'h1234_5678_AAAA_5555 || table_model[1][255] !== 64'h0BAD_F00D_AAAA_5555) begin
      $display("FAIL table contents %h %h after %0d writes", table_model[1][254], table_model[1][255], table_writes);
      errors++;
    end
    $display("table writes done");

    // core reset alone: core registers refused, apb registers kept and copied again
    expect_write(CTRL, 32'd1, 1'b0);
    wait_core_config(1'b1, 10'd5);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    expect_read(STATUS, 32'd0, 1'b1);
    expect_write(PERF_CLEAR, 32'd1, 1'b1);
    expect_read(CTRL, 32'd1, 1'b0);
    expect_read(STEPS, 32'd5, 1'b0);
    if (cfg_enable !== 1'b0 || cfg_steps !== 10'd630) begin
      $display("FAIL core config not reset");
      errors++;
    end
    #1;
    core_rst_n = 1'b1;
    wait_core_config(1'b1, 10'd5);
    expect_read(STATUS, status, 1'b0);
    $display("core reset done");

    // a core reset of the minimum length, shorter than an apb cycle
    core_reset(8);
    wait_core_config(1'b0, 10'd630);
    wait_core_config(1'b1, 10'd5);
    expect_read(STATUS, status, 1'b0);
    $display("short core reset done");

    // a core reset that cuts an access, at every offset
    outcome_ok = 0;
    outcome_error = 0;
    for (int offset = 0; offset < 60; offset += 2) begin
      fork
        begin
          apb_access(1'b0, STATUS, 32'd0, value, error);
        end
        begin
          @(posedge apb_pclk);
          @(posedge apb_pclk);
          repeat (offset) @(posedge core_clk);
          core_reset(8);
        end
      join
      if (error) begin
        outcome_error++;
      end else begin
        outcome_ok++;
        if (value !== status) begin
          $display("FAIL cut read at offset %0d gave %h", offset, value);
          errors++;
        end
      end
      wait_core_config(1'b1, 10'd5);
      expect_read(STATUS, status, 1'b0);
    end
    $display("cut reads: %0d completed, %0d refused", outcome_ok, outcome_error);
    if (outcome_error == 0) begin
      $display("FAIL no read was cut");
      errors++;
    end

    // a table write cut by a core reset may land before the reset, but the index only moves on success
    expect_write(CTRL, 32'd0, 1'b0);
    wait_core_config(1'b0, 10'd5);
    for (int offset = 0; offset < 40; offset += 3) begin
      writes_before = table_writes;
      read_value(TABLE_INDEX, index_before);
      fork
        begin
          apb_access(1'b1, TABLE_IM, 32'(offset), value, error);
        end
        begin
          @(posedge apb_pclk);
          @(posedge apb_pclk);
          repeat (offset) @(posedge core_clk);
          core_reset(8);
        end
      join
      wait_core_config(1'b0, 10'd5);
      read_value(TABLE_INDEX, value);
      if (error ? (table_writes > writes_before + 1 || value != index_before) : (table_writes != writes_before + 1 || value != index_before + 1)) begin
        $display("FAIL cut table write at offset %0d: %0d writes, error %b, index %h from %h", offset, table_writes - writes_before, error, value, index_before);
        errors++;
      end
    end
    $display("cut table writes done");

    // apb reset alone: defaults come back, the core keeps its copy
    expect_write(STEPS, 32'd9, 1'b0);
    expect_write(CTRL, 32'd1, 1'b0);
    wait_core_config(1'b1, 10'd9);
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);
    expect_read(CTRL, 32'd0, 1'b0);
    expect_read(STEPS, 32'd630, 1'b0);
    expect_read(TABLE_INDEX, 32'd0, 1'b0);
    repeat (50) @(posedge apb_pclk);
    if (cfg_enable !== 1'b1 || cfg_steps !== 10'd9) begin
      $display("FAIL the apb reset reached the core");
      errors++;
    end
    core_reset(8);
    wait_core_config(1'b0, 10'd630);
    $display("apb reset done");

    // apb reset in the middle of a core access, then an access right after it ends
    expect_write(STEPS, 32'd12, 1'b0);
    wait_core_config(1'b0, 10'd12);
    fork
      begin
        apb_access(1'b0, PRODUCT_CYCLES, 32'd0, value, error);
      end
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #1;
        apb_presetn = 1'b0;
        repeat (4) @(posedge apb_pclk);
        #1;
        apb_presetn = 1'b1;
      end
    join_any
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    while (apb_rst !== 1'b0) begin
      @(posedge apb_pclk);
    end
    expect_read(STATUS, status, 1'b0);
    expect_read(STEPS, 32'd630, 1'b0);
    if (cfg_steps !== 10'd12) begin
      $display("FAIL core steps %0d after the apb reset", cfg_steps);
      errors++;
    end
    $display("apb reset during an access done");

    // the master drops a table write that waits behind a copy as its reset starts
    writes_before = table_writes;
    for (int offset = 0; offset < 6; offset++) begin
      expect_write(TABLE_INDEX, 32'h005, 1'b0);
      expect_write(TABLE_RE, 32'h1111_2222, 1'b0);
      expect_write(STEPS, 32'd7, 1'b0);
      fork
        begin
          apb_access(1'b1, TABLE_IM, 32'h3333_4444, value, error);
        end
        begin
          repeat (offset + 1) @(posedge apb_pclk);
          #1;
          apb_presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_pwdata = 32'd0;
          repeat (4) @(posedge apb_pclk);
          #1;
          apb_presetn = 1'b1;
        end
      join_any
      disable fork;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      while (apb_rst !== 1'b0) begin
        @(posedge apb_pclk);
      end
      repeat (20) @(posedge apb_pclk);
    end
    for (int i = 0; i < 256; i++) begin
      if (table_model[0][i] !== 64'd0 && table_model[0][i] !== 64'h3333_4444_1111_2222) begin
        $display("FAIL table entry %0d holds %h after a dropped write", i, table_model[0][i]);
        errors++;
      end
    end
    $display("dropped table writes done: %0d reached the core", table_writes - writes_before);

    repeat (10) @(posedge apb_pclk);
    if (errors == 0) begin
      $display("PASS tb_pbs_apb_regs");
    end else begin
      $display("FAIL tb_pbs_apb_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL tb_pbs_apb_regs: watchdog");
    $finish;
  end

endmodule
