diff --git a/rtl/pbs_apb_regs.sv b/rtl/pbs_apb_regs.sv
index f824b24..3442b26 100644
--- a/rtl/pbs_apb_regs.sv
+++ b/rtl/pbs_apb_regs.sv
@@ -30,6 +30,7 @@ module pbs_apb_regs #(
 );
 
   localparam logic [9:0] STEPS_RESET = 10'd630;
+  localparam logic [2:0] SETTLE_TICKS = 3'd5;
   localparam logic [31:0] ID_VALUE = {28'h7BC5000, 4'(LANES)};
 
   localparam logic [11:0] ADDR_CTRL = 12'h000;
@@ -86,6 +87,13 @@ module pbs_apb_regs #(
   logic        needs_config_sync;
   logic        core_rst_sync;
 
+  // apb_pclk cycles out of reset, seen by the core
+  logic        apb_tick;
+  logic        tick_seen;
+  logic        tick_last;
+  logic [2:0]  settle_count;
+  logic        settled;
+
   pbs_sync #(.WIDTH(1)) u_sync_req (
     .clk (clk),
     .d   (req),
@@ -98,6 +106,12 @@ module pbs_apb_regs #(
     .q   ({ack_sync, needs_config_sync, core_rst_sync})
   );
 
+  pbs_sync #(.WIDTH(1)) u_sync_tick (
+    .clk (clk),
+    .d   (apb_tick),
+    .q   (tick_seen)
+  );
+
   assign ack_seen = ack_sync;
   assign needs_config_seen = needs_config_sync;
   assign core_rst_seen = core_rst_sync;
@@ -246,6 +260,14 @@ module pbs_apb_regs #(
     end
   end
 
+  always_ff @(posedge apb_pclk) begin
+    if (apb_rst) begin
+      apb_tick <= 1'b0;
+    end else begin
+      apb_tick <= ~apb_tick;
+    end
+  end
+
   // held data, stable from the rise of req until the acknowledge falls
   always_ff @(posedge apb_pclk) begin
     if (launch_config) begin
@@ -346,8 +368,23 @@ module pbs_apb_regs #(
   end
 
   // core side. a request still raised from before a core reset is taken only if it is a copy,
-  // since any other operation was cut and the apb side answers it with an error
-  assign take = ~ack & req_seen & (armed | (hold_cmd == CMD_CONFIG));
+  // since any other operation was cut and the apb side answers it with an error.
+  // After a core reset nothing is taken until the apb side has run five cycles out of reset.
+  // An APB reset whose pin fell during the core reset takes effect up to four apb_pclk edges
+  // after the core reset ends, and a copy launched in those cycles carries the old register
+  // values; the wait lets that reset drop the request first, so the copy that follows it
+  // carries the reset values.
+  assign take = ~ack & req_seen & (armed | (hold_cmd == CMD_CONFIG)) & settled;
+  assign settled = settle_count == SETTLE_TICKS;
+
+  always_ff @(posedge clk) begin
+    tick_last <= tick_seen;
+    if (rst) begin
+      settle_count <= 3'd0;
+    end else if (!settled && tick_seen != tick_last) begin
+      settle_count <= settle_count + 3'd1;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/pbs_core.sv b/rtl/pbs_core.sv
index fe81f61..1d3e10e 100644
--- a/rtl/pbs_core.sv
+++ b/rtl/pbs_core.sv
@@ -50,7 +50,6 @@ module pbs_core #(
 
   // resets and test
   logic rst;
-  logic port_rst;
   logic apb_rst;
   logic test_en;
 
@@ -61,15 +60,6 @@ module pbs_core #(
     .rst       (rst)
   );
 
