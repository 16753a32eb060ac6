module tb_pbs_decomposer #(
  parameter int LANES = 2
);

  // one lane sends every digit word twice in a frame of 512 cycles
  localparam int FRAME = LANES == 1 ? 512 : 256;
  localparam int WORDS = 4 * FRAME;
  localparam int MAX_RUNS = 2048;
  localparam int SLOT = 6 * FRAME;
  localparam int LEAD = 16;

  logic               clk;
  logic               rst;
  logic [3:0][2:0]    owner;

  logic               start;
  logic [1:0]         start_q;
  logic [10:0]        start_rot;
  logic               start_set;
  logic               start_half;

  logic [1:0]         decomposer_q;
  logic [1:0]         decomposer_en;
  logic [1:0][7:0]    decomposer_addr;
  logic [1:0][127:0]  decomposer_rdata;

  logic [1:0]         west_q;
  logic [1:0]         west_en;
  logic [1:0][7:0]    west_addr;
  logic [1:0][127:0]  west_wdata;

  logic               fwd_valid;
  logic               fwd_first;
  logic [3:0]         fwd_tag;
  logic [31:0]        fwd_digits;

  logic [127:0]       acc_words [0:2047];
  logic [15:0]        run_table [0:MAX_RUNS-1];
  logic [31:0]        expected_digits [0:MAX_RUNS*1024-1];

  int                 runs;
  int                 errors = 0;
  longint             cycle = 0;
  longint             start_cycle;
  int                 run_index;
  int                 fwd_seen;
  logic               checking;
  logic [3:0]         expected_tag_high;
  longint             first_request = 1000000;
  longint             last_request = -1000000;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  pbs_acc_store u_store (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .owner            (owner),
    .decomposer_q     (decomposer_q),
    .decomposer_en    (decomposer_en),
    .decomposer_addr  (decomposer_addr),
    .decomposer_rdata (decomposer_rdata),
    .writeback_q      (2'd0),
    .writeback_en     (2'b00),
    .writeback_we     (2'b00),
    .writeback_addr   ('0),
    .writeback_wdata  ('0),
    .writeback_rdata  (),
    .west_q           (west_q),
    .west_en          (west_en),
    .west_addr        (west_addr),
    .west_wdata       (west_wdata),
    .east_q           (2'd0),
    .east_en          (2'b00),
    .east_addr        ('0),
    .east_rdata       ()
  );

  pbs_decomposer #(.LANES(LANES)) u_dut (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .start      (start),
    .start_q    (start_q),
    .start_rot  (start_rot),
    .start_set  (start_set),
    .start_half (start_half),
    .bank_q     (decomposer_q),
    .bank_en    (decomposer_en),
    .bank_addr  (decomposer_addr),
    .bank_rdata (decomposer_rdata),
    .fwd_valid  (fwd_valid),
    .fwd_first  (fwd_first),
    .fwd_tag    (fwd_tag),
    .fwd_digits (fwd_digits)
  );

  // output check, sampled mid-cycle
  always @(negedge clk) begin
    if (checking) begin
      longint offset;
      offset = cycle - start_cycle;
      if (decomposer_en != 2'b00) begin
        first_request = offset - LEAD < first_request ? offset - LEAD : first_request;
        last_request = offset - LEAD > last_request ? offset - LEAD : last_request;
      end
      if (fwd_valid) begin
        int expected_index;
        expected_index = run_index * 1024 + (fwd_seen / FRAME) * 256 + fwd_seen % 256;
        if (offset != LEAD + fwd_seen) begin
          $display("FAIL run %0d: word %0d at slot cycle %0d", run_index, fwd_seen, offset - LEAD);
          errors++;
        end
        if (fwd_first != (fwd_seen % FRAME == 0)) begin
          $display("FAIL run %0d: first flag %0b on word %0d", run_index, fwd_first, fwd_seen);
          errors++;
        end
        if (fwd_tag != {expected_tag_high[1:0], 2'(fwd_seen / FRAME)}) begin
          $display("FAIL run %0d: tag %h on word %0d", run_index, fwd_tag, fwd_seen);
          errors++;
        end
        if (fwd_digits != expected_digits[expected_index]) begin
          if (errors < 20) begin
            $display("FAIL run %0d (q %0d, a %0d): frame %0d word %0d digits %h, expected %h",
                     run_index, run_table[run_index][12:11], run_table[run_index][10:0],
                     fwd_seen / FRAME, fwd_seen % FRAME, fwd_digits, expected_digits[expected_index]);
          end
          errors++;
        end
        fwd_seen++;
      end else if (offset >= LEAD && offset < LEAD + WORDS) begin
        $display("FAIL run %0d: no word at slot cycle %0d", run_index, offset - LEAD);
        errors++;
      end
    end else if (fwd_valid && !rst) begin
      $display("FAIL fwd_valid outside a run");
      errors++;
    end
  end

  task automatic load_store();
    owner = {4{3'd3}};
    for (int word = 0; word < 2048; word++) begin
      logic [8:0] index;
      logic       side;
      index = 9'(word % 512);
      side = index[0] ^ index[7];
      @(negedge clk);
      west_q = 2'(word / 512);
      west_en = side ? 2'b10 : 2'b01;
      west_addr[side] = {index[8], index[7:1]};
      west_wdata[side] = acc_words[word];
    end
    @(negedge clk);
    west_en = 2'b00;
    repeat (4) @(negedge clk);
    owner = {4{3'd1}};
  endtask

  task automatic run_once(int index, int spacing);
    @(negedge clk);
    run_index = index;
    start_cycle = cycle;
    fwd_seen = 0;
    expected_tag_high = 4'($urandom_range(0, 3));
    start = 1'b1;
    start_q = run_table[index][12:11];
    start_rot = run_table[index][10:0];
    start_set = expected_tag_high[0];
    start_half = expected_tag_high[1];
    checking = 1'b1;
    @(negedge clk);
    start = 1'b0;
    start_q = 2'(~start_q);
    start_rot = 11'($urandom);
    repeat (spacing - 2) @(negedge clk);
    if (fwd_seen != WORDS) begin
      $display("FAIL run %0d: %0d words", index, fwd_seen);
      errors++;
    end
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit_store/decomposer";
    end
    if (!$value$plusargs("runs=%d", runs)) begin
      runs = MAX_RUNS;
    end
    $readmemh({directory, "/acc.hex"}, acc_words);
    $readmemh({directory, "/runs.hex"}, run_table, 0, runs - 1);
    $readmemh({directory, "/digits.hex"}, expected_digits, 0, runs * 1024 - 1);

    rst = 1'b1;
    start = 1'b0;
    start_q = '0;
    start_rot = '0;
    start_set = 1'b0;
    start_half = 1'b0;
    west_en = '0;
    west_q = '0;
    west_addr = '0;
    west_wdata = '0;
    owner = '0;
    checking = 1'b0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    load_store();

    // every mask value at the slot spacing
    for (int index = 0; index < runs; index++) begin
      run_once(index, SLOT);
    end
    $display("mask values done: %0d runs, %0d errors", runs, errors);
    $display("bank requests from slot cycle %0d to %0d", first_request, last_request);

    // reset in the middle of a run, then a start in the first cycle after it
    @(negedge clk);
    run_index = 1;
    start_cycle = cycle;
    fwd_seen = 0;
    expected_tag_high = '0;
    start = 1'b1;
    start_q = run_table[1][12:11];
    start_rot = run_table[1][10:0];
    start_set = 1'b0;
    start_half = 1'b0;
    @(negedge clk);
    start = 1'b0;
    repeat (300) @(negedge clk);
    rst = 1'b1;
    checking = 1'b0;
    @(negedge clk);
    if (decomposer_en != 2'b00 || fwd_valid) begin
      $display("FAIL activity during reset");
      errors++;
    end
    repeat (7) @(negedge clk);
    rst = 1'b0;
    run_once(2, SLOT);
    run_once(3, SLOT);
    $display("reset done");

    checking = 1'b0;
    repeat (20) @(negedge clk);
    if (errors == 0) begin
      $display("PASS tb_pbs_decomposer: %0d mask values", runs);
    end else begin
      $display("FAIL tb_pbs_decomposer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (4000000 * (3 - LANES)) @(posedge clk);
    $display("FAIL tb_pbs_decomposer: watchdog at run %0d", run_index);
    $finish;
  end

endmodule
