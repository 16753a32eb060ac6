diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,7 +32,10 @@ Models
      - holds credits and sends BK_0 to BK_{S-1} cyclically against them, with optional delays and
        pauses; it forgets its credits while ``key_receiver_up`` is 0 and during its own reset, and
        keeps its stream position across every reset. BK_i past the eight GGSWs of ``key.hex``
-       takes the words of BK_{i mod 8}
+       takes the words of BK_{i mod 8}. For the key error counters it can also send a number of
+       words at one a cycle whatever its credits (``send_uncredited``), and word 0 of a chosen
+       GGSW against each of a number of credits, after which the stream goes on from word 1 of
+       that GGSW (``send_restarts``)
 
 The bench drives its inputs on falling edges and samples the ports on rising edges. The models
 decide on a rising edge and apply the decision on the next falling edge, so that a register
@@ -162,6 +165,10 @@ Runs
      - none
      - register map, reset values, refused accesses, ``STEPS`` range, ``TABLE_IM`` refused while
        ``ENABLE`` or ``BUSY``, core registers refused during a core reset, and ``ID``
+   * - ``+test=key_errors``
+     - ``single``
+     - ``KEY_ERRORS``, ``PERF_CLEAR`` [1] and ``STATUS.KEY_ERROR`` from release 1.1 on (see *Key
+       error counters*)
 
 The long run sends only ciphertext 0 of its case, as a batch of one, and expects the first 512
 words of ``out.hex``. The results of a batch do not depend on each other, and the simulation time
@@ -170,6 +177,54 @@ of a run follows the number of external products far more than the number of cyc
 ``+seed=N`` changes the random gaps, delays and fill values, and ``+cases=DIR`` reads the vectors
 from another folder.
 
+Key error counters
+==================
+
+The key_errors run starts with one batch of the single case, after which ``KEY_ERRORS`` must
+read 0 and ``PRODUCT_CYCLES`` and ``STEP_LATENCY_MAX`` hold figures. Uncredited words are sent
+only while both key halves hold a complete GGSW and the network holds no credit, since the core
+then grants none, so every such word counts in [15:0]. Half events are made after a core reset,
+with the network started at BK_0 word 0. The run checks, in this order:
+
+- single uncredited words, a burst of 200, words with ``key_first``, and words while
+  ``key_sender_up`` is 0 (not counted), with a fall of ``key_sender_up`` that finds no half
+  partly written (not counted);
+- ``PERF_CLEAR`` with [1] alone, with 0, with [1:0] and with [0] alone, against ``KEY_ERRORS``,
+  ``PRODUCT_CYCLES`` and ``STEP_LATENCY_MAX``;
+- writes to 0x038, which must end with ``apb_pslverr`` and change nothing, and ``ID``;
+- reads during a stream of 3,000 uncredited words, which must rise monotonically and end at the
+  total, and ``STATUS`` reads at the start of a stream;
+- eight ``PERF_CLEAR`` [1] writes inside streams of 500 words at different phases;
+- an APB reset of minimum length inside a stream, with ``KEY_ERRORS`` read in the first cycle
+  after it, then ``PERF_CLEAR`` [1] writes cut by an APB reset at nine points, after each of
+  which the count must read its old value or 0;
+- two core resets of minimum length inside a stream, whose last word reaches the core at the
+  last edge of the reset (count 0) or in the first cycle after it (count 1), with reads from the
+  first APB cycle after the reset ends, then reads and writes during a long core reset;
+- a fall of ``key_sender_up`` inside BK_0, and a ``key_first`` inside BK_0 with index 0 and
+  with index 1, each counting one abandoned half;
+- ten restarts of BK_0 after a reset (9 abandoned halves, since the first finds no half partly
+  written), then 65,544 restarts and 65,544 uncredited words, after which ``KEY_ERRORS`` must
+  read 0xFFFFFFFF, and a clear from saturation.
+
+The ports do not show the cycle in which the core takes a read or a clear. The bench bounds it
+by the core cycle of the setup phase and that of the completion, and allows
+``KEY_COUNT_LATENCY`` (4 cycles) from the port to the counter. A read in a stream must lie
+between the words sampled before the setup phase, less that latency, and those sampled up to its
+completion. After a clear in a stream the count must lie between the words sampled after its
+completion and those sampled from its setup phase on, so a clear that is lost shows, but an
+error of one word in the clear's own cycle does not. The same bounds hold ``STATUS.KEY_ERROR``
+to the first word of a stream.
+
+A core register read can start before the APB side has seen the end of a core reset. The reads
+after a core reset start in the first ``apb_pclk`` cycle after the domain leaves reset. Each may
+end with ``apb_pslverr`` or with the expected count, and one that starts more than four
+``apb_pclk`` cycles after that end must not be refused.
+
+The run takes 195,000 core cycles and 2 to 3 s of simulation. It was seen to fail on three changes
+of the RTL: a clear that is lost when an uncredited word comes in its cycle, [31:16] that wraps
+instead of stopping at 0xFFFF, and a ``key_first`` with the needed index that is not counted.
+
 ENABLE timing
 =============
 
