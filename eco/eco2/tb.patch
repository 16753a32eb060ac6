diff --git a/tb/README.rst b/tb/README.rst
index 68df5a8..5cc7278 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,8 +32,9 @@ Models
      - holds credits and sends BK_0 to BK_{S-1} cyclically against them, with optional delays and
        pauses; it forgets its credits while ``key_receiver_up`` is 0 and during its own reset, and
        keeps its stream position across every reset. BK_i past the eight GGSWs of ``key.hex``
-       takes the words of BK_{i mod 8}. For the key error counters it can also send a number of
-       words at one a cycle whatever its credits (``send_uncredited``), and word 0 of a chosen
+       takes the words of BK_{i mod 8}. A new S takes effect at the next GGSW, which is BK_0 when
+       the network stands at BK_S or beyond. For the key error counters it can also send a number
+       of words at one a cycle whatever its credits (``send_uncredited``), and word 0 of a chosen
        GGSW against each of a number of credits, after which the stream goes on from word 1 of
        that GGSW (``send_restarts``)
 
@@ -95,6 +96,11 @@ The key network sends words without a credit during the zone, half of them a val
 BK_0, and while its own reset is asserted. The west driver keeps offering words through every
 reset, so a transfer is offered in the first cycle of each reset and in the first cycle after it.
 
+The same four ports must also be 0 in every cycle in which the core's synchronized reset
+(``dut.rst``) is 1. This is the one check that reaches inside the core, and reset_ports relies on
+it (see *Skewed core reset*). A build that defines ``BENCH_PORTS_ONLY`` leaves the check and the
+force of reset_ports out, so that the bench builds on a netlist, and reset_ports then fails.
+
 Runs
 ====
 
@@ -153,8 +159,9 @@ Runs
        that the core is loading, each followed by the cleared registers; then the whole case
    * - ``+test=min_reset``
      - ``basic``
-     - resets of minimum length, alone and together, at every cycle of a ``CTRL`` and a
-       ``TABLE_IM`` write and of the handshake that follows, then the whole case
+     - resets of minimum length alone at every cycle of a ``CTRL`` and a ``TABLE_IM`` write and of
+       the handshake that follows, and both together from ``ENABLE`` 1 and another ``STEPS`` in
+       force (see *Both resets*), then the whole case with no further reset
    * - ``+test=busy_table``
      - ``basic``
      - a ``TABLE_IM`` write with accumulator 0 loaded, crossed by a core reset of minimum length
@@ -169,13 +176,21 @@ Runs
      - ``single``
      - ``KEY_ERRORS``, ``PERF_CLEAR`` [1] and ``STATUS.KEY_ERROR`` from release 1.1 on (see *Key
        error counters*)
+   * - ``+test=key_order``
+     - ``single``, ``basic``, ``short``, ``rot``, ``long``
+     - batches whose GGSWs were loaded ahead under another ``STEPS``, word for word (see *Key
+       order*)
+   * - ``+test=reset_ports``
+     - ``basic``
+     - core resets whose logic enters and leaves reset a cycle early, in mid-traffic, then the
+       whole case (see *Skewed core reset*)
 
 The long run sends only ciphertext 0 of its case, as a batch of one, and expects the first 512
 words of ``out.hex``. The results of a batch do not depend on each other, and the simulation time
 of a run follows the number of external products far more than the number of cycles.
 
-``+seed=N`` changes the random gaps, delays and fill values, and ``+cases=DIR`` reads the vectors
-from another folder.
+``+seed=N`` changes the random gaps, delays and fill values, and the ``STEPS`` values and reset
+times of min_reset (see *Both resets*), and ``+cases=DIR`` reads the vectors from another folder.
 
 Key error counters
 ==================
@@ -225,6 +240,92 @@ The run takes 195,000 core cycles and 2 to 3 s of simulation. It was seen to fai
 of the RTL: a clear that is lost when an uncredited word comes in its cycle, [31:16] that wraps
 instead of stopping at 0xFFFF, and a ``key_first`` with the needed index that is not counted.
 
