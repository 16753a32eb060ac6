module inverse_spacing_top (
  input logic        clk,
  input logic        rst,
  input logic        cfg_enable,
  input logic [9:0]  cfg_steps,
  input logic        batch_start,
  input logic [1:0]  batch_count,
  input logic [9:0]  batch_steps,
  input logic        loaded,
  input logic [1:0]  loaded_q,
  input logic [3:0]  mask_avail,
  input logic [3:0][10:0] mask_value,
  input logic        fft_out_valid,
  input logic        fft_out_dir,
  input logic [3:0]  fft_out_tag,
  input logic [7:0]  fft_out_index,
  input logic [1:0]  half_full,
  input logic        wb_done,
  input logic [1:0]  wb_done_q,
  input logic        sent,
  input logic [1:0]  sent_q,
  input logic        perf_clear
);
  logic inv_start;

  pbs_sequencer #(.LANES(2)) u_sequencer (
    .clk, .rst, .cfg_enable, .cfg_steps, .key_steps (), .batch_start, .batch_count, .batch_steps,
    .batch_open (), .slot_free (), .loaded, .loaded_q, .mask_avail, .mask_value, .mask_pop (),
    .owner_q (), .dec_start (), .dec_start_q (), .dec_start_rot (), .dec_start_set (),
    .dec_start_half (), .inv_start, .inv_set (), .inv_q (), .fft_out_valid, .fft_out_dir,
    .fft_out_tag, .fft_out_index, .half_full, .half_release (), .release_half (), .wb_done,
    .wb_done_q, .send (), .send_q (), .sent, .sent_q, .perf_clear, .status (), .rotation (),
    .product_cycles (), .step_latency_max ()
  );

  // the sequencer starts in reset; later resets are free
  logic start = 1'b1;

  always_ff @(posedge clk) start <= 1'b0;

  always_comb begin
    if (start) begin
      assume (rst);
    end
  end

  // cycles since the last inv_start, counted as the MAC's proof counts them
  logic [9:0] since_start;

  always_ff @(posedge clk) begin
    if (rst || (since_start == 10'd1023 && !inv_start)) begin
      since_start <= 10'd1023;
    end else if (inv_start) begin
      since_start <= 10'd1;
    end else begin
      since_start <= since_start + 10'd1;
    end
  end

  // An inverse starts on grid cycle 252 of a slot's fourth frame (frame 3), so the next one waits
  // for that point of a later slot. The frames of a slot follow each other on the grid.
  always_comb begin
    if (!start) begin
      if (!rst && inv_start) begin
        assert (since_start >= 10'd516);
      end
      assert (since_start != 10'd0);
      assert (u_sequencer.slot_frame <= 3'd5);
      if (u_sequencer.decide) begin
        assert (u_sequencer.grid == 8'd239);
      end
      if (u_sequencer.next_pending) begin
        assert (!u_sequencer.slot_active || u_sequencer.slot_frame == 3'd5);
      end
      if (u_sequencer.inverse_due) begin
        assert (u_sequencer.slot_active && u_sequencer.slot_frame == 3'd3);
        assert (u_sequencer.grid == 8'd251);
      end
      if (inv_start) begin
        assert (u_sequencer.slot_active && u_sequencer.slot_frame == 3'd3);
        assert (u_sequencer.grid == 8'd252);
      end
      if (since_start <= 10'd515) begin
        assert (u_sequencer.slot_active && u_sequencer.slot_frame >= 3'd3);
        assert (since_start
                == 10'(u_sequencer.slot_frame - 3'd3) * 10'd256 + 10'(u_sequencer.grid) - 10'd252);
      end
    end
  end
endmodule