diff --git a/tb/pbs_core_tb.sv b/tb/pbs_core_tb.sv
--- a/tb/pbs_core_tb.sv
+++ b/tb/pbs_core_tb.sv
@@ -15,6 +15,7 @@ module pbs_core_tb #(
   localparam logic [11:0] TABLE_RE = 12'h024;
   localparam logic [11:0] TABLE_IM = 12'h028;
   localparam logic [11:0] ID = 12'h030;
+  localparam logic [11:0] KEY_ERRORS = 12'h038;
 
   localparam logic [31:0] ID_VALUE = {28'h7bc_5000, 4'(LANES)};
   localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;
@@ -40,6 +41,8 @@ module pbs_core_tb #(
   localparam int ENABLE_LEAD = 17;
   localparam int GRID_MARGIN = 3;
   localparam real APB_PERIOD_NS = 10.0;
+  localparam int KEY_COUNT_LATENCY = 4;
+  localparam int SATURATION_EVENTS = 65536 + 8;
 
   if (LANES != 1 && LANES != 2) begin : g_lanes_check
     $error("pbs_core_tb: LANES must be 1 or 2");
@@ -322,7 +325,7 @@ module pbs_core_tb #(
   always @(posedge core_clk) begin
     int unsigned mark;
 
-    mark = west.accepted + east.received + keys.sent + apb.completed;
+    mark = west.accepted + east.received + keys.sent + keys.uncredited_sent + apb.completed;
     if (mark != progress_mark) begin
       progress_mark = mark;
       last_progress = cycle;
