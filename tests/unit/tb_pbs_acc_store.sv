module tb_pbs_acc_store;

  localparam int CYCLES = 100000;
  localparam int LATENCY = 3;
  localparam int CLIENTS = 4;

  logic               clk;
  logic               rst;
  logic [3:0][2:0]    owner;

  // clients in owner code order: decomposer, write-back, west, east
  logic [CLIENTS-1:0][1:0]        client_q;
  logic [CLIENTS-1:0][1:0]        client_en;
  logic [CLIENTS-1:0][1:0]        client_we;
  logic [CLIENTS-1:0][1:0][7:0]   client_addr;
  logic [CLIENTS-1:0][1:0][127:0] client_wdata;
  logic [CLIENTS-1:0][1:0][127:0] client_rdata;

  logic [127:0]       shadow [8][256];
  logic               pending [CLIENTS][2][LATENCY];
  logic [127:0]       pending_data [CLIENTS][2][LATENCY];

  int                 errors = 0;
  int                 reads = 0;
  int                 writes = 0;
  logic               traffic;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  pbs_acc_store u_dut (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .owner            (owner),
    .decomposer_q     (client_q[0]),
    .decomposer_en    (client_en[0]),
    .decomposer_addr  (client_addr[0]),
    .decomposer_rdata (client_rdata[0]),
    .writeback_q      (client_q[1]),
    .writeback_en     (client_en[1]),
    .writeback_we     (client_we[1]),
    .writeback_addr   (client_addr[1]),
    .writeback_wdata  (client_wdata[1]),
    .writeback_rdata  (client_rdata[1]),
    .west_q           (client_q[2]),
    .west_en          (client_en[2]),
    .west_addr        (client_addr[2]),
    .west_wdata       (client_wdata[2]),
    .east_q           (client_q[3]),
    .east_en          (client_en[3]),
    .east_addr        (client_addr[3]),
    .east_rdata       (client_rdata[3])
  );

  assign client_rdata[2] = '0;

  // every cycle: check returns, maybe move a pair, then each client requests on a pair it owns
  always @(negedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      for (int side = 0; side < 2; side++) begin
        if (pending[c][side][LATENCY - 1]) begin
          reads++;
          if (client_rdata[c][side] != pending_data[c][side][LATENCY - 1]) begin
            if (errors < 20) begin
              $display("FAIL client %0d side %0d: %h, expected %h", c + 1, side,
                       client_rdata[c][side], pending_data[c][side][LATENCY - 1]);
            end
            errors++;
          end
        end
        for (int stage = LATENCY - 1; stage > 0; stage--) begin
          pending[c][side][stage] = pending[c][side][stage - 1];
          pending_data[c][side][stage] = pending_data[c][side][stage - 1];
        end
        pending[c][side][0] = 1'b0;
      end
    end

    if (traffic && $urandom_range(0, 19) == 0) begin
      owner[$urandom_range(0, 3)] = 3'($urandom_range(0, 4));
    end

    if (traffic) begin
      client_en = '0;
      client_we = '0;
    end
    for (int c = 0; c < CLIENTS && traffic; c++) begin
      int owned [$];
      owned.delete();
      for (int q = 0; q < 4; q++) begin
        if (owner[q] == 3'(c + 1)) begin
          owned.push_back(q);
        end
      end
      client_q[c] = 2'($urandom);
      client_addr[c] = {$urandom, $urandom};
      if (owned.size() != 0) begin
        client_q[c] = 2'(owned[$urandom_range(0, owned.size() - 1)]);
        for (int side = 0; side < 2; side++) begin
          int bank;
          bank = 2 * client_q[c] + side;
          if ($urandom_range(0, 9) < 7) begin
            client_en[c][side] = 1'b1;
            client_we[c][side] = c == 2 || (c == 1 && $urandom_range(0, 1) == 1);
            client_wdata[c][side] = {$urandom, $urandom, $urandom, $urandom};
            if (client_we[c][side]) begin
              shadow[bank][client_addr[c][side]] = client_wdata[c][side];
              writes++;
            end else begin
              pending[c][side][0] = 1'b1;
              pending_data[c][side][0] = shadow[bank][client_addr[c][side]];
            end
          end
        end
      end
    end
  end

  initial begin
    rst = 1'b1;
    traffic = 1'b0;
    owner = '0;
    client_en = '0;
    client_we = '0;
    client_q = '0;
    client_addr = '0;
    client_wdata = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      for (int side = 0; side < 2; side++) begin
        for (int stage = 0; stage < LATENCY; stage++) begin
          pending[c][side][stage] = 1'b0;
        end
      end
    end
    repeat (8) @(negedge clk);
    rst = 1'b0;

    // fill every bank through the west client
    owner = {4{3'd3}};
    for (int address = 0; address < 256; address++) begin
      for (int q = 0; q < 4; q++) begin
        @(negedge clk);
        client_q[2] = 2'(q);
        client_en[2] = 2'b11;
        client_addr[2] = {8'(address), 8'(address)};
        client_wdata[2] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        shadow[2 * q][address] = client_wdata[2][0];
        shadow[2 * q + 1][address] = client_wdata[2][1];
      end
    end

    // random owners and traffic; modes change half a cycle away from the falling edge
    @(posedge clk);
    #1;
    client_en = '0;
    traffic = 1'b1;
    repeat (CYCLES / 2) @(posedge clk);
    #1;

    // reset in mid-traffic; requests start again in the first cycle after it
    traffic = 1'b0;
    client_en = '0;
    rst = 1'b1;
    repeat (8) @(posedge clk);
    #1;
    rst = 1'b0;
    traffic = 1'b1;
    repeat (CYCLES / 2) @(posedge clk);
    #1;
    traffic = 1'b0;
    client_en = '0;
    repeat (LATENCY + 2) @(negedge clk);

    $display("%0d reads and %0d writes checked", reads, writes);
    if (errors == 0 && reads > CYCLES) begin
      $display("PASS tb_pbs_acc_store");
    end else begin
      $display("FAIL tb_pbs_acc_store: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (CYCLES + 10000) @(posedge clk);
    $display("FAIL tb_pbs_acc_store: watchdog");
    $finish;
  end

endmodule
