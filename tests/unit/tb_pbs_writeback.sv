module tb_pbs_writeback #(
  parameter int LANES = 2
);

  // one lane doubles every frame; lane 0 elements come first, then lane 1
  localparam int FRAME = LANES == 1 ? 512 : 256;
  localparam int INDEX_BITS = LANES == 1 ? 9 : 8;
  localparam int DATA_BITS = 64 * LANES;
  localparam int MAX_STEPS = 64;
  // from the side-band of the first inverse element
  localparam int OWNER_FROM = 2;
  localparam int OWNER_TO = 2 * FRAME + 5;
  localparam int DONE_AT = 2 * FRAME + 6;

  logic               clk;
  logic               rst;
  logic [3:0][2:0]    owner;

  logic               pre_valid;
  logic               pre_dir;
  logic [3:0]         pre_tag;
  logic [INDEX_BITS-1:0] pre_index;
  logic [DATA_BITS-1:0] pre_data;
  logic [3:0]         delay_valid;
  logic [3:0]         delay_dir;
  logic [3:0][3:0]    delay_tag;
  logic [3:0][INDEX_BITS-1:0] delay_index;
  logic [3:0][DATA_BITS-1:0] delay_data;
  logic               out_valid;
  logic               out_dir;
  logic [3:0]         out_tag;
  logic [INDEX_BITS-1:0] out_index;
  logic [DATA_BITS-1:0] out_data;

  logic [1:0]         writeback_q;
  logic [1:0]         writeback_en;
  logic [1:0]         writeback_we;
  logic [1:0][7:0]    writeback_addr;
  logic [1:0][127:0]  writeback_wdata;
  logic [1:0][127:0]  writeback_rdata;
  logic               done;
  logic [1:0]         done_q;

  logic [1:0]         west_q;
  logic [1:0]         west_en;
  logic [1:0][7:0]    west_addr;
  logic [1:0][127:0]  west_wdata;
  logic [1:0]         east_q;
  logic [1:0]         east_en;
  logic [1:0][7:0]    east_addr;
  logic [1:0][127:0]  east_rdata;

  logic [127:0]       acc_words [0:2047];
  logic [127:0]       final_words [0:2047];
  logic [127:0]       after_reset_words [0:511];
  logic [3:0]         queues [0:MAX_STEPS+1];
  logic [127:0]       inverse_words [0:(MAX_STEPS+2)*512-1];

  int                 steps;
  int                 errors = 0;
  int                 dones = 0;
  int                 window = -1;
  logic [1:0]         window_q;
  logic               window_owned;
  longint             first_out;
  longint             done_cycle;
  longint             cycle = 0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  pbs_acc_store u_store (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .owner            (owner),
    .decomposer_q     (2'd0),
    .decomposer_en    (2'b00),
    .decomposer_addr  ('0),
    .decomposer_rdata (),
    .writeback_q      (writeback_q),
    .writeback_en     (writeback_en),
    .writeback_we     (writeback_we),
    .writeback_addr   (writeback_addr),
    .writeback_wdata  (writeback_wdata),
    .writeback_rdata  (writeback_rdata),
    .west_q           (west_q),
    .west_en          (west_en),
    .west_addr        (west_addr),
    .west_wdata       (west_wdata),
    .east_q           (east_q),
    .east_en          (east_en),
    .east_addr        (east_addr),
    .east_rdata       (east_rdata)
  );

  pbs_writeback #(.LANES(LANES)) u_dut (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .pre_valid  (pre_valid),
    .pre_dir    (pre_dir),
    .pre_tag    (pre_tag),
    .pre_index  (pre_index),
    .out_valid  (out_valid),
    .out_dir    (out_dir),
    .out_tag    (out_tag),
    .out_index  (out_index),
    .out_data   (out_data),
    .bank_q     (writeback_q),
    .bank_en    (writeback_en),
    .bank_we    (writeback_we),
    .bank_addr  (writeback_addr),
    .bank_wdata (writeback_wdata),
    .bank_rdata (writeback_rdata),
    .done       (done),
    .done_q     (done_q)
  );

  // the transform's output, four cycles behind its side-band; a reset empties it
  always @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[2:0], pre_valid};
    end
    delay_dir <= {delay_dir[2:0], pre_dir};
    delay_tag <= {delay_tag[2:0], pre_tag};
    delay_index <= {delay_index[2:0], pre_index};
    delay_data <= {delay_data[2:0], pre_data};
  end

  assign out_valid = delay_valid[3];
  assign out_dir = delay_dir[3];
  assign out_tag = delay_tag[3];
  assign out_index = delay_index[3];
  assign out_data = delay_data[3];

  // ownership window and done time, counted from the first side-band of column 0
  always @(posedge clk) begin
    int next;
    if (rst) begin
      window = -1;
    end else if (pre_valid && pre_dir && pre_tag[0] == 1'b0 && pre_index == '0) begin
      window = 0;
      window_q = pre_tag[2:1];
      first_out = cycle + 4;
    end else if (window >= 0) begin
      window++;
    end
    next = window + 1;
    if (window >= 0 && next >= OWNER_FROM && next <= OWNER_TO) begin
      owner[window_q] <= 3'd2;
    end else if (next == OWNER_TO + 1) begin
      owner[window_q] <= 3'd0;
    end
    if (done) begin
      dones++;
      done_cycle = cycle;
      if (window != DONE_AT || done_q != window_q) begin
        $display("FAIL done for pair %0d at window cycle %0d", done_q, window);
        errors++;
      end
    end else if (window == DONE_AT) begin
      $display("FAIL no done at window cycle %0d", window);
      errors++;
    end
  end

  // called at a falling edge; drives one frame and returns at the falling edge after it
  task automatic drive_frame(logic dir, logic [3:0] tag, int step, int column);
    for (int element = 0; element < FRAME; element++) begin
      logic [127:0] word;
      word = inverse_words[(2 * step + column) * 256 + element % 256];
      pre_valid = 1'b1;
      pre_dir = dir;
      pre_tag = tag;
      pre_index = INDEX_BITS'(element);
      if (!dir) begin
        pre_data = DATA_BITS'({$urandom, $urandom, $urandom, $urandom});
      end else if (LANES == 1) begin
        pre_data = DATA_BITS'(word >> (64 * (element / 256)));
      end else begin
        pre_data = DATA_BITS'(word);
      end
      @(negedge clk);
    end
  endtask

  task automatic drive_slot(int step, logic forward);
    if (forward) begin
      for (int frame = 0; frame < 4; frame++) begin
        drive_frame(1'b0, 4'($urandom), step, 0);
      end
    end
    drive_frame(1'b1, {1'b0, queues[step][1:0], 1'b0}, step, 0);
    drive_frame(1'b1, {1'b0, queues[step][1:0], 1'b1}, step, 1);
  endtask

  task automatic stop_stream();
    pre_valid = 1'b0;
  endtask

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
    owner = '0;
  endtask

  task automatic check_pair(int q, int base, string name);
    logic [3:0]       pending;
    logic [3:0][0:0]  pending_side;
    int               pending_word [4];
    owner[q] = 3'd4;
    pending = '0;
    for (int slot = 0; slot < 512 + 3; slot++) begin
      @(negedge clk);
      if (pending[2]) begin
        logic [127:0] expected;
        expected = name == "final" ? final_words[base + pending_word[2]] : after_reset_words[pending_word[2]];
        if (east_rdata[pending_side[2]] != expected) begin
          if (errors < 20) begin
            $display("FAIL %s pair %0d word %0d: %h, expected %h", name, q, pending_word[2],
                     east_rdata[pending_side[2]], expected);
          end
          errors++;
        end
      end
      pending = {pending[2:0], 1'b0};
      pending_side = {pending_side[2:0], 1'b0};
      for (int k = 3; k > 0; k--) begin
        pending_word[k] = pending_word[k - 1];
      end
      east_en = 2'b00;
      if (slot < 512) begin
        logic [8:0] index;
        logic       side;
        index = 9'(slot);
        side = index[0] ^ index[7];
        east_q = 2'(q);
        east_en = side ? 2'b10 : 2'b01;
        east_addr[side] = {index[8], index[7:1]};
        pending[0] = 1'b1;
        pending_side[0] = side;
        pending_word[0] = slot;
      end
    end
    east_en = 2'b00;
    owner[q] = 3'd0;
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit_store/writeback";
    end
    if (!$value$plusargs("steps=%d", steps)) begin
      steps = 24;
    end
    $readmemh({directory, "/acc.hex"}, acc_words);
    $readmemh({directory, "/final.hex"}, final_words);
    $readmemh({directory, "/after_reset.hex"}, after_reset_words);
    $readmemh({directory, "/queues.hex"}, queues, 0, steps + 1);
    $readmemh({directory, "/inverse.hex"}, inverse_words, 0, (steps + 2) * 512 - 1);

    rst = 1'b1;
    owner = '0;
    pre_valid = 1'b0;
    pre_dir = 1'b0;
    pre_tag = '0;
    pre_index = '0;
    pre_data = '0;
    west_en = '0;
    west_q = '0;
    west_addr = '0;
    west_wdata = '0;
    east_en = '0;
    east_q = '0;
    east_addr = '0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    load_store();

    // slots back to back: four forward frames, then the inverse of one step
    @(negedge clk);
    for (int step = 0; step < steps; step++) begin
      drive_slot(step, 1'b1);
    end
    for (int frame = 0; frame < 4; frame++) begin
      drive_frame(1'b0, 4'($urandom), 0, 0);
    end
    stop_stream();
    repeat (20) @(negedge clk);
    $display("write-back depth: done %0d cycles after the first inverse output of the last step",
             done_cycle - first_out);
    if (dones != steps) begin
      $display("FAIL %0d done pulses for %0d steps", dones, steps);
      errors++;
    end
    for (int q = 0; q < 4; q++) begin
      check_pair(q, 512 * q, "final");
    end
    $display("steps done: %0d steps, %0d errors", steps, errors);

    // reset in the middle of an inverse, then the next one in the first cycle after it
    fork
      drive_slot(steps, 1'b0);
      begin
        repeat (300) @(negedge clk);
        rst = 1'b1;
        repeat (8) @(negedge clk);
        rst = 1'b0;
      end
    join_any
    disable fork;
    stop_stream();
    if (writeback_en != 2'b00) begin
      $display("FAIL write-back active after reset");
      errors++;
    end
    drive_slot(steps + 1, 1'b0);
    stop_stream();
    repeat (20) @(negedge clk);
    if (dones != steps + 1) begin
      $display("FAIL %0d done pulses after the reset", dones - steps);
      errors++;
    end
    check_pair(queues[steps + 1], 0, "after reset");
    $display("reset done");

    if (errors == 0) begin
      $display("PASS tb_pbs_writeback: %0d steps", steps);
    end else begin
      $display("FAIL tb_pbs_writeback: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (200000) @(posedge clk);
    $display("FAIL tb_pbs_writeback: watchdog");
    $finish;
  end

endmodule
