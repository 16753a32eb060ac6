module tb_pbs_sequencer #(
  parameter int LANES = 2
);

  // one lane doubles the frame and with it the slot
  localparam int FRAME = LANES == 1 ? 512 : 256;
  localparam int SLOT = 6 * FRAME;
  localparam int LATENCY = 400;
  localparam int WRITEBACK_DEPTH = 20;
  localparam int STEPS = 5;

  logic             clk;
  logic             rst;
  logic             cfg_enable;
  logic [9:0]       key_steps;
  logic             batch_start;
  logic [1:0]       batch_count;
  logic [9:0]       batch_steps;
  logic             batch_open;
  logic [3:0]       slot_free;
  logic             loaded;
  logic [1:0]       loaded_q;
  logic [3:0]       mask_avail;
  logic [3:0][10:0] mask_value;
  logic [3:0]       mask_pop;
  logic [3:0][2:0]  owner_q;
  logic             dec_start;
  logic [1:0]       dec_start_q;
  logic [10:0]      dec_start_rot;
  logic             dec_start_set;
  logic             dec_start_half;
  logic             inv_start;
  logic             inv_set;
  logic [1:0]       inv_q;
  logic             fft_out_valid;
  logic             fft_out_dir;
  logic [3:0]       fft_out_tag;
  logic [$clog2(FRAME)-1:0] fft_out_index;
  logic [1:0]       half_full;
  logic             half_release;
  logic             release_half;
  logic             wb_done;
  logic [1:0]       wb_done_q;
  logic             send;
  logic [1:0]       send_q;
  logic             sent;
  logic [1:0]       sent_q;
  logic             perf_clear;
  logic [31:0]      status;
  logic [9:0]       rotation;
  logic [31:0]      product_cycles;
  logic [31:0]      step_latency_max;

  int errors = 0;
  int cycle = 0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  pbs_sequencer #(.LANES(LANES)) u_dut (
    .clk              (clk),
    .rst              (rst),
    .cfg_enable       (cfg_enable),
    .cfg_steps        (10'(STEPS)),
    .key_steps        (key_steps),
    .batch_start      (batch_start),
    .batch_count      (batch_count),
    .batch_steps      (batch_steps),
    .batch_open       (batch_open),
    .slot_free        (slot_free),
    .loaded           (loaded),
    .loaded_q         (loaded_q),
    .mask_avail       (mask_avail),
    .mask_value       (mask_value),
    .mask_pop         (mask_pop),
    .owner_q          (owner_q),
    .dec_start        (dec_start),
    .dec_start_q      (dec_start_q),
    .dec_start_rot    (dec_start_rot),
    .dec_start_set    (dec_start_set),
    .dec_start_half   (dec_start_half),
    .inv_start        (inv_start),
    .inv_set          (inv_set),
    .inv_q            (inv_q),
    .fft_out_valid    (fft_out_valid),
    .fft_out_dir      (fft_out_dir),
    .fft_out_tag      (fft_out_tag),
    .fft_out_index    (fft_out_index),
    .half_full        (half_full),
    .half_release     (half_release),
    .release_half     (release_half),
    .wb_done          (wb_done),
    .wb_done_q        (wb_done_q),
    .send             (send),
    .send_q           (send_q),
    .sent             (sent),
    .sent_q           (sent_q),
    .perf_clear       (perf_clear),
    .status           (status),
    .rotation         (rotation),
    .product_cycles   (product_cycles),
    .step_latency_max (step_latency_max)
  );

  // event calendar for the transform, write-back and east port models
  localparam int HORIZON = 8192;

  logic [HORIZON-1:0] frame_out_start;
  logic [3:0]         frame_out_tag [HORIZON];
  logic               frame_out_dir [HORIZON];
  logic [HORIZON-1:0] done_at;
  logic [1:0]         done_q_at [HORIZON];
  logic [HORIZON-1:0] sent_at;
  logic [1:0]         sent_q_at [HORIZON];
  int                 out_left;
  logic [3:0]         out_tag;
  logic               out_dir;
  int                 out_index;

  // west port model
  int   load_q;
  int   load_left;
  int   load_count;
  int   batch_request;
  int   batch_size;
  int   masks_left [4];
  int   steps_seen [4];
  int   pops [4];
  int   sends [4];
  int   releases;
  int   batches;
  int   last_start;
  int   decomposer_since [4];

  always @(posedge clk) begin
    int slot;
    cycle <= rst ? 0 : cycle + 1;
    slot = cycle % HORIZON;
    batch_start <= 1'b0;
    loaded <= 1'b0;
    wb_done <= 1'b0;
    sent <= 1'b0;
    if (rst) begin
      frame_out_start <= '0;
      done_at <= '0;
      sent_at <= '0;
      out_left = 0;
      load_q = -1;
      for (int q = 0; q < 4; q++) begin
        masks_left[q] = 0;
        steps_seen[q] = 0;
        decomposer_since[q] = -1;
      end
    end else begin
      // batch start and loads in order
      if (batch_request > 0 && batch_open && load_q < 0 && slot_free[0]) begin
        batch_start <= 1'b1;
        batch_count <= 2'(batch_size - 1);
        batch_steps <= 10'(STEPS);
        batch_request = batch_request - 1;
        load_q = 0;
        load_left = 512;
        load_count = batch_size;
        for (int q = 0; q < batch_size; q++) begin
          masks_left[q] = STEPS;
        end
      end else if (load_q >= 0) begin
        if (slot_free[load_q] && owner_q[load_q] == 3'd3) begin
          load_left = load_left - 1;
          if (load_left == 0) begin
            loaded <= 1'b1;
            loaded_q <= 2'(load_q);
            load_q = load_q + 1;
            load_left = 512;
            if (load_q == load_count) begin
              load_q = -1;
            end
          end
        end
      end

      // decomposer start: check the grid, schedule four forward frames
      if (dec_start) begin
        if ((cycle + 16) % FRAME != 0) begin
          $display("FAIL start off the grid at cycle %0d", cycle);
          errors++;
        end
        if (owner_q[dec_start_q] != 3'd1) begin
          $display("FAIL decomposer start without the pair");
          errors++;
        end
        if (dec_start_half != 1'(releases % 2) && dec_start_half != 1'((releases + 1) % 2)) begin
          $display("FAIL key half %b", dec_start_half);
          errors++;
        end
        if (dec_start_rot != 11'(steps_seen[dec_start_q] * 100 + dec_start_q)) begin
          $display("FAIL mask value %0d for ciphertext %0d step %0d", dec_start_rot, dec_start_q, steps_seen[dec_start_q]);
          errors++;
        end
        steps_seen[dec_start_q]++;
        decomposer_since[dec_start_q] = cycle;
        last_start = cycle;
        for (int r = 0; r < 4; r++) begin
          frame_out_start[(cycle + 16 + FRAME * r + LATENCY) % HORIZON] <= 1'b1;
          frame_out_tag[(cycle + 16 + FRAME * r + LATENCY) % HORIZON] <= {dec_start_half, dec_start_set, 2'(r)};
          frame_out_dir[(cycle + 16 + FRAME * r + LATENCY) % HORIZON] <= 1'b0;
        end
      end
      for (int q = 0; q < 4; q++) begin
        if (decomposer_since[q] >= 0 && cycle - decomposer_since[q] < 16 + 2 * FRAME && owner_q[q] != 3'd1) begin
          $display("FAIL ciphertext %0d lost its pair during its reads", q);
          errors++;
        end
      end

      // inverse and write-back
      if (inv_start) begin
        if ((cycle + 4) % FRAME != 0) begin
          $display("FAIL inverse start off the grid at cycle %0d", cycle);
          errors++;
        end
        if (owner_q[inv_q] != 3'd2) begin
          $display("FAIL inverse without the write-back owning the pair");
          errors++;
        end
        decomposer_since[inv_q] = -1;
        for (int c = 0; c < 2; c++) begin
          frame_out_start[(cycle + 4 + FRAME * c + LATENCY) % HORIZON] <= 1'b1;
          frame_out_tag[(cycle + 4 + FRAME * c + LATENCY) % HORIZON] <= {1'b0, inv_q, 1'(c)};
          frame_out_dir[(cycle + 4 + FRAME * c + LATENCY) % HORIZON] <= 1'b1;
        end
        done_at[(cycle + 4 + 2 * FRAME + LATENCY + WRITEBACK_DEPTH) % HORIZON] <= 1'b1;
        done_q_at[(cycle + 4 + 2 * FRAME + LATENCY + WRITEBACK_DEPTH) % HORIZON] <= inv_q;
      end
      if (done_at[slot]) begin
        done_at[slot] <= 1'b0;
        wb_done <= 1'b1;
        wb_done_q <= done_q_at[slot];
      end

      // transform output side-band
      if (frame_out_start[slot]) begin
        frame_out_start[slot] <= 1'b0;
        out_left = FRAME;
        out_tag = frame_out_tag[slot];
        out_dir = frame_out_dir[slot];
        out_index = 0;
      end
      fft_out_valid <= out_left > 0;
      fft_out_tag <= out_tag;
      fft_out_dir <= out_dir;
      fft_out_index <= $bits(fft_out_index)'(out_index);
      if (out_left > 0) begin
        out_left = out_left - 1;
        out_index = out_index + 1;
      end

      // east port
      if (send) begin
        if (owner_q[send_q] != 3'd4) begin
          $display("FAIL send without the east port owning the pair");
          errors++;
        end
        if (steps_seen[send_q] != STEPS) begin
          $display("FAIL ciphertext %0d sent after %0d steps", send_q, steps_seen[send_q]);
          errors++;
        end
        sends[send_q]++;
        steps_seen[send_q] = 0;
        sent_at[(cycle + 600) % HORIZON] <= 1'b1;
        sent_q_at[(cycle + 600) % HORIZON] <= send_q;
      end
      if (sent_at[slot]) begin
        sent_at[slot] <= 1'b0;
        sent <= 1'b1;
        sent_q <= sent_q_at[slot];
      end

      // masks
      for (int q = 0; q < 4; q++) begin
        if (mask_pop[q]) begin
          pops[q]++;
          masks_left[q] = masks_left[q] - 1;
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      mask_avail[q] <= masks_left[q] > 0;
      mask_value[q] <= 11'((STEPS - masks_left[q]) * 100 + q);
    end
  end

  // key halves refill 1,100 cycles after a release
  int refill_at [2];

  always @(posedge clk) begin
    if (rst) begin
      half_full <= 2'b00;
      refill_at[0] = 2000;
      refill_at[1] = 3200;
      releases = 0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (cycle == refill_at[h]) begin
          half_full[h] <= 1'b1;
        end
      end
      if (half_release) begin
        if (!half_full[release_half] || release_half != 1'(releases % 2)) begin
          $display("FAIL release of half %b out of turn", release_half);
          errors++;
        end
        half_full[release_half] <= 1'b0;
        refill_at[release_half] = cycle + 1100;
        releases++;
      end
    end
  end

  task automatic run_batch(int size, int expected_gap);
    int batches_before;
    int start_cycle;
    batches_before = status[31:16];
    batch_size = size;
    batch_request = 1;
    start_cycle = cycle;
    while (int'(status[31:16]) == batches_before && cycle - start_cycle < 200000) begin
      @(negedge clk);
    end
    $display("batch of %0d: %0d cycles, product cycles %0d, step latency %0d", size, cycle - start_cycle,
             product_cycles, step_latency_max);
    if (product_cycles != 32'(expected_gap)) begin
      $display("FAIL product cycles %0d, expected %0d", product_cycles, expected_gap);
      errors++;
    end
  endtask

  initial begin
    rst = 1'b1;
    cfg_enable = 1'b0;
    perf_clear = 1'b0;
    batch_request = 0;
    batch_size = 4;
    last_start = 0;
    for (int q = 0; q < 4; q++) begin
      pops[q] = 0;
      sends[q] = 0;
    end
    repeat (10) @(negedge clk);
    rst = 1'b0;
    cfg_enable = 1'b1;

    run_batch(4, SLOT);
    // the write-back model raises done one cycle after its calendar slot
    if (step_latency_max != 32'(16 + SLOT + 4 * FRAME + 2 * FRAME + LATENCY + WRITEBACK_DEPTH + 1)) begin
      $display("FAIL step latency %0d", step_latency_max);
      errors++;
    end
    // one ciphertext waits for its write-back, then starts on the next frame boundary
    run_batch(1, LANES == 1 ? 13 * FRAME : 14 * FRAME);
    run_batch(2, SLOT);
    run_batch(3, SLOT);
    run_batch(4, SLOT);

    // enable cleared: the running slot ends and nothing starts
    batch_size = 4;
    batch_request = 1;
    while (rotation != 10'd2) begin
      @(negedge clk);
    end
    cfg_enable = 1'b0;
    repeat (6000) @(negedge clk);
    if (status[0] != 1'b1 || cycle - last_start < 4000) begin
      $display("FAIL slots still start with enable cleared");
      errors++;
    end
    cfg_enable = 1'b1;
    perf_clear = 1'b1;
    @(negedge clk);
    perf_clear = 1'b0;
    if (product_cycles != 0 || step_latency_max != 0) begin
      $display("FAIL counters not cleared");
      errors++;
    end
    while (status[31:16] != 16'd6) begin
      @(negedge clk);
    end
    repeat (3000) @(negedge clk);

    if (status[0] != 1'b0 || status[7:4] != 4'd0) begin
      $display("FAIL status %h after the last batch", status);
      errors++;
    end
    if (pops[0] != 6 * STEPS || pops[3] != 3 * STEPS || sends[0] != 6 || sends[3] != 3) begin
      $display("FAIL pops %0d %0d sends %0d %0d", pops[0], pops[3], sends[0], sends[3]);
      errors++;
    end
    if (releases != 6 * STEPS) begin
      $display("FAIL %0d key releases", releases);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_pbs_sequencer");
    end else begin
      $display("FAIL tb_pbs_sequencer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(20000000 * (3 - LANES));
    $display("FAIL tb_pbs_sequencer: watchdog");
    $finish;
  end

endmodule