-  // a copy of the core reset for the port gates alone, so that they do not wait behind the
-  // buffer tree of every synchronous reset
-  pbs_reset_sync u_core_reset_sync_ports (
-    .clk       (core_clk),
-    .rst_n     (core_rst_n),
-    .test_mode (test_mode),
-    .rst       (port_rst)
-  );
-
   pbs_reset_sync u_apb_reset_sync (
     .clk       (apb_pclk),
     .rst_n     (apb_presetn),
@@ -85,7 +75,6 @@ module pbs_core #(
   // configuration and registers
   logic        cfg_enable;
   logic [9:0]  cfg_steps;
-  logic [9:0]  key_steps;
   logic        perf_clear;
   logic        tbl_we;
   logic        tbl_sel;
@@ -170,6 +159,9 @@ module pbs_core #(
   logic [7:0]        key_rd_addr;
   logic [127:0]      key_rd_data;
   logic [1:0]        half_full;
+  logic [1:0]        half_ok;
+  logic              key_first_half;
+  logic [1:0][9:0]   half_want;
   logic              half_release;
   logic              release_half;
   logic              port_key_credit;
@@ -346,13 +338,15 @@ module pbs_core #(
     .key_credit      (port_key_credit),
     .key_sender_up   (key_sender_up),
     .key_receiver_up (port_key_receiver_up),
-    .cfg_steps       (key_steps),
+    .fill_first      (key_first_half),
+    .half_want       (half_want),
     .key_rd_en       (key_rd_en),
     .key_rd_half     (key_rd_half),
     .key_rd_row      (key_rd_row),
     .key_rd_addr     (key_rd_addr),
     .key_rd_data     (key_rd_data),
     .half_full       (half_full),
+    .half_ok         (half_ok),
     .half_release    (half_release),
     .release_half    (release_half),
     .word_uncredited (key_word_uncredited),
@@ -382,7 +376,6 @@ module pbs_core #(
     .rst              (rst),
     .cfg_enable       (cfg_enable),
     .cfg_steps        (cfg_steps),
-    .key_steps        (key_steps),
     .batch_start      (batch_start),
     .batch_count      (batch_count),
     .batch_steps      (batch_steps),
@@ -407,6 +400,9 @@ module pbs_core #(
     .fft_out_tag      (fft_tag),
     .fft_out_index    (fft_index),
     .half_full        (half_full),
+    .half_ok          (half_ok),
+    .key_first_half   (key_first_half),
+    .half_want        (half_want),
     .half_release     (half_release),
     .release_half     (release_half),
     .wb_done          (wb_done),
@@ -450,10 +446,11 @@ module pbs_core #(
     .key_half_abandoned  (key_half_abandoned)
   );
 
-  // no transfer at the ports while the core is in reset
-  assign in_ready = port_in_ready & ~port_rst;
-  assign out_valid = port_out_valid & ~port_rst;
-  assign key_credit = port_key_credit & ~port_rst;
-  assign key_receiver_up = port_key_receiver_up & ~port_rst;
+  // no transfer at the ports while the core is in reset. The gates take the registers' own
+  // synchronized reset, so that both enter and leave reset on one edge.
+  assign in_ready = port_in_ready & ~rst;
+  assign out_valid = port_out_valid & ~rst;
+  assign key_credit = port_key_credit & ~rst;
+  assign key_receiver_up = port_key_receiver_up & ~rst;
 
 endmodule
