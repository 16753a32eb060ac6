module tb_pbs_mac #(
  parameter int LANES = 2
);

  // one lane doubles every frame; lane 0 elements come first, then lane 1
  localparam int FRAME = LANES == 1 ? 512 : 256;
  localparam int INDEX_BITS = LANES == 1 ? 9 : 8;
  localparam int DATA_BITS = 64 * LANES;
  localparam int LATENCY = LANES == 1 ? 538 : 282;
  localparam int SLOT = 6 * FRAME;
  localparam int FIRST_SLOT = 1024;
  localparam int SLOTS = 5;

  logic clk;
  logic rst;
  logic test_en = 1'b0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic         pre_valid;
  logic         pre_first;
  logic         pre_dir;
  logic [3:0]   pre_tag;
  logic [INDEX_BITS-1:0] pre_index;
  logic         out_valid;
  logic         out_first;
  logic         out_dir;
  logic [3:0]   out_tag;
  logic [INDEX_BITS-1:0] out_index;
  logic [DATA_BITS-1:0] out_data;
  logic         key_rd_en;
  logic         key_rd_half;
  logic [1:0]   key_rd_row;
  logic [7:0]   key_rd_addr;
  logic [127:0] key_rd_data;
  logic         inv_start;
  logic         inv_set;
  logic [1:0]   inv_q;
  logic         inv_valid;
  logic         inv_first;
  logic [3:0]   inv_tag;
  logic [DATA_BITS-1:0] inv_data;

  pbs_mac #(.LANES(LANES)) u_dut (.*);

  logic [127:0] keys [2048];
  logic [127:0] forward [3 * 1024];
  logic [127:0] expected [3 * 512];
  string        directory;
  int           errors = 0;
  int           checked = 0;
  int           cycle = 0;

  // slot plan: forward data set (-1 none), accumulator set and key half, and the inverse read
  // in the slot (-1 none) with the forward data set it must return
  int forward_data [SLOTS] = '{0, 1, -1, 2, -1};
  int forward_set [SLOTS] = '{0, 1, 0, 0, 1};
  int inverse_set [SLOTS] = '{-1, 0, 1, 1, 0};
  int inverse_data [SLOTS] = '{-1, 0, 1, 1, 2};

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // what the transform delivers in a grid cycle: forward rows of the slot from LATENCY on,
  // then its two inverse frames
  typedef struct packed {
    logic         valid;
    logic         first;
    logic         dir;
    logic [3:0]   tag;
    logic [INDEX_BITS-1:0] index;
    logic [DATA_BITS-1:0] data;
  } output_t;

  function automatic output_t transform_output(int at);
    output_t value;
    int      since;
    int      slot;
    int      frame;
    int      element;
    value = '0;
    since = at - FIRST_SLOT - LATENCY;
    if (since >= 0) begin
      slot = since / SLOT;
      frame = (since % SLOT) / FRAME;
      element = since % FRAME;
      if (slot < SLOTS && frame < 4 && forward_data[slot] >= 0) begin
        logic [127:0] word;
        word = forward[forward_data[slot] * 1024 + frame * 256 + element % 256];
        value.valid = 1'b1;
        value.dir = 1'b0;
        value.tag = {1'(forward_set[slot]), 1'(forward_set[slot]), 2'(frame)};
        value.data = (LANES == 1) ? DATA_BITS'(word >> (64 * (element / 256))) : DATA_BITS'(word);
      end else if (slot < SLOTS && frame >= 4 && frame < 6) begin
        value.valid = 1'b1;
        value.dir = 1'b1;
        value.tag = {1'b0, 2'(slot), 1'(frame - 4)};
        value.data = {(2 * LANES){32'(at) * 32'h9e3779b9}};
      end
      value.first = value.valid && element == 0;
      value.index = value.valid ? INDEX_BITS'(element) : '0;
    end
    return value;
  endfunction

  // stimulus for the cycle that the next clock starts
  always_ff @(posedge clk) begin
    output_t now;
    output_t ahead;
    int      next;
    int      slot;
    next = rst ? 0 : cycle + 1;
    now = transform_output(next);
    ahead = transform_output(next + 4);
    {pre_valid, pre_first, pre_dir, pre_tag, pre_index} <= {ahead.valid, ahead.first, ahead.dir, ahead.tag,
                                                            ahead.index};
    {out_valid, out_first, out_dir, out_tag, out_index, out_data} <= now;
    slot = (next - FIRST_SLOT) / SLOT;
    inv_start <= next >= FIRST_SLOT && (next - FIRST_SLOT) % SLOT == 4 * FRAME - 4 && slot < SLOTS
                 && inverse_set[slot] >= 0;
    inv_set <= (slot < SLOTS && slot >= 0 && inverse_set[slot] >= 0) ? 1'(inverse_set[slot]) : 1'b0;
    inv_q <= 2'(slot);
  end

  // key buffer: data two cycles after the read
  logic [127:0] key_word [2];

  always_ff @(posedge clk) begin
    key_word[0] <= key_rd_en ? keys[{key_rd_half, key_rd_row, key_rd_addr}] : 128'hx;
    key_word[1] <= key_word[0];
  end

  assign key_rd_data = key_word[1];

  // inverse input checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      int   since;
      int   slot;
      int   step;
      logic expect_valid;
      logic [DATA_BITS-1:0] expect_data;
      since = cycle - FIRST_SLOT;
      slot = (since >= 0) ? since / SLOT : -1;
      step = (since >= 0) ? since % SLOT - 4 * FRAME : -1;
      expect_valid = slot >= 0 && slot < SLOTS && inverse_set[slot] >= 0 && step >= 0 && step < 2 * FRAME;
      if (inv_valid !== expect_valid) begin
        errors++;
        if (errors < 10) $display("FAIL inv_valid %b at cycle %0d", inv_valid, cycle);
      end else if (expect_valid) begin
        // the vectors hold frequencies i and i + 256 side by side; one lane takes them in turn
        if (LANES == 1) begin
          expect_data = DATA_BITS'(expected[inverse_data[slot] * 512 + (step / 512) * 256 + step % 256]
                                   >> (64 * ((step / 256) % 2)));
        end else begin
          expect_data = DATA_BITS'(expected[inverse_data[slot] * 512 + step]);
        end
        checked++;
        if (inv_first !== (step % FRAME == 0) || inv_tag !== {1'b0, 2'(slot), 1'(step / FRAME)}) begin
          errors++;
          if (errors < 10) $display("FAIL slot %0d step %0d: first %b tag %h", slot, step, inv_first, inv_tag);
        end
        if (inv_data !== expect_data) begin
          errors++;
          if (errors < 10) $display("FAIL slot %0d step %0d: data %h, expected %h", slot, step, inv_data,
                                    expect_data);
        end
      end
      if (key_rd_en && key_rd_half !== 1'(forward_set[slot < 0 ? 0 : (slot >= SLOTS ? SLOTS - 1 : slot)])
          && since % SLOT > 100) begin
        errors++;
        if (errors < 10) $display("FAIL key read of half %b at cycle %0d", key_rd_half, cycle);
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit_fft/mac";
    end
    $readmemh({directory, "/key.hex"}, keys);
    $readmemh({directory, "/forward.hex"}, forward);
    $readmemh({directory, "/inverse.hex"}, expected);

    rst = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    wait (cycle == FIRST_SLOT + SLOTS * SLOT + 600);

    if (errors == 0 && checked == 4 * 2 * FRAME) begin
      $display("PASS %0d inverse cycles checked after four-row accumulation", checked);
    end else begin
      $display("FAIL %0d errors, %0d inverse cycles checked", errors, checked);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(10 * (FIRST_SLOT + SLOTS * SLOT + 5000));
    $display("FAIL watchdog");
    $finish;
  end

endmodule