+Both resets
+===========
+
+Each of the 16 rounds of min_reset with both resets starts with ``ENABLE`` 1 and ``STEPS`` at 1
+(even rounds) or at a random value from 2 to 629, written and followed by a ``STATUS`` read. The
+APB reset falls at a random phase of ``apb_pclk`` and lasts 4 of its cycles, and the core reset of 8
+cycles falls from 20 cycles before it to 17 cycles after its end. The first four rounds let both
+fall in one cycle at different phases of ``apb_pclk``. In rounds 1, 5, 9 and 13 a write of the
+same ``STEPS`` value is under way as they fall, and in rounds 3, 7, 11 and 15 a write of ``CTRL`` =
+1.
+
+Five ``apb_pclk`` cycles after both have ended, ``CTRL`` must read 0 and ``STEPS`` 630, and a
+``TABLE_IM`` write must complete without ``apb_pslverr``, which shows ``ENABLE`` 0 in force with
+the engine idle. The key network then starts at BK_0 with S = 630 and must be granted exactly
+2,048 words, since the core needs BK_0 and BK_1 and nothing more. With ``STEPS`` 1 still in force
+it would drop BK_1 and go on granting credits. Any ``STEPS`` from 2 up also asks for BK_0 and
+BK_1, so the ports show the ``STEPS`` in force only after the even rounds. The batch at the end
+of the run follows the last round with no further reset.
+
+Release 1.1 fails rounds in which both resets fall in one cycle and rounds in which the core
+reset leads by 9 to 16 cycles, at some phases of ``apb_pclk``: the ``TABLE_IM`` write ends with
+``apb_pslverr``, and after ``STEPS`` 1 the core takes a third GGSW.
+
+Key order
+=========
+
+The key_order run checks that step r of every batch uses BK_r whatever ``STEPS`` the GGSWs were
+loaded under. The bench sets the network's S to a ``STEPS`` value written between batches once a
+``STATUS`` read has confirmed it, and keeps the batch's own value while a batch runs. Each case
+starts with a core reset and the network at BK_0, except the first, which starts at power-up.
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - sequence
+   * - start-up
+     - BK_0 and BK_1 loaded under the reset value 630 while the tables load, then ``STEPS`` = 1
+       and two batches of one step
+   * - a
+     - a batch of ``short`` (``STEPS`` = 3), after which BK_0 and BK_1 are loaded ahead, then
+       ``STEPS`` = 1 and two batches of one step
+   * - b
+     - a batch of one step, then ``STEPS`` = 4 and ciphertext 0 of ``rot``
+   * - c
+     - a batch of ``short`` during which ``key_sender_up`` falls as soon as BK_2 has been sent,
+       so that nothing is loaded ahead, then ``STEPS`` = 4 with the network up again at BK_0 and
+       ciphertext 0 of ``rot``
+   * - d
+     - ciphertext 0 of ``rot`` with ``STEPS`` = 8 written as its first word is accepted. The
+       network ends the batch's cycle with BK_0, sends half of it, pauses for 8,000 cycles (16,000
+       at one lane) and goes on with S = 8. An east word must leave during the pause, so the
+       batch's last slot was scheduled while that GGSW was still loading. Then ciphertext 0 of
+       ``long``
+
+A batch of one step is ciphertext 0 of a case (``single``, ``basic``, ``long`` or ``rot``) with its
+first mask word, and its expected result is the accumulator after the first step in the case's
+``debug/`` folder. Every east word of every batch is compared. ``+key_case=NAME`` (``startup``,
+``a``, ``b``, ``c`` or ``d``) runs one case alone, which shows a fault of a later case that the
+error limit would otherwise hide. Case d writes ``STEPS`` = 8 because ``long`` is the shortest
+case with more than four steps.
+
+Release 1.1 fails every case: the second batch of one step at start-up and in a, the batch of
+four steps in b and c, and the batch of eight steps in d mismatch from their first word. The
+whole run takes 146,000 core cycles (about 2.5 s) at two lanes and 266,000 (3 to 5 s) at one.
+
+Skewed core reset
+=================
+
+On release 1.1 the pin of the core reset reaches two synchronizers, one for the logic
+(``u_core_reset_sync``) and one for the gating of the four port outputs, whose first flops can
+resolve a cycle apart when the pin changes near a clock edge. RTL simulation resolves both alike,
+so reset_ports forces the first stage of the logic's synchronizer (``meta_n``) to the pin's new
+level on the falling edge at which the pin changes, at both edges of the reset, and releases it a
+cycle later. The logic then enters and leaves reset one cycle ahead of a synchronizer that samples
+the pin, as when its first flop resolves at the edge before. While it does so the pin zone is not
+checked, and the check on ``dut.rst`` must hold. The run resets the core three times: inside
+accumulator 0 while the key halves refill after a reset, 200 cycles after that reset while they
+still refill (20 cycles long), and inside the east stream. Each time it checks that words or
+credits moved just before the reset, and the cleared registers after it. The whole case then runs
+and must match. The key network sends no stray words in this run, because its reset zone follows
+the pin.
+
+Release 1.1 fails at each of the three resets, in the first cycle of the logic's reset, in which
+``key_receiver_up`` and ``key_credit`` or ``out_valid`` are still 1.
+
 ENABLE timing
 =============
 