@@ -1296,6 +1299,394 @@ module pbs_core_tb #(
     apb.expect_read(ID, 32'hffff_ffff, ID_VALUE, "ID at the end");
   endtask
 
+  // key error counters
+
+  realtime apb_setup_at;
+  logic [63:0] apb_setup_cycle;
+  logic [63:0] apb_done_cycle;
+
+  always @(posedge apb_pclk) begin
+    if (apb_psel === 1'b1 && apb_penable === 1'b0) begin
+      apb_setup_at = $realtime;
+      apb_setup_cycle = cycle;
+    end
+    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) apb_done_cycle = cycle;
+  end
+
+  int unsigned key_batches;
+
+  function automatic logic [15:0] saturated(input longint unsigned count);
+    return count > 64'hffff ? 16'hffff : 16'(count);
+  endfunction
+
+  // uncredited words that the core sampled at edges first to last
+  function automatic int unsigned uncredited_between(input logic [63:0] first, input logic [63:0] last);
+    int unsigned count;
+    count = 0;
+    foreach (keys.uncredited_cycle[i])
+      if (keys.uncredited_cycle[i] >= first && keys.uncredited_cycle[i] <= last) count++;
+    return count;
+  endfunction
+
+  task automatic expect_key_errors(input logic [31:0] expected, input string when);
+    logic [31:0] status;
+    apb.expect_read(KEY_ERRORS, 32'hffff_ffff, expected, {"KEY_ERRORS ", when});
+    apb.read(STATUS, status);
+    if (status[10] !== (expected != 0) || status[0] !== 1'b0 || status[7:4] !== 4'h0 ||
+        status[9:8] !== 2'b11 || status[31:16] !== 16'(key_batches))
+      error($sformatf("STATUS 0x%08x %s, expected KEY_ERROR %0d, idle, both key halves full and %0d batches",
+                      status, when, expected != 0, key_batches));
+  endtask
+
+  task automatic send_uncredited(input int unsigned count, input bit first);
+    keys.send_uncredited(count, first);
+    while (keys.uncredited_left > 0) @(negedge core_clk);
+    wait_cycles(KEY_COUNT_LATENCY + 4);
+  endtask
+
+  // every credited word sent and no credit for a while, so that no credit is outstanding
+  task automatic settle_keys(input string when);
+    logic [63:0] start;
+    logic [31:0] status;
+
+    start = cycle;
+    while ((cycle - start < 300 || keys.credits > 0 || cycle - keys.last_sent_cycle < 300 ||
+            cycle - keys.last_credit_cycle < 300) && cycle - start < 20000)
+      @(negedge core_clk);
+    apb.read(STATUS, status);
+    if (status[9:8] !== 2'b11)
+      error($sformatf("key halves 0b%b %s, expected both full", status[9:8], when));
+  endtask
+
+  // A read in a stream of uncredited words returns the count of the cycle in which the core
+  // takes it, which lies between the setup phase and the completion.
+  task automatic read_in_stream(input logic [31:0] base, input string when, output logic [31:0] value);
+    bit slverr;
+    bit dropped;
+    int unsigned low;
+    int unsigned high;
+
+    apb.access(1'b0, KEY_ERRORS, 32'h0, value, slverr, dropped);
+    if (slverr || dropped) begin
+      error($sformatf("KEY_ERRORS read %s: %s", when, dropped ? "dropped" : "pslverr"));
+      return;
+    end
+    low = base[15:0] + uncredited_between(0, apb_setup_cycle - KEY_COUNT_LATENCY - 2);
+    high = base[15:0] + uncredited_between(0, apb_done_cycle + 1);
+    if (value[31:16] !== base[31:16] || value[15:0] < saturated(low) || value[15:0] > saturated(high))
+      error($sformatf("KEY_ERRORS 0x%08x %s, expected [31:16] 0x%04x and [15:0] from %0d to %0d",
+                      value, when, base[31:16], low, high));
+  endtask
+
+  // A core reset of minimum length in a stream of uncredited words, whose last word reaches
+  // the core tail edges after the first high sample of the pin. KEY_ERRORS is read from the
+  // first APB cycle after the reset ends: a read is refused or returns the count, and none is
+  // refused once the APB side must have seen the end.
+  task automatic core_reset_in_stream(input int unsigned tail, input logic [31:0] expected, input string when);
+    realtime released_at;
+    realtime setup_at;
+    logic [31:0] value;
+    bit slverr;
+    bit dropped;
+    bit answered;
+    int tries;
+
+    keys.send_uncredited(1 << 20, 1'b0);
+    wait_cycles(200);
+    keys.position = 0;
+    fork
+      begin
+        core_reset_pin(CORE_RESET_MIN);
+        keys.uncredited_left = tail;
+      end
+      begin
+        @(negedge core_rst_n);
+        released_at = $realtime + (CORE_RESET_MIN + 2.5) * period_ns;
+        do apb.step(1); while ($realtime + APB_PERIOD_NS / 2.0 <= released_at);
+        answered = 1'b0;
+        tries = 0;
+        while (!answered && tries < 12) begin
+          apb.access(1'b0, KEY_ERRORS, 32'h0, value, slverr, dropped);
+          setup_at = apb_setup_at - APB_PERIOD_NS;
+          tries++;
+          if (dropped) error($sformatf("KEY_ERRORS read dropped after a core reset %s", when));
+          else if (!slverr) answered = 1'b1;
+          else if (setup_at > released_at + 4 * APB_PERIOD_NS)
+            error($sformatf("KEY_ERRORS read refused %0.1f ns after a core reset ended %s",
+                            setup_at - released_at, when));
+        end
+        if (!answered) error($sformatf("KEY_ERRORS still refused after a core reset %s", when));
+        else if (value !== expected)
+          error($sformatf("KEY_ERRORS 0x%08x after a core reset %s, expected 0x%08x", value, when, expected));
+        if (tries == 1) $display("key_errors: first read after the core reset %s answered", when);
+      end
+    join
+    key_batches = 0;
+    settle_keys({"after a core reset ", when});
+    expect_key_errors(expected, {"after a core reset ", when});
+  endtask
+
+  // a core reset with the network held down, which then starts again at BK_0
+  task automatic key_core_reset(input string when);
+    keys.up = 1'b0;
+    keys.position = 0;
+    core_reset(CORE_RESET_MIN);
+    expect_core_answers(when);
+    apb.expect_read(KEY_ERRORS, 32'hffff_ffff, 32'h0, {"KEY_ERRORS ", when});
+    key_batches = 0;
+  endtask
+
+  task automatic test_key_errors();
+    logic [31:0] value;
+    logic [31:0] previous;
+    logic [31:0] product;
+    logic [31:0] latency;
+    logic [31:0] status;
+    logic [63:0] setup;
+    logic [63:0] done;
+    logic [63:0] raised;
+    bit slverr;
+    bit dropped;
+    int unsigned count;
+    int unsigned low;
+    int unsigned high;
+    int unsigned reads;
+    int unsigned falls;
+    int unsigned cleared;
+    int unsigned kept;
+
+    keys.strays = 1'b0;
+    bring_up("single", 1'b1);
+    run_stream("key_errors");
+    key_batches = 1;
+    settle_keys("after the batch");
+    expect_key_errors(32'h0, "after a batch that kept the credit protocol");
+    apb.read(PRODUCT_CYCLES, product);
+    apb.read(STEP_LATENCY_MAX, latency);
+    if (product == 0 || latency == 0)
+      error($sformatf("PRODUCT_CYCLES %0d and STEP_LATENCY_MAX %0d after the batch, expected both above 0",
+                      product, latency));
+
+    // uncredited words singly and in bursts, and words while key_sender_up is 0
+    count = 0;
+    for (int k = 0; k < 4; k++) begin
+      send_uncredited(1, 1'b0);
+      count++;
+      expect_key_errors(count, "after a single uncredited word");
+    end
+    send_uncredited(200, 1'b0);
+    count += 200;
+    expect_key_errors(count, "after a burst of uncredited words");
+    send_uncredited(16, 1'b1);
+    count += 16;
+    expect_key_errors(count, "after uncredited words with key_first");
+    keys.up = 1'b0;
+    wait_cycles(8);
+    send_uncredited(50, 1'b0);
+    send_uncredited(10, 1'b1);
+    keys.up = 1'b1;
+    wait_cycles(8);
+    expect_key_errors(count, "after key_sender_up fell with no half partly written and words while it was 0");
+
+    // PERF_CLEAR bits alone and together
+    apb.write(PERF_CLEAR, 32'h2);
+    expect_key_errors(32'h0, "after PERF_CLEAR [1]");
+    apb.expect_read(PRODUCT_CYCLES, 32'hffff_ffff, product, "PRODUCT_CYCLES after PERF_CLEAR [1] alone");
+    apb.expect_read(STEP_LATENCY_MAX, 32'hffff_ffff, latency, "STEP_LATENCY_MAX after PERF_CLEAR [1] alone");
+    send_uncredited(7, 1'b0);
+    apb.write(PERF_CLEAR, 32'h0);
+    expect_key_errors(7, "after a PERF_CLEAR write of 0");
+    apb.expect_read(PRODUCT_CYCLES, 32'hffff_ffff, product, "PRODUCT_CYCLES after a PERF_CLEAR write of 0");
+    apb.write(PERF_CLEAR, 32'h3);
+    expect_key_errors(32'h0, "after PERF_CLEAR [1:0]");
+    apb.expect_read(PRODUCT_CYCLES, 32'hffff_ffff, 32'h0, "PRODUCT_CYCLES after PERF_CLEAR [1:0]");
+    apb.expect_read(STEP_LATENCY_MAX, 32'hffff_ffff, 32'h0, "STEP_LATENCY_MAX after PERF_CLEAR [1:0]");
+    send_uncredited(9, 1'b0);
+    apb.write(PERF_CLEAR, 32'h1);
+    expect_key_errors(9, "after PERF_CLEAR [0] alone");
+
+    // read-only register
+    apb.expect_slverr(1'b1, KEY_ERRORS, 32'h0, "write of 0 to KEY_ERRORS");
+    apb.expect_slverr(1'b1, KEY_ERRORS, 32'hffff_ffff, "write to KEY_ERRORS");
+    expect_key_errors(9, "after refused writes");
+    apb.expect_read(ID, 32'hffff_ffff, ID_VALUE, "ID with KEY_ERRORS");
+
+    // reads in a stream are monotonic and end at the total
+    keys.uncredited_cycle.delete();
+    keys.send_uncredited(3000, 1'b0);
+    previous = 9;
+    reads = 0;
+    while (keys.uncredited_left > 0) begin
+      read_in_stream(32'd9, "in a stream of uncredited words", value);
+      if (value < previous) error($sformatf("KEY_ERRORS fell from %0d to %0d during a stream", previous, value));
+      previous = value;
+      reads++;
+    end
+    wait_cycles(KEY_COUNT_LATENCY + 4);
+    expect_key_errors(9 + 3000, "at the end of a stream");
+    if (reads < 10) error($sformatf("only %0d reads during the stream", reads));
+
+    // STATUS.KEY_ERROR rises within the read that can see the first word
+    apb.write(PERF_CLEAR, 32'h2);
+    keys.uncredited_cycle.delete();
+    fork
+      begin
+        wait_cycles(150);
+        send_uncredited(400, 1'b0);
+      end
+      for (int k = 0; k < 12; k++) begin
+        apb.read(STATUS, status);
+        low = uncredited_between(0, apb_setup_cycle - KEY_COUNT_LATENCY - 2);
+        high = uncredited_between(0, apb_done_cycle + 1);
+        if (low > 0 && status[10] !== 1'b1 || high == 0 && status[10] !== 1'b0)
+          error($sformatf("STATUS.KEY_ERROR %b with %0d to %0d words counted", status[10], low, high));
+      end
+    join
+    expect_key_errors(400, "after a stream read through STATUS");
+
+    // a clear across a stream wins over the word of its own cycle, and the words after it count
+    for (int k = 0; k < 8; k++) begin
+      keys.uncredited_cycle.delete();
+      keys.send_uncredited(500, 1'b0);
+      wait_cycles(120 + 7 * k);
+      apb.write(PERF_CLEAR, 32'h2);
+      setup = apb_setup_cycle;
+      done = apb_done_cycle;
+      while (keys.uncredited_left > 0) @(negedge core_clk);
+      wait_cycles(KEY_COUNT_LATENCY + 4);
+      if (keys.uncredited_cycle[$] <= done + 1 || keys.uncredited_cycle[0] >= setup)
+        error("clear in a stream: the stream does not cover the write");
+      apb.read(KEY_ERRORS, value);
+      low = uncredited_between(done + 2, '1);
+      high = uncredited_between(setup - KEY_COUNT_LATENCY - 1, '1);
+      if (value[31:16] !== 16'h0 || value[15:0] < low || value[15:0] > high)
+        error($sformatf("KEY_ERRORS 0x%08x after a clear in a stream, expected [15:0] from %0d to %0d", value, low, high));
+      if (k == 0) $display("key_errors: %0d words after a clear in a stream, %0d to %0d allowed", value, low, high);
+    end
+
+    // an APB reset alone in a stream keeps the count, and counting goes on
+    apb.read(KEY_ERRORS, previous);
+    keys.uncredited_cycle.delete();
+    keys.send_uncredited(2000, 1'b0);
+    wait_cycles(300);
+    apb.step(1);
+    apb_reset_pin(APB_RESET_MIN);
+    apb.step(2);
+    read_in_stream(previous, "in the first cycle after an APB reset in a stream", value);
+    apb.expect_read(STEPS, 32'h3ff, 32'd630, "STEPS after the APB reset");
+    while (keys.uncredited_left > 0) @(negedge core_clk);
+    wait_cycles(KEY_COUNT_LATENCY + 4);
+    expect_key_errors(previous + 2000, "after an APB reset in a stream");
+    configure(case_steps, 1'b1);
+
+    // a PERF_CLEAR [1] write that an APB reset cuts clears or does not
+    cleared = 0;
+    kept = 0;
+    for (int k = 0; k <= 8; k++) begin
+      apb.read(KEY_ERRORS, previous);
+      if (previous == 0) begin
+        send_uncredited(21, 1'b0);
+        previous = 21;
+      end
+      apb.step(1);
+      fork
+        access_any(1'b1, PERF_CLEAR, 32'h2, slverr, dropped);
+        begin
+          if (k > 0) apb.step(k);
+          apb_reset_pin(APB_RESET_MIN);
+        end
+      join
+      apb.step(2);
+      apb.read(KEY_ERRORS, value);
+      if (value == 0) cleared++;
+      else if (value == previous) kept++;
+      else error($sformatf("KEY_ERRORS 0x%08x after a PERF_CLEAR [1] write cut by an APB reset, expected 0x%08x or 0",
+                           value, previous));
+    end
+    $display("key_errors: PERF_CLEAR cut by an APB reset %0d times cleared and %0d times kept", cleared, kept);
+    configure(case_steps, 1'b1);
+
+    // core reset alone in a stream: words up to the last reset edge are not counted, and a
+    // word in the first cycle after it is
+    core_reset_in_stream(1, 32'h0, "with the last word in the reset");
+    core_reset_in_stream(2, 32'h1, "with the last word in the first cycle after it");
+
+    // KEY_ERRORS and PERF_CLEAR [1] while the core is in reset
+    fork
+      core_reset_pin(400);
+      begin
+        wait_cycles(60);
+        apb.expect_slverr(1'b0, KEY_ERRORS, 32'h0, "KEY_ERRORS during a core reset");
+        apb.expect_slverr(1'b1, KEY_ERRORS, 32'h0, "write to KEY_ERRORS during a core reset");
+        apb.expect_slverr(1'b1, PERF_CLEAR, 32'h2, "PERF_CLEAR [1] during a core reset");
+      end
+    join
+    wait_cycles(3);
+    expect_core_answers("after a long core reset");
+    settle_keys("after a long core reset");
+    expect_key_errors(32'h0, "after a long core reset");
+
+    // key_sender_up falling with a half partly written
+    key_core_reset("before a fall of key_sender_up");
+    keys.up = 1'b1;
+    while (keys.position != 300) @(negedge core_clk);
+    keys.up = 1'b0;
+    wait_cycles(8);
+    keys.up = 1'b1;
+    settle_keys("after key_sender_up fell inside BK_0");
+    expect_key_errors(32'h0001_0000, "after key_sender_up fell inside BK_0");
+
+    // key_first inside BK_0 with the index the core needs, then with another one
+    key_core_reset("before a key_first inside BK_0");
+    keys.up = 1'b1;
+    while (keys.position != 400) @(negedge core_clk);
+    keys.send_restarts(1, 10'd0);
+    settle_keys("after a key_first for BK_0 inside BK_0");
+    expect_key_errors(32'h0001_0000, "after a key_first for BK_0 inside BK_0");
+    key_core_reset("before a key_first for BK_1 inside BK_0");
+    keys.up = 1'b1;
+    while (keys.position != 400) @(negedge core_clk);
+    keys.send_restarts(1, 10'd1);
+    settle_keys("after a key_first for BK_1 inside BK_0");
+    expect_key_errors(32'h0001_0000, "after a key_first for BK_1 inside BK_0");
+
+    // restarts after one word each; the first finds no half partly written
+    key_core_reset("before restarts");
+    keys.send_restarts(10, 10'd0);
+    keys.up = 1'b1;
+    settle_keys("after ten restarts");
+    expect_key_errors(32'h0009_0000, "after ten restarts of BK_0");
+
+    // both fields saturate. The network goes down and up again when the core grants no
+    // more credits for the restarts, and each fall abandons the half of the last restart.
+    key_core_reset("before the saturation");
+    keys.send_restarts(SATURATION_EVENTS, 10'd0);
+    keys.up = 1'b1;
+    falls = 0;
+    raised = cycle;
+    while (keys.restarts_left > 0) begin
+      @(negedge core_clk);
+      if (keys.credits == 0 && cycle - raised > 64 && cycle - keys.last_credit_cycle > 64 &&
+          cycle - keys.last_sent_cycle > 64) begin
+        keys.up = 1'b0;
+        wait_cycles(8);
+        keys.up = 1'b1;
+        raised = cycle;
+        falls++;
+      end
+    end
+    settle_keys("after the restarts");
+    $display("key_errors: %0d restarts in %0d cycles, network down and up %0d times", SATURATION_EVENTS,
+             cycle - raised, falls);
+    expect_key_errors(32'hffff_0000, "after restarts past 0xFFFF");
+    send_uncredited(SATURATION_EVENTS, 1'b0);
+    expect_key_errors(32'hffff_ffff, "after uncredited words past 0xFFFF");
+    apb.write(PERF_CLEAR, 32'h2);
+    send_uncredited(3, 1'b0);
+    expect_key_errors(32'h3, "after a clear from saturation");
+    apb.expect_read(ID, 32'hffff_ffff, ID_VALUE, "ID at the end");
+  endtask
+
   initial begin
     core_rst_n = 1'b0;
     apb_presetn = 1'b0;
@@ -1335,6 +1726,7 @@ module pbs_core_tb #(
       "min_reset": test_min_reset();
       "busy_table": test_busy_table();
       "apb": test_apb();
+      "key_errors": test_key_errors();
       default: error($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff --git a/tb/pbs_tb_key_network.sv b/tb/pbs_tb_key_network.sv
--- a/tb/pbs_tb_key_network.sv
+++ b/tb/pbs_tb_key_network.sv
@@ -40,11 +40,22 @@ module pbs_tb_key_network (
   logic [63:0] last_credit_cycle;
   logic [31:0] state;
 
+  // words outside the credit protocol, for the key error counters
+  int unsigned uncredited_left;
+  bit uncredited_first;
+  int unsigned uncredited_sent;
+  logic [63:0] uncredited_cycle [$];
+  int unsigned restarts_left;
+  logic [9:0] restart_index;
+  int unsigned restarts_sent;
+
   logic         offer_valid;
   logic [127:0] offer_data;
   logic         offer_first;
   logic [9:0]   offer_index;
   logic         offer_sender_up;
+  logic         offer_uncredited;
+  logic         word_uncredited;
 
   initial begin
     steps = 1;
@@ -64,6 +75,14 @@ module pbs_tb_key_network (
     bursts = 0;
     last_credit_cycle = '0;
     state = 32'h2545_f491;
+    uncredited_left = 0;
+    uncredited_first = 1'b0;
+    uncredited_sent = 0;
+    restarts_left = 0;
+    restart_index = '0;
+    restarts_sent = 0;
+    offer_uncredited = 1'b0;
+    word_uncredited = 1'b0;
     offer_valid = 1'b0;
     offer_data = '0;
     offer_first = 1'b0;
@@ -97,6 +116,24 @@ module pbs_tb_key_network (
     last_credit_cycle = '0;
   endtask
 
+  // words that go out one a cycle whatever the credits, with key_first if asked
+  task automatic send_uncredited(input int unsigned count, input bit first);
+    uncredited_first = first;
+    uncredited_left = count;
+  endtask
+
+  // word 0 of BK_index against each of the next credits, after which the stream goes on
+  // from word 1 of that GGSW
+  task automatic send_restarts(input int unsigned count, input logic [9:0] index);
+    restart_index = index;
+    restarts_left = count;
+  endtask
+
+  // the edges at which the core sampled an uncredited word with key_sender_up at 1
+  always @(posedge clk) begin
+    if (key_valid === 1'b1 && key_sender_up === 1'b1 && word_uncredited) uncredited_cycle.push_back(cycle);
+  end
+
   always @(posedge clk) begin
     bit send;
 
@@ -124,7 +161,27 @@ module pbs_tb_key_network (
     send = up && key_sender_up && credits > 0 && pause_left == 0 && random_word() % 1000 >= delay_permille;
 
     offer_sender_up <= up;
-    if (send) begin
+    offer_uncredited <= 1'b0;
+    if (uncredited_left > 0) begin
+      uncredited_left--;
+      uncredited_sent++;
+      offer_uncredited <= 1'b1;
+      offer_valid <= 1'b1;
+      offer_data <= {random_word(), random_word(), random_word(), random_word()};
+      offer_first <= uncredited_first;
+      offer_index <= '0;
+    end else if (restarts_left > 0 && up && key_sender_up && credits > 0) begin
+      restarts_left--;
+      restarts_sent++;
+      credits--;
+      sent++;
+      last_sent_cycle = cycle;
+      offer_valid <= 1'b1;
+      offer_data <= words[(restart_index * GGSW_WORDS) % DEPTH];
+      offer_first <= 1'b1;
+      offer_index <= restart_index;
+      position = (restart_index * GGSW_WORDS + 1) % (steps * GGSW_WORDS);
+    end else if (send) begin
       offer_valid <= 1'b1;
       offer_data <= words[position % DEPTH];
       offer_first <= position % GGSW_WORDS == 0;
@@ -161,6 +218,7 @@ module pbs_tb_key_network (
     key_first <= offer_first;
     key_index <= offer_index;
     key_sender_up <= offer_sender_up;
+    word_uncredited <= offer_uncredited;
   end
 
 endmodule
