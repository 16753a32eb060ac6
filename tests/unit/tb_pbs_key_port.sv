module tb_pbs_key_port;

  localparam int STEPS = 5;

  logic         clk;
  logic         rst;
  logic         key_valid;
  logic [127:0] key_data;
  logic         key_first;
  logic [9:0]   key_index;
  logic         key_credit;
  logic         key_sender_up;
  logic         key_receiver_up;
  logic         key_rd_en;
  logic         key_rd_half;
  logic [1:0]   key_rd_row;
  logic [7:0]   key_rd_addr;
  logic [127:0] key_rd_data;
  logic [1:0]   half_full;
  logic         half_release;
  logic         release_half;

  int errors = 0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  pbs_key_port u_dut (
    .clk             (clk),
    .rst             (rst),
    .test_en         (1'b0),
    .key_valid       (key_valid),
    .key_data        (key_data),
    .key_first       (key_first),
    .key_index       (key_index),
    .key_credit      (key_credit),
    .key_sender_up   (key_sender_up),
    .key_receiver_up (key_receiver_up),
    .cfg_steps       (10'(STEPS)),
    .key_rd_en       (key_rd_en),
    .key_rd_half     (key_rd_half),
    .key_rd_row      (key_rd_row),
    .key_rd_addr     (key_rd_addr),
    .key_rd_data     (key_rd_data),
    .half_full       (half_full),
    .half_release    (half_release),
    .release_half    (release_half)
  );

  function automatic logic [127:0] key_word(int index, int word);
    logic [31:0] mix;
    mix = 32'(index) * 32'h9e37_79b1 ^ 32'(word) * 32'h85eb_ca6b;
    return {32'(index), 32'(word), mix, ~mix};
  endfunction

  // sender: one word per credit, GGSWs in cyclic index order
  logic sender_enable;
  logic rogue_word;
  int   sender_credits;
  int   send_index;
  int   send_word;
  int   restart_index;
  logic receiver_seen;
  logic sender_seen;
  int   credits_granted;

  always @(posedge clk) begin
    receiver_seen <= key_receiver_up;
    sender_seen <= key_sender_up;
    key_valid <= 1'b0;
    if (key_credit) begin
      credits_granted = credits_granted + 1;
      if (!key_sender_up && !sender_seen) begin
        $display("FAIL credit granted while the sender is down");
        errors++;
      end
    end
    if (!sender_enable) begin
      sender_credits = 0;
      send_index = restart_index;
      send_word = 0;
    end else begin
      if (key_credit) begin
        sender_credits = sender_credits + 1;
      end
      if (sender_credits > 2048) begin
        $display("FAIL sender holds %0d credits", sender_credits);
        errors++;
      end
      if (rogue_word || (sender_credits > 0 && ($urandom % 8) != 0)) begin
        key_valid <= 1'b1;
        key_first <= send_word == 0;
        key_index <= 10'(send_word == 0 ? send_index : $urandom);
        key_data <= key_word(send_index, send_word);
        if (sender_credits > 0) begin
          sender_credits = sender_credits - 1;
        end
        send_word = send_word + 1;
        if (send_word == 1024) begin
          send_word = 0;
          send_index = (send_index + 1) % STEPS;
        end
      end
      if (!receiver_seen) begin
        sender_credits = 0;
      end
    end
    key_sender_up <= sender_enable;
  end

  // reader: takes the halves in turn, checks each word, then releases
  int   expect_index;
  logic expect_half;
  int   read_pos;
  logic read_done;
  int   consumed;
  logic pipe_valid [3];
  int   pipe_index [3];
  int   pipe_word [3];
  logic reader_enable;

  always @(posedge clk) begin
    if (pipe_valid[2] && !rst) begin
      if (key_rd_data !== key_word(pipe_index[2], pipe_word[2])) begin
        $display("FAIL read of BK_%0d word %0d: %h", pipe_index[2], pipe_word[2], key_rd_data);
        errors++;
      end
    end
    for (int s = 2; s > 0; s--) begin
      pipe_valid[s] = pipe_valid[s - 1];
      pipe_index[s] = pipe_index[s - 1];
      pipe_word[s] = pipe_word[s - 1];
    end
    pipe_valid[0] = 1'b0;
    key_rd_en <= 1'b0;
    half_release <= 1'b0;
    if (rst) begin
      expect_index = 0;
      expect_half = 1'b0;
      read_pos = 0;
      read_done = 1'b0;
      for (int s = 0; s < 3; s++) begin
        pipe_valid[s] = 1'b0;
      end
    end else if (read_done && reader_enable) begin
      half_release <= 1'b1;
      release_half <= expect_half;
      read_done = 1'b0;
      read_pos = 0;
      expect_half = ~expect_half;
      expect_index = (expect_index + 1) % STEPS;
      consumed++;
    end else if (reader_enable && half_full[expect_half] && ($urandom % 4) != 0) begin
      key_rd_en <= 1'b1;
      key_rd_half <= expect_half;
      key_rd_row <= 2'(read_pos / 256);
      key_rd_addr <= 8'(read_pos % 256);
      pipe_valid[0] = 1'b1;
      pipe_index[0] = expect_index;
      pipe_word[0] = read_pos;
      read_pos++;
      if (read_pos == 1024) begin
        read_done = 1'b1;
      end
    end
  end

  // reset ports
  logic rst_seen;

  always @(posedge clk) begin
    rst_seen <= rst;
    if (rst && rst_seen && (key_credit || key_receiver_up)) begin
      $display("FAIL credit or receiver_up during reset");
      errors++;
    end
  end

  // reset comes from a flop, as from the reset synchronizer
  logic reset_request;

  always @(posedge clk) begin
    rst <= reset_request;
  end

  task automatic wait_consumed(int count);
    int target;
    target = consumed + count;
    while (consumed < target) begin
      @(negedge clk);
    end
  endtask

  initial begin
    reset_request = 1'b1;
    sender_enable = 1'b0;
    rogue_word = 1'b0;
    reader_enable = 1'b1;
    restart_index = 3;
    consumed = 0;
    credits_granted = 0;
    sender_credits = 0;
    key_first = 1'b0;
    key_index = '0;
    key_data = '0;
    key_rd_half = 1'b0;
    key_rd_row = '0;
    key_rd_addr = '0;
    release_half = 1'b0;
    repeat (10) @(negedge clk);
    reset_request <= 1'b0;

    // the sender starts at BK_3, so the core drops until BK_0
    @(negedge clk);
    sender_enable <= 1'b1;
    wait_consumed(6);
    $display("phase 1 done: %0d GGSWs, %0d credits", consumed, credits_granted);

    // sender down in the middle of a GGSW
    while (!(u_dut.written > 10'd300 && u_dut.written < 10'd700)) begin
      @(negedge clk);
    end
    sender_enable <= 1'b0;
    restart_index = 1;
    repeat (20) @(negedge clk);
    sender_enable <= 1'b1;
    wait_consumed(4);
    $display("phase 2 done: %0d GGSWs", consumed);

    // both halves full and no credit held, then an uncredited word
    reader_enable <= 1'b0;
    repeat (4) @(negedge clk);
    while (half_full != 2'b11) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);
    if (sender_credits != 0 || u_dut.outstanding != 0) begin
      $display("FAIL credits left with both halves full: sender %0d, core %0d", sender_credits, u_dut.outstanding);
      errors++;
    end
    rogue_word <= 1'b1;
    @(negedge clk);
    rogue_word <= 1'b0;
    repeat (20) @(negedge clk);
    if (half_full != 2'b11 || u_dut.written != 0) begin
      $display("FAIL an uncredited word changed the buffer");
      errors++;
    end
    reader_enable <= 1'b1;
    wait_consumed(2);
    $display("phase 3 done: %0d GGSWs", consumed);

    // core reset in the middle of a GGSW; the sender keeps its place
    while (!(u_dut.written > 10'd100 && u_dut.written < 10'd900)) begin
      @(negedge clk);
    end
    reset_request <= 1'b1;
    repeat (8) @(negedge clk);
    reset_request <= 1'b0;
    @(negedge rst);
    #1;
    if (key_credit || key_receiver_up) begin
      $display("FAIL credit or receiver_up in the cycle after reset");
      errors++;
    end
    if (half_full != 2'b00) begin
      $display("FAIL halves not empty after reset");
      errors++;
    end
    wait_consumed(6);
    $display("phase 4 done: %0d GGSWs", consumed);

    // sender down while the core waits for BK_0 after a reset
    reset_request <= 1'b1;
    repeat (8) @(negedge clk);
    reset_request <= 1'b0;
    repeat (500) @(negedge clk);
    sender_enable <= 1'b0;
    restart_index = 0;
    repeat (30) @(negedge clk);
    sender_enable <= 1'b1;
    wait_consumed(3);
    $display("phase 5 done: %0d GGSWs", consumed);

    repeat (20) @(negedge clk);
    if (errors == 0) begin
      $display("PASS tb_pbs_key_port");
    end else begin
      $display("FAIL tb_pbs_key_port: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (400000) @(posedge clk);
    $display("FAIL tb_pbs_key_port: watchdog, %0d GGSWs read", consumed);
    $finish;
  end

endmodule