@@ -511,10 +612,9 @@ this RTL by its line and branch coverage.
 Notes
 =====
 
-The GGSW that the core loads after BK_{S-1} depends on the value of ``STEPS`` in force in the
-core, and the network sends only BK_0 to BK_{S-1}. The bench therefore starts the key stream only
-after ``STEPS`` holds the case's value, and ends a sequence of resets that may have left 630 in
-the core with a core reset after ``STEPS`` is written again.
+Release 1.1 picks the GGSW after BK_{S-1} with the value of ``STEPS`` in force when it loads
+it, and the network sends only BK_0 to BK_{S-1}. The runs other than key_order and min_reset
+therefore start the key stream only after ``STEPS`` holds the case's value.
 
 After a core reset a register in the ``core_clk`` domain can still answer with ``apb_pslverr``
 for a few cycles of ``apb_pclk`` while the reset state crosses the clocks. The bench retries such
diff --git a/tb/pbs_core_tb.sv b/tb/pbs_core_tb.sv
index a63f2e6..427fb80 100644
--- a/tb/pbs_core_tb.sv
+++ b/tb/pbs_core_tb.sv
@@ -43,6 +43,8 @@ module pbs_core_tb #(
   localparam real APB_PERIOD_NS = 10.0;
   localparam int KEY_COUNT_LATENCY = 4;
   localparam int SATURATION_EVENTS = 65536 + 8;
+  localparam int BOTH_ROUNDS = 16;
+  localparam int KEY_PAUSE = 8000 * SLOT_RATIO;
 
   if (LANES != 1 && LANES != 2) begin : g_lanes_check
     $error("pbs_core_tb: LANES must be 1 or 2");
@@ -183,16 +185,22 @@ module pbs_core_tb #(
   assign core_zone = !pin_q2 || !pin_q3;
   assign core_zone_next = !pin_q1 || !pin_q2;
 
-  // times of the last core reset and APB access phase, for the busy_table run
+  // times of the last resets and APB access phase, for the busy_table and min_reset runs
   realtime reset_fell_at;
+  realtime apb_rose_at;
+  realtime apb_reset_phase;
   realtime enable_rose_at;
 
   always @(negedge core_rst_n) reset_fell_at = $realtime;
+  always @(posedge apb_pclk) apb_rose_at = $realtime;
+  always @(negedge apb_presetn) apb_reset_phase = $realtime - apb_rose_at;
   always @(posedge apb_penable) enable_rose_at = $realtime;
 
-  // edges of the last APB completion and the last word with in_first, for the single run
+  // edges of the last APB completion and the last word with in_first, for the single run, and
+  // the last west word, for reset_ports
   realtime apb_done_at;
   realtime first_taken_at;
+  logic [63:0] west_taken_cycle;
 
   always @(posedge apb_pclk) begin
     if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) apb_done_at = $realtime;