diff --git a/rtl/pbs_key_port.sv b/rtl/pbs_key_port.sv
index dbf4938..6a1796b 100644
--- a/rtl/pbs_key_port.sv
+++ b/rtl/pbs_key_port.sv
@@ -11,7 +11,8 @@ module pbs_key_port (
   input  logic         key_sender_up,
   output logic         key_receiver_up,
 
-  input  logic [9:0]   cfg_steps,
+  input  logic         fill_first,
+  input  logic [1:0][9:0] half_want,
 
   input  logic         key_rd_en,
   input  logic         key_rd_half,
@@ -20,6 +21,7 @@ module pbs_key_port (
   output logic [127:0] key_rd_data,
 
   output logic [1:0]   half_full,
+  output logic [1:0]   half_ok,
   input  logic         half_release,
   input  logic         release_half,
 
@@ -39,11 +41,13 @@ module pbs_key_port (
   logic [11:0]  outstanding;
   logic [9:0]   written;
   logic         fill_half;
-  logic         any_loaded;
-  logic [9:0]   loaded_index;
   logic [9:0]   need_index;
-  logic [9:0]   index_after_loaded;
-  logic [9:0]   index_after_need;
+  logic [9:0]   tag_index;
+  logic [1:0][9:0] half_index;
+  logic [1:0]   half_full_next;
+  logic         completing;
+  logic         holding;
+  logic         fill_target_next;
 
   logic         credited;
   logic         wanted;
@@ -88,10 +92,6 @@ module pbs_key_port (
   assign word_uncredited = word_valid & sender_up & (outstanding == 12'd0);
   assign half_abandoned = (written != 10'd0) & ((credited & word_first) | ~sender_up);
 
-  // the index after BK_{S-1} follows cfg_steps until the next GGSW arrives
-  assign index_after_loaded = (!any_loaded || 11'(loaded_index) + 11'd1 >= 11'(cfg_steps)) ? 10'd0 : loaded_index + 10'd1;
-  assign index_after_need = (11'(need_index) + 11'd1 >= 11'(cfg_steps)) ? 10'd0 : need_index + 10'd1;
-
   // credits for free word slots not yet promised
   assign free_slots = (half_full[0] ? 12'd0 : 12'(GGSW_WORDS)) + (half_full[1] ? 12'd0 : 12'(GGSW_WORDS)) - 12'(written);
   assign promised = outstanding + 12'(credit_pulse);
@@ -114,41 +114,74 @@ module pbs_key_port (
   always_ff @(posedge clk) begin
     if (rst) begin
       written <= 10'd0;
-      fill_half <= 1'b0;
-      any_loaded <= 1'b0;
-      loaded_index <= 10'd0;
-      need_index <= 10'd0;
     end else if (!sender_up) begin
       written <= 10'd0;
-      need_index <= index_after_loaded;
     end else if (accept && last_word) begin
       written <= 10'd0;
-      fill_half <= ~fill_half;
-      any_loaded <= 1'b1;
-      loaded_index <= need_index;
-      need_index <= index_after_need;
     end else begin
       if (accept) begin
         written <= position + 10'd1;
       end else if (abandon) begin
         written <= 10'd0;
       end
-      need_index <= index_after_loaded;
     end
   end
 
+  // The last word of a GGSW is never a word 0, so its acceptance does not wait for the index
+  // compare, which stays off these paths.
+  assign completing = credited & ~word_first & (written == 10'(GGSW_WORDS - 1));
+
+  always_comb begin
+    for (int h = 0; h < 2; h++) begin
+      half_full_next[h] = (completing & (fill_half == 1'(h))) | (half_full[h] & ~(half_release & (release_half == 1'(h))));
+    end
+  end
+
+  // Between GGSWs the next one goes to the half of the current rotation if that half is free,
+  // or else to the other one, and its word 0 must carry the index that the sequencer wants in
+  // that half. Both hold while a half is written, so a GGSW is recorded under the index of its
+  // word 0. They also hold in the cycle of any credited word 0, which a dropped GGSW's other
+  // words follow for a thousand cycles before the next word 0 can come.
+  assign holding = sender_up & ~completing & ((credited & word_first) | (written != 10'd0));
+  assign fill_target_next = half_full_next[fill_first] ? ~fill_first : fill_first;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fill_half <= 1'b0;
+      need_index <= 10'd0;
+    end else if (!holding) begin
+      fill_half <= fill_target_next;
+      need_index <= half_want[fill_target_next];
+    end
+  end
+
+  // need_index is steady while a half is written, so a copy a cycle late serves the record and
+  // keeps its loads off the index compare
+  always_ff @(posedge clk) begin
+    tag_index <= need_index;
+  end
+
   always_ff @(posedge clk) begin
     for (int h = 0; h < 2; h++) begin
       if (rst) begin
         half_full[h] <= 1'b0;
-      end else if (accept && last_word && fill_half == 1'(h)) begin
-        half_full[h] <= 1'b1;
-      end else if (half_release && release_half == 1'(h)) begin
-        half_full[h] <= 1'b0;
+        half_index[h] <= 10'd0;
+      end else begin
+        half_full[h] <= half_full_next[h];
+        if (completing && fill_half == 1'(h)) begin
+          half_index[h] <= tag_index;
+        end
       end
     end
   end
 
+  // a half holds the GGSW that the sequencer wants there
+  always_comb begin
+    for (int h = 0; h < 2; h++) begin
+      half_ok[h] = half_index[h] == half_want[h];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       key_receiver_up <= 1'b0;
diff --git a/rtl/pbs_sequencer.sv b/rtl/pbs_sequencer.sv
index b105112..4f9fff9 100644
--- a/rtl/pbs_sequencer.sv
+++ b/rtl/pbs_sequencer.sv
@@ -7,7 +7,6 @@ module pbs_sequencer #(
 
   input  logic             cfg_enable,
   input  logic [9:0]       cfg_steps,
-  output logic [9:0]       key_steps,
 
   input  logic             batch_start,
   input  logic [1:0]       batch_count,
@@ -38,6 +37,9 @@ module pbs_sequencer #(
   input  logic [GRID_BITS-1:0] fft_out_index,
 
   input  logic [1:0]       half_full,
+  input  logic [1:0]       half_ok,
+  output logic             key_first_half,
+  output logic [1:0][9:0]  half_want,
   output logic             half_release,
   output logic             release_half,
 
@@ -130,7 +132,7 @@ module pbs_sequencer #(
       can_run <= 1'b0;
     end else begin
       decide <= (grid == FRAME_LAST - 17) & (!slot_active | (slot_frame == 3'd5));
-      can_run <= batch_active & cfg_enable & (state[slot_q] == LOADED) & mask_avail[slot_q] & half_full[rot_half];
+      can_run <= batch_active & cfg_enable & (state[slot_q] == LOADED) & mask_avail[slot_q] & half_full[rot_half] & half_ok[rot_half];
     end
   end
 
@@ -198,7 +200,43 @@ module pbs_sequencer #(
   end
 
   assign batch_open = ~batch_active;
-  assign key_steps = batch_active ? run_steps : cfg_steps;
+
+  // The half of the current rotation must hold BK_r for rotation r, and the other half the
+  // GGSW of the next rotation: BK_0 after the batch's last one, since every batch starts with
+  // BK_0. Between batches these are BK_0 and the second GGSW of a batch of STEPS as configured.
+  // The wants are registered once with the half they belong to and then written to the halves,
+  // so that a half keeps its want across the turn of the rotation.
+  logic [9:0] want_now;
+  logic [9:0] want_next;
+  logic [9:0] want_now_held;
+  logic [9:0] want_next_held;
+  logic       want_half;
+
+  assign want_now = batch_active ? rotation : 10'd0;
+  always_comb begin
+    if (batch_active) begin
+      want_next = last_rotation ? 10'd0 : rotation + 10'd1;
+    end else begin
+      want_next = (cfg_steps >= 10'd2) ? 10'd1 : 10'd0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      want_now_held <= 10'd0;
+      want_next_held <= 10'd0;
+      want_half <= 1'b0;
+      half_want <= '0;
+    end else begin
+      want_now_held <= want_now;
+      want_next_held <= want_next;
+      want_half <= rot_half;
+      half_want[want_half] <= want_now_held;
+      half_want[~want_half] <= want_next_held;
+    end
+  end
+
+  assign key_first_half = rot_half;
 
   // slot frames
   always_ff @(posedge clk) begin
@@ -257,6 +295,18 @@ module pbs_sequencer #(
 
   assign last_row_out = fft_out_valid & ~fft_out_dir & (fft_out_tag[1:0] == 2'd3) & (fft_out_index == FRAME_LAST);
 
+  // A full half that no rotation in progress reads and that holds another GGSW than the one
+  // wanted there is dropped, so that it is loaded again. This follows a change of STEPS between
+  // batches. The release pulse takes a cycle to reach the key port, so no drop is decided in the
+  // cycle after a pulse.
+  logic [1:0] half_stale;
+
+  always_comb begin
+    for (int h = 0; h < 2; h++) begin
+      half_stale[h] = half_full[h] & ~half_ok[h] & ~release_armed[h];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       release_armed <= 2'b00;
@@ -274,6 +324,10 @@ module pbs_sequencer #(
           release_half <= 1'(h);
         end
       end
+      if (!last_row_out && !half_release && half_stale != 2'b00) begin
+        half_release <= 1'b1;
+        release_half <= half_stale[1];
+      end
     end
   end
 
