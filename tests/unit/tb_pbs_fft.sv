module tb_pbs_fft #(
  parameter int LANES = 2
);

  localparam int FRAME = LANES == 1 ? 512 : 256;
  localparam int INDEX_BITS = LANES == 1 ? 9 : 8;
  localparam int DATA_BITS = 64 * LANES;
  localparam int LATENCY = LANES == 1 ? 538 : 282;
  localparam int MAX_FRAMES = 64;
  localparam int FIRST_FRAME = 3;

  logic clk;
  logic rst;
  logic test_en = 1'b0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic         fwd_valid;
  logic         fwd_first;
  logic [3:0]   fwd_tag;
  logic [31:0]  fwd_digits;
  logic         inv_valid;
  logic         inv_first;
  logic [3:0]   inv_tag;
  logic [DATA_BITS-1:0] inv_data;
  logic         tbl_we;
  logic         tbl_sel;
  logic [7:0]   tbl_index;
  logic [63:0]  tbl_wdata;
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

  pbs_fft #(.LANES(LANES)) u_dut (.*);

  logic [63:0]  tables [512];
  logic [7:0]   kinds [MAX_FRAMES];
  logic [127:0] inputs [MAX_FRAMES * FRAME];
  logic [127:0] expected [MAX_FRAMES * FRAME];
  logic [15:0]  count [1];
  string        directory;
  int           frames;
  int           errors = 0;
  int           checked = 0;
  int           cycle = 0;

  // cycle counts the frame grid: grid cycle 0 is the first cycle after the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // side-band history, to check that pre_* leads out_* by exactly four cycles
  logic [INDEX_BITS+6:0] pre_history [5];

  always_ff @(posedge clk) begin
    pre_history[0] <= {pre_valid, pre_first, pre_dir, pre_tag, pre_index};
    for (int k = 1; k < 5; k++) begin
      pre_history[k] <= pre_history[k-1];
    end
  end

  // output checks
  always_ff @(posedge clk) begin
    if (!rst && cycle > 8) begin
      int     since;
      int     slot;
      int     element;
      logic   expect_valid;
      logic   expect_dir;
      logic [3:0] expect_tag;
      logic [DATA_BITS-1:0] mask;
      since = cycle - (FIRST_FRAME * FRAME + LATENCY);
      slot = (since >= 0) ? since / FRAME : -1;
      element = (since >= 0) ? since % FRAME : 0;
      expect_valid = (slot >= 0 && slot < frames) ? kinds[slot][5] : 1'b0;
      expect_dir = expect_valid ? kinds[slot][4] : 1'b0;
      expect_tag = expect_valid ? kinds[slot][3:0] : 4'h0;
      if ((pre_history[3][INDEX_BITS+6] || out_valid)
          && pre_history[3] != {out_valid, out_first, out_dir, out_tag, out_index}) begin
        errors++;
        if (errors < 10) $display("FAIL side-band at cycle %0d: pre %h, out %h", cycle, pre_history[3],
                                  {out_valid, out_first, out_dir, out_tag, out_index});
      end
      if (out_valid !== expect_valid) begin
        errors++;
        if (errors < 10) $display("FAIL out_valid %b at cycle %0d, expected %b", out_valid, cycle, expect_valid);
      end else if (expect_valid) begin
        mask = expect_dir ? {(2 * LANES){32'h00000fff}} : '1;
        checked++;
        if (out_first !== (element == 0) || out_dir !== expect_dir || out_tag !== expect_tag
            || out_index !== INDEX_BITS'(element)) begin
          errors++;
          if (errors < 10) $display("FAIL frame %0d element %0d: first %b dir %b tag %h index %0d", slot, element,
                                    out_first, out_dir, out_tag, out_index);
        end
        if ((out_data & mask) !== DATA_BITS'(expected[slot * FRAME + element])) begin
          errors++;
          if (errors < 10) $display("FAIL frame %0d element %0d: data %h, expected %h", slot, element,
                                    out_data, expected[slot * FRAME + element]);
        end
      end
    end
  end

  // Stimulus, from the grid cycle that the next clock starts: tables in grid cycles 1 to 512,
  // then the frame slots from grid frame FIRST_FRAME on.
  always_ff @(posedge clk) begin
    int     next;
    logic [31:0] table_entry;
    int     slot;
    int     m;
    logic   forward;
    logic   inverse;
    next = rst ? 0 : cycle + 1;
    table_entry = next - 1;
    slot = next / FRAME - FIRST_FRAME;
    m = next % FRAME;
    forward = 1'b0;
    inverse = 1'b0;
    if (slot >= 0 && slot < frames) begin
      forward = kinds[slot][5] & ~kinds[slot][4];
      inverse = kinds[slot][5] & kinds[slot][4];
    end
    tbl_we <= next >= 1 && next <= 512;
    tbl_sel <= table_entry[8];
    tbl_index <= table_entry[7:0];
    tbl_wdata <= tables[table_entry[8:0]];
    fwd_valid <= forward;
    fwd_first <= forward && m == 0;
    fwd_tag <= forward ? kinds[slot][3:0] : 4'h0;
    fwd_digits <= forward ? inputs[slot * FRAME + m][31:0] : 32'h0;
    inv_valid <= inverse;
    inv_first <= inverse && m == 0;
    inv_tag <= inverse ? kinds[slot][3:0] : 4'h0;
    inv_data <= inverse ? DATA_BITS'(inputs[slot * FRAME + m]) : '0;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit_fft/vectors";
    end
    $readmemh({directory, "/tables.hex"}, tables);
    $readmemh({directory, "/count.hex"}, count);
    frames = int'(count[0]);
    $readmemh({directory, "/kinds.hex"}, kinds, 0, frames - 1);
    $readmemh({directory, "/in.hex"}, inputs, 0, frames * FRAME - 1);
    $readmemh({directory, "/out.hex"}, expected, 0, frames * FRAME - 1);

    rst = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    wait (cycle == (FIRST_FRAME + frames) * FRAME + LATENCY + 300);

    if (errors == 0 && checked > 0) begin
      $display("PASS %0d frames, %0d elements checked, latency %0d", frames, checked, LATENCY);
    end else begin
      $display("FAIL %0d errors, %0d elements checked", errors, checked);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(10 * (64 * FRAME + 20000));
    $display("FAIL watchdog");
    $finish;
  end

endmodule
