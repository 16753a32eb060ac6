module tb_pbs_out_port;

  logic               clk;
  logic               rst;
  logic [3:0][2:0]    owner;

  logic               send;
  logic [1:0]         send_q;
  logic               sent;
  logic [1:0]         sent_q;
  logic               out_valid;
  logic               out_ready;
  logic [127:0]       out_data;
  logic               out_first;

  logic [1:0]         east_q;
  logic [1:0]         east_en;
  logic [1:0][7:0]    east_addr;
  logic [1:0][127:0]  east_rdata;
  logic [1:0]         west_q;
  logic [1:0]         west_en;
  logic [1:0][7:0]    west_addr;
  logic [1:0][127:0]  west_wdata;

  logic [127:0]       words [0:2047];
  int                 errors = 0;
  longint             cycle = 0;

  // receiver state
  int                 ready_mode;
  int                 received;
  int                 expected_q;
  int                 sent_count;
  longint             last_transfer;
  longint             first_send;
  logic               held_valid;
  logic [127:0]       held_data;
  logic               held_first;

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
    .east_q           (east_q),
    .east_en          (east_en),
    .east_addr        (east_addr),
    .east_rdata       (east_rdata)
  );

  pbs_out_port u_dut (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .send       (send),
    .send_q     (send_q),
    .sent       (sent),
    .sent_q     (sent_q),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_first  (out_first),
    .bank_q     (east_q),
    .bank_en    (east_en),
    .bank_addr  (east_addr),
    .bank_rdata (east_rdata)
  );

  // receiver: ready pattern set at the falling edge, transfers checked at the rising edge
  always @(negedge clk) begin
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = ($urandom_range(0, 1) == 1);
      2: out_ready = ($urandom_range(0, 15) == 0);
      3: out_ready = (cycle % 40) >= 30;
      default: out_ready = 1'b0;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      held_valid = 1'b0;
    end else begin
      if (held_valid && (!out_valid || out_data != held_data || out_first != held_first)) begin
        $display("FAIL east word changed before it moved");
        errors++;
      end
      if (out_valid && out_ready) begin
        logic [127:0] expected;
        expected = words[512 * expected_q + received];
        if (out_data != expected || out_first != (received == 0)) begin
          if (errors < 20) begin
            $display("FAIL pair %0d word %0d: %h first %0b, expected %h", expected_q, received,
                     out_data, out_first, expected);
          end
          errors++;
        end
        received++;
        last_transfer = cycle;
        held_valid = 1'b0;
      end else begin
        held_valid = out_valid;
        held_data = out_data;
        held_first = out_first;
      end
      if (sent) begin
        sent_count++;
        if (received != 512 || cycle != last_transfer + 1 || sent_q != 2'(expected_q)) begin
          $display("FAIL sent for pair %0d after %0d words", sent_q, received);
          errors++;
        end
      end
    end
  end

  task automatic load_store();
    owner = {4{3'd3}};
    for (int word = 0; word < 2048; word++) begin
      logic [8:0] index;
      logic       side;
      index = 9'(word % 512);
      side = index[0] ^ index[7];
      words[word] = {$urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
      west_q = 2'(word / 512);
      west_en = side ? 2'b10 : 2'b01;
      west_addr[side] = {index[8], index[7:1]};
      west_wdata[side] = words[word];
    end
    @(negedge clk);
    west_en = 2'b00;
    owner = '0;
  endtask

  task automatic send_pair(int q, int mode);
    int start_count;
    start_count = sent_count;
    ready_mode = mode;
    owner[q] = 3'd4;
    expected_q = q;
    received = 0;
    first_send = cycle;
    send = 1'b1;
    send_q = 2'(q);
    @(negedge clk);
    send = 1'b0;
    send_q = 2'(~q);
    while (sent_count == start_count) begin
      @(negedge clk);
      if (cycle - first_send > 20000) begin
        $display("FAIL pair %0d stuck at word %0d", q, received);
        errors++;
        break;
      end
    end
    owner[q] = 3'd0;
  endtask

  initial begin
    rst = 1'b1;
    owner = '0;
    send = 1'b0;
    send_q = '0;
    west_en = '0;
    west_q = '0;
    west_addr = '0;
    west_wdata = '0;
    ready_mode = 0;
    sent_count = 0;
    received = 0;
    expected_q = 0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    load_store();

    // full rate
    @(negedge clk);
    send_pair(2, 0);
    $display("full rate: 512 words in %0d cycles from send", last_transfer - first_send);
    if (last_transfer - first_send > 512 + 5) begin
      $display("FAIL east port below one word a cycle");
      errors++;
    end

    // each pair under each ready pattern
    for (int mode = 0; mode < 4; mode++) begin
      for (int q = 0; q < 4; q++) begin
        send_pair(q, mode);
      end
    end
    $display("ready patterns done: %0d sends, %0d errors", sent_count, errors);

    // reset in the middle of a send, then a send in the first cycle after it
    ready_mode = 1;
    owner[1] = 3'd4;
    expected_q = 1;
    received = 0;
    send = 1'b1;
    send_q = 2'd1;
    @(negedge clk);
    send = 1'b0;
    repeat (200) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    if (out_valid || east_en != 2'b00) begin
      $display("FAIL east port active during reset");
      errors++;
    end
    repeat (7) @(negedge clk);
    owner[1] = 3'd0;
    rst = 1'b0;
    send_pair(3, 1);
    if (sent_count != 18) begin
      $display("FAIL %0d sends completed", sent_count);
      errors++;
    end
    $display("reset done");

    repeat (10) @(negedge clk);
    if (errors == 0) begin
      $display("PASS tb_pbs_out_port");
    end else begin
      $display("FAIL tb_pbs_out_port: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (300000) @(posedge clk);
    $display("FAIL tb_pbs_out_port: watchdog");
    $finish;
  end

endmodule