@@ -200,6 +208,7 @@ module pbs_core_tb #(
 
   always @(posedge core_clk) begin
     if (in_valid === 1'b1 && in_ready === 1'b1 && in_first === 1'b1) first_taken_at = $realtime;
+    if (in_valid === 1'b1 && in_ready === 1'b1) west_taken_cycle = cycle;
   end
 
   // reset release and the first east word, for the ENABLE timing of the single run
@@ -270,16 +279,27 @@ module pbs_core_tb #(
 
   int errors;
   int zone_errors;
+  bit pin_zone_checked;
   logic [63:0] last_progress;
   int unsigned progress_mark;
+  logic [31:0] random_state;
 
   initial begin
     errors = 0;
     zone_errors = 0;
+    pin_zone_checked = 1'b1;
     last_progress = '0;
     progress_mark = 0;
+    random_state = 1;
   end
 
+  function automatic logic [31:0] bench_random();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return random_state;
+  endfunction
+
   function automatic int total_errors();
     return errors + apb.errors + east.errors + keys.errors;
   endfunction
@@ -306,7 +326,7 @@ module pbs_core_tb #(
   endtask
 
   always @(posedge core_clk) begin
-    if (cycle >= 4) begin
+    if (cycle >= 4 && pin_zone_checked) begin
       if (core_zone) begin
         if (in_ready !== 1'b0 || out_valid !== 1'b0 || key_credit !== 1'b0 || key_receiver_up !== 1'b0) begin
           zone_errors++;
@@ -318,9 +338,34 @@ module pbs_core_tb #(
         if (key_receiver_up !== 1'b1) error("key_receiver_up is not 1 outside the core reset");
         if ($isunknown({in_ready, out_valid, key_credit})) error("unknown level on in_ready, out_valid or key_credit");
       end
-      if (!key_sender_up && !sender_q && key_credit === 1'b1) error("key_credit while key_sender_up is 0");
+    end
+    if (cycle >= 4 && !key_sender_up && !sender_q && key_credit === 1'b1) error("key_credit while key_sender_up is 0");
+  end
+
+  // The reset_ports run moves the reset of the core logic away from the pin, so the ports are
+  // also held to the reset itself. Builds that must not reach inside the core (netlists)
+  // define BENCH_PORTS_ONLY and leave this out.
+  int rst_errors;
+  int unsigned rst_cycles;
+
+  initial begin
+    rst_errors = 0;
+    rst_cycles = 0;
+  end
+
+`ifndef BENCH_PORTS_ONLY
+  always @(posedge core_clk) begin
+    if (cycle >= 4 && dut.rst === 1'b1) begin
+      rst_cycles++;
+      if (in_ready !== 1'b0 || out_valid !== 1'b0 || key_credit !== 1'b0 || key_receiver_up !== 1'b0) begin
+        rst_errors++;
+        if (rst_errors <= 8)
+          error($sformatf("core logic in reset: in_ready %b out_valid %b key_credit %b key_receiver_up %b, all must be 0",
+                          in_ready, out_valid, key_credit, key_receiver_up));
+      end
     end
   end
+`endif
 
   always @(posedge core_clk) begin
     int unsigned mark;
@@ -1046,10 +1091,19 @@ module pbs_core_tb #(
   endtask
 
   task automatic test_min_reset();
+    logic [31:0] rdata;
     bit slverr;
     bit dropped;
     int unsigned accepted;
     int entry;
+    int unsigned steps;
+    int unsigned phase;
+    int offset;
+    int unsigned sent;
+    logic [63:0] start;
+    string when;
+    int unsigned both_phases [8] = '{0, 4, 8, 12, 2, 10, 6, 3};
+    int both_offsets [8] = '{0, 0, 0, 0, -12, -9, 30, 58};
 
     bring_up("basic", 1'b0);
     configure(case_steps, 1'b0);
@@ -1114,40 +1168,70 @@ module pbs_core_tb #(
       expect_core_answers("after a core reset across a TABLE_IM write");
     end
 
-    // both together, the core reset starting at several points of the APB one
-    for (int k = 0; k <= 6; k++) begin
-      entry = 128 + k;
-      apb.write(TABLE_INDEX, entry);
-      apb.write(TABLE_RE, twist[entry][31:0]);
+    // Both resets from ENABLE 1 and a STEPS other than 630 in force. The APB reset falls at any
+    // phase of apb_pclk, the core reset from 20 cycles before it to 17 cycles after its end,
+    // and in some rounds a write of the same CTRL or STEPS value is under way when they fall.
+    for (int k = 0; k < BOTH_ROUNDS; k++) begin
+      steps = k % 2 == 0 ? 1 : 2 + bench_random() % 628;
+      configure(steps, 1'b1);
+      expect_status(0, $sformatf("with ENABLE 1 and STEPS %0d written", steps));
+      phase = k < 8 ? both_phases[k] : bench_random() % 14;
+      offset = k < 8 ? both_offsets[k] : int'(bench_random() % 92) - 20;
       apb.step(1);
       fork
-        access_any(1'b1, k % 2 == 0 ? TABLE_IM : CTRL, k % 2 == 0 ? twist[entry][63:32] : 32'h0,
-                   slverr, dropped);
         begin
-          if (k > 0) apb.step(k);
-          fork
-            apb_reset_pin(APB_RESET_MIN);
-            begin
-              repeat (3 * k) @(negedge core_clk);
-              core_reset_pin(CORE_RESET_MIN);
-            end
-          join
+          repeat (21 + phase) @(negedge core_clk);
+          apb_presetn = 1'b0;
+          #(APB_RESET_MIN * APB_PERIOD_NS);
+          apb_presetn = 1'b1;
+        end
+        begin
+          repeat (21 + phase + offset) @(negedge core_clk);
+          core_rst_n = 1'b0;
+          wait_cycles(CORE_RESET_MIN);
+          core_rst_n = 1'b1;
         end
+        if (k % 4 == 1) access_any(1'b1, STEPS, steps, slverr, dropped);
+        else if (k % 4 == 3) access_any(1'b1, CTRL, 32'h1, slverr, dropped);
       join
-      apb.step(2);
-      apb.expect_read(STEPS, 32'h3ff, 32'd630, "STEPS in the first cycle after both resets");
-      expect_core_answers("after both resets");
+      when = $sformatf({"after both resets (round %0d, core reset %0d cycles after the APB one, which fell %0.2f ns ",
+                        "after an apb_pclk edge, STEPS %0d before)"}, k, offset, apb_reset_phase, steps);
+
+      // with the reset values in force and the engine idle, a TABLE_IM write is taken
+      apb.step(5);
+      apb.expect_read(CTRL, 32'h1, 32'h0, {"CTRL ", when});
+      apb.expect_read(STEPS, 32'h3ff, 32'd630, {"STEPS ", when});
+      entry = 128 + k;
+      apb.write(TABLE_INDEX, entry);
+      apb.write(TABLE_RE, twist[entry][31:0]);
+      apb.access(1'b1, TABLE_IM, twist[entry][63:32], rdata, slverr, dropped);
+      if (slverr || dropped) error($sformatf("TABLE_IM write %s: %s", when, dropped ? "dropped" : "pslverr"));
+      apb.expect_read(TABLE_INDEX, 32'h1ff, slverr || dropped ? entry : entry + 1, {"TABLE_INDEX ", when});
+
+      // With STEPS 630 the core asks for BK_0 and BK_1 and nothing more. With STEPS 1 it
+      // would drop BK_1 and wait for BK_0 again.
+      sent = keys.sent;
+      start = cycle;
+      keys.steps = 630;
+      keys.position = 0;
+      keys.up = 1'b1;
+      while ((keys.sent - sent < 2048 || cycle - keys.last_sent_cycle < 300 || cycle - keys.last_credit_cycle < 300) &&
+             keys.sent - sent <= 3072 && cycle - start < 20000)
+        @(negedge core_clk);
+      keys.up = 1'b0;
+      if (keys.sent - sent != 2048)
+        error($sformatf("%0d key words taken %s, expected BK_0 and BK_1 (2048)", keys.sent - sent, when));
+      wait_cycles(8);
     end
 
     west.stop_junk();
     if (west.accepted == accepted) error("no west word accepted between the resets");
 
-    // the resets left STEPS at 630 in the core, which would ask for BK_2 next
-    configure(case_steps, 1'b0);
-    core_reset(CORE_RESET_MIN);
-    expect_core_answers("after the last reset");
-    keys.up = 1'b1;
+    // the batch follows with no further reset
+    keys.steps = case_steps;
     configure(case_steps, 1'b1);
+    expect_status(0, "after the configuration for the batch");
+    keys.up = 1'b1;
     run_stream("basic after the resets");
     expect_status(1, "after the batch");
   endtask
@@ -1687,6 +1771,252 @@ module pbs_core_tb #(
     apb.expect_read(ID, 32'hffff_ffff, ID_VALUE, "ID at the end");
   endtask
 
+  // key order across changes of STEPS
+
+  // ciphertext 0 of a case as a batch of one; with first_step_only it runs one step, whose
+  // result is the accumulator after the first step in the case's debug folder
+  task automatic load_ciphertext(input string name, input bit first_step_only);
+    int unsigned network_steps;
+
+    network_steps = keys.steps;
+    load_case(name);
+    keys.steps = network_steps;
+    first_ciphertext_only();
+    if (first_step_only) begin
+      east.load({case_root, "/debug/", name, "/acc.hex"}, 1, case_out_words);
+      case_steps = 1;
+    end
+  endtask
+
+  task automatic load_batch(input string name);
+    int unsigned network_steps;
+
+    network_steps = keys.steps;
+    load_case(name);
+    keys.steps = network_steps;
+  endtask
+
+  int unsigned batch_mismatches;
+
+  task automatic start_key_order_batch(input string label);
+    $display("key_order: %s", label);
+    batch_mismatches = east.mismatches;
+    east.restart();
+    west.start(0, case_in_words);
+  endtask
+
+  task automatic end_key_order_batch(input string label);
+    wait_east_done();
+    wait_cycles(300);
+    if (east.mismatches != batch_mismatches)
+      error($sformatf("key_order: %s: %0d of %0d east words wrong", label, east.mismatches - batch_mismatches,
+                      case_out_words));
+    else
+      $display("key_order: %s: %0d east words matched", label, case_out_words);
+  endtask
+
+  task automatic key_order_batch(input string label);
+    start_key_order_batch(label);
+    end_key_order_batch(label);
+  endtask
+
+  // STEPS written between batches and confirmed by a STATUS read, after which the network
+  // follows it
+  task automatic key_order_steps(input int unsigned steps, input int unsigned batches, input string when);
+    configure(steps, 1'b1);
+    expect_status(batches, when);
+    keys.steps = steps;
+  endtask
+
+  // each case starts from a core reset with the network down, which then starts at BK_0
+  task automatic key_order_reset(input int unsigned steps, input string label);
+    keys.up = 1'b0;
+    core_reset(CORE_RESET_MIN);
+    expect_core_answers({"before ", label});
+    keys.position = 0;
+    key_order_steps(steps, 0, {"at the start of ", label});
+  endtask
+
+  // BK_0 and BK_1 loaded under the reset value 630 while the tables load, then STEPS 1
+  task automatic key_order_startup();
+    while (keys.sent < 2048 || cycle - keys.last_sent_cycle < 300) @(negedge core_clk);
+    settle_keys("at start-up");
+    key_order_steps(1, 0, "after STEPS 1 at start-up");
+    load_ciphertext("single", 1'b1);
+    key_order_batch("start-up, first batch of STEPS 1");
+    load_ciphertext("basic", 1'b1);
+    key_order_batch("start-up, second batch of STEPS 1");
+  endtask
+
+  // BK_0 and BK_1 loaded ahead during a batch of STEPS 3, then two batches of STEPS 1
+  task automatic key_order_a();
+    key_order_reset(3, "case a");
+    keys.up = 1'b1;
+    load_batch("short");
+    key_order_batch("case a, STEPS 3");
+    settle_keys("after the batch of STEPS 3");
+    key_order_steps(1, 1, "after STEPS 1 in case a");
+    load_ciphertext("long", 1'b1);
+    key_order_batch("case a, first batch of STEPS 1");
+    load_ciphertext("rot", 1'b1);
+    key_order_batch("case a, second batch of STEPS 1");
+  endtask
+
+  // a batch of STEPS 1, whose GGSW loaded ahead is BK_0, then a batch of STEPS 4
+  task automatic key_order_b();
+    key_order_reset(1, "case b");
+    keys.up = 1'b1;
+    load_ciphertext("single", 1'b1);
+    key_order_batch("case b, STEPS 1");
+    settle_keys("after the batch of STEPS 1");
+    key_order_steps(4, 1, "after STEPS 4 in case b");
+    load_ciphertext("rot", 1'b0);
+    key_order_batch("case b, STEPS 4 after STEPS 1");
+  endtask
+
+  // nothing loaded ahead of a batch of STEPS 3, since key_sender_up falls once BK_2 is in;
+  // the network comes up again with BK_0 under STEPS 4
+  task automatic key_order_c();
+    int unsigned sent;
+
+    key_order_reset(3, "case c");
+    load_batch("short");
+    sent = keys.sent;
+    keys.up = 1'b1;
+    start_key_order_batch("case c, STEPS 3 with nothing loaded ahead");
+    while (keys.sent - sent < 3 * 1024 && !east.done()) @(negedge core_clk);
+    keys.up = 1'b0;
+    if (keys.sent - sent != 3 * 1024)
+      error($sformatf("key_order: case c: %0d key words sent before the batch ended, expected BK_0 to BK_2", keys.sent - sent));
+    end_key_order_batch("case c, STEPS 3 with nothing loaded ahead");
+    key_order_steps(4, 1, "after STEPS 4 in case c");
+    keys.position = 0;
+    keys.up = 1'b1;
+    load_ciphertext("rot", 1'b0);
+    key_order_batch("case c, STEPS 4 after the network came up");
+  endtask
+
+  // STEPS 8 written as a batch of STEPS 4 starts. The network ends that batch's cycle with
+  // BK_0, pauses in its middle and goes on under STEPS 8, so the half is still loading when the
+  // batch's last slot is scheduled. The first east word must leave during the pause.
+  task automatic key_order_d();
+    int unsigned sent;
+    int unsigned accepted;
+
+    key_order_reset(4, "case d");
+    load_ciphertext("rot", 1'b0);
+    sent = keys.sent;
+    accepted = west.accepted;
+    keys.up = 1'b1;
+    start_key_order_batch("case d, STEPS 4 with STEPS 8 written at its start");
+    while (west.accepted == accepted) @(negedge core_clk);
+    apb.write(STEPS, 32'd8);
+    while (keys.sent - sent < 4 * 1024 + 512 && !east.done()) @(negedge core_clk);
+    if (keys.sent - sent != 4 * 1024 + 512)
+      error($sformatf("key_order: case d: %0d key words sent before the batch ended, expected 4608", keys.sent - sent));
+    keys.pause_left = KEY_PAUSE;
+    keys.steps = 8;
+    while (keys.pause_left > 0) @(negedge core_clk);
+    if (east.received == 0) error("key_order: case d: no east word during the pause, so the last slot may have found BK_0 whole");
+    end_key_order_batch("case d, STEPS 4 with STEPS 8 written at its start");
+    expect_status(1, "after the batch of STEPS 4 in case d");
+    load_ciphertext("long", 1'b0);
+    key_order_batch("case d, STEPS 8 after a GGSW loaded across the change");
+  endtask
+
+  task automatic test_key_order();
+    string only;
+
+    only = "all";
+    void'($value$plusargs("key_case=%s", only));
+    if (load_period_ns > 0.0) set_core_period(load_period_ns);
+    power_up();
+    if (only == "all" || only == "startup") begin
+      keys.steps = 630;
+      keys.up = 1'b1;
+    end
+    load_tables();
+    set_core_period(period_ns);
+    if (only == "all" || only == "startup") key_order_startup();
+    if (only == "all" || only == "a") key_order_a();
+    if (only == "all" || only == "b") key_order_b();
+    if (only == "all" || only == "c") key_order_c();
+    if (only == "all" || only == "d") key_order_d();
+    if (!(only inside {"all", "startup", "a", "b", "c", "d"})) error($sformatf("unknown key_case %s", only));
+  endtask
+
+  // ports at a core reset whose two synchronizers resolve a cycle apart
+
+`ifndef BENCH_PORTS_ONLY
+  // The first stage of the logic's reset synchronizer takes the pin's new level as the pin
+  // changes, as if it had resolved at the edge before, so the logic enters and leaves reset a
+  // cycle ahead of a synchronizer that samples the pin. The pin zone does not hold then, so
+  // only the check on dut.rst runs.
+  task automatic core_reset_skewed(input int unsigned cycles);
+    pin_zone_checked = 1'b0;
+    @(negedge core_clk);
+    force dut.u_core_reset_sync.meta_n = 1'b0;
+    core_rst_n = 1'b0;
+    @(negedge core_clk);
+    release dut.u_core_reset_sync.meta_n;
+    repeat (cycles - 1) @(negedge core_clk);
+    force dut.u_core_reset_sync.meta_n = 1'b1;
+    core_rst_n = 1'b1;
+    @(negedge core_clk);
+    release dut.u_core_reset_sync.meta_n;
+    wait_cycles(4);
+    pin_zone_checked = 1'b1;
+  endtask
+`endif
+
+  task automatic expect_traffic(input bit east_words, input string when);
+    if (east_words ? cycle - east.last_cycle > 4 : cycle - west_taken_cycle > 4 || cycle - keys.last_credit_cycle > 4)
+      error($sformatf("reset_ports: no %s traffic just before the reset %s", east_words ? "east" : "west and key", when));
+  endtask
+
+  task automatic test_reset_ports();
+`ifdef BENCH_PORTS_ONLY
+    error("reset_ports forces a flop inside the core and is left out of builds with BENCH_PORTS_ONLY");
+`else
+    int unsigned cycles;
+
+    keys.strays = 1'b0;
+    bring_up("basic", 1'b1);
+
+    // inside accumulator 0, while the key halves refill after a reset
+    core_reset(CORE_RESET_MIN);
+    expect_core_answers("after the first reset");
+    west.start(0, case_in_words);
+    while (west.next < 300) @(negedge core_clk);
+    expect_traffic(1'b0, "inside accumulator 0");
+    core_reset_skewed(CORE_RESET_MIN);
+    after_core_reset("after a skewed reset inside accumulator 0");
+
+    // again at once, longer
+    west.start(0, case_in_words);
+    wait_cycles(200);
+    expect_traffic(1'b0, "while the halves refill again");
+    core_reset_skewed(20);
+    after_core_reset("after a skewed reset while the halves refill");
+
+    // in the east stream
+    west.start(0, case_in_words);
+    while (east.received < 300) @(negedge core_clk);
+    west.start_junk();
+    expect_traffic(1'b1, "in the east stream");
+    core_reset_skewed(CORE_RESET_MIN);
+    after_core_reset("after a skewed reset in the east stream");
+
+    west.start(0, case_in_words);
+    wait_east_done();
+    wait_cycles(300);
+    expect_status(1, "after the batch");
+    cycles = 2 * CORE_RESET_MIN + 20;
+    if (rst_cycles < cycles)
+      error($sformatf("reset_ports: the core logic was in reset for %0d cycles, expected at least %0d", rst_cycles, cycles));
+`endif
+  endtask
+
   initial begin
     core_rst_n = 1'b0;
     apb_presetn = 1'b0;
@@ -1701,6 +2031,8 @@ module pbs_core_tb #(
     void'($value$plusargs("cases=%s", case_root));
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
+    random_state = seed ^ 32'h9e37_79b9;
+    if (random_state == 0) random_state = 1;
     load_period_ns = 21.3;
     void'($value$plusargs("load_period_ns=%f", load_period_ns));
     west.seed(seed);
@@ -1727,6 +2059,8 @@ module pbs_core_tb #(
       "busy_table": test_busy_table();
       "apb": test_apb();
       "key_errors": test_key_errors();
+      "key_order": test_key_order();
+      "reset_ports": test_reset_ports();
       default: error($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff --git a/tb/pbs_tb_key_network.sv b/tb/pbs_tb_key_network.sv
index 4dd62cb..200d059 100644
--- a/tb/pbs_tb_key_network.sv
+++ b/tb/pbs_tb_key_network.sv
@@ -182,6 +182,8 @@ module pbs_tb_key_network (
       offer_index <= restart_index;
       position = (restart_index * GGSW_WORDS + 1) % (steps * GGSW_WORDS);
     end else if (send) begin
+      // a change of steps takes effect at the next GGSW
+      if (position % GGSW_WORDS == 0 && position >= steps * GGSW_WORDS) position = 0;
       offer_valid <= 1'b1;
       offer_data <= words[position % DEPTH];
       offer_first <= position % GGSW_WORDS == 0;
@@ -190,7 +192,8 @@ module pbs_tb_key_network (
       credits--;
       sent++;
       last_sent_cycle = cycle;
-      position = (position + 1) % (steps * GGSW_WORDS);
+      position++;
+      if (position % GGSW_WORDS == 0 && position >= steps * GGSW_WORDS) position = 0;
     end else if (strays && (reset_zone_next || !up)) begin
       // words that the core must drop: it is in reset, or the network is
       stray_words++;
