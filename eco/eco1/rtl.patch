diff --git a/rtl/pbs_apb_regs.sv b/rtl/pbs_apb_regs.sv
--- a/rtl/pbs_apb_regs.sv
+++ b/rtl/pbs_apb_regs.sv
@@ -24,7 +24,9 @@ module pbs_apb_regs #(
   input  logic [31:0] status,
   input  logic [9:0]  rotation,
   input  logic [31:0] product_cycles,
-  input  logic [31:0] step_latency_max
+  input  logic [31:0] step_latency_max,
+  input  logic        key_word_uncredited,
+  input  logic        key_half_abandoned
 );
 
   localparam logic [9:0] STEPS_RESET = 10'd630;
@@ -41,6 +43,7 @@ module pbs_apb_regs #(
   localparam logic [11:0] ADDR_TABLE_RE = 12'h024;
   localparam logic [11:0] ADDR_TABLE_IM = 12'h028;
   localparam logic [11:0] ADDR_ID = 12'h030;
+  localparam logic [11:0] ADDR_KEY_ERRORS = 12'h038;
 
   // commands carried by the handshake
   localparam logic [2:0] CMD_CONFIG = 3'd0;
@@ -50,6 +53,7 @@ module pbs_apb_regs #(
   localparam logic [2:0] CMD_READ_LATENCY = 3'd4;
   localparam logic [2:0] CMD_PERF_CLEAR = 3'd5;
   localparam logic [2:0] CMD_TABLE_WRITE = 3'd6;
+  localparam logic [2:0] CMD_READ_KEY_ERRORS = 3'd7;
 
   // apb registers
   logic        ctrl_enable;
@@ -175,6 +179,10 @@ module pbs_apb_regs #(
           local_read_ok = ~apb_pwrite;
           local_rdata = ID_VALUE;
         end
+        ADDR_KEY_ERRORS: begin
+          core_access = ~apb_pwrite;
+          core_cmd = CMD_READ_KEY_ERRORS;
+        end
         default: begin
         end
       endcase
@@ -323,7 +331,8 @@ module pbs_apb_regs #(
             bus_state <= BUS_RESPOND;
             apb_pready <= 1'b1;
             apb_pslverr <= op_cut | core_error;
-            apb_prdata <= (op_cut || core_error || op_cmd >= CMD_PERF_CLEAR) ? 32'd0 : core_rdata;
+            apb_prdata <= (op_cut || core_error || op_cmd == CMD_PERF_CLEAR || op_cmd == CMD_TABLE_WRITE) ? 32'd0
+                                                                                                          : core_rdata;
             if (op_done && !core_error && op_cmd == CMD_TABLE_WRITE) begin
               table_index[7:0] <= table_index[7:0] + 8'd1;
             end
@@ -390,12 +399,62 @@ module pbs_apb_regs #(
     end
   end
 
+  // KEY_ERRORS: saturating counts of the key port's error events, [15:0] words without a credit
+  // and [31:16] abandoned halves. A core reset clears them, and so does a PERF_CLEAR write with
+  // [1] set, in the cycle that takes it; the clear wins over an event in that cycle.
+  // The events are registered here, at the far end of their wires from the key port. Each field
+  // counts in nibbles, with a registered flag for each nibble that is all ones, so that the
+  // carry into a nibble is a few gates deep rather than a ripple through the field.
+  logic             key_errors_clear;
+  logic [1:0]       key_event;
+  logic [1:0][15:0] key_count;
+  logic [1:0][3:0]  key_nibble_full;
+  logic [1:0][3:0]  key_carry;
+  logic             key_error;
+
+  assign key_errors_clear = take & (hold_cmd == CMD_PERF_CLEAR) & hold_data[1];
+  assign key_error = key_count != '0;
+
+  always_comb begin
+    for (int f = 0; f < 2; f++) begin
+      key_carry[f][0] = key_event[f] & ~(&key_nibble_full[f]);
+      for (int n = 1; n < 4; n++) begin
+        key_carry[f][n] = key_carry[f][n - 1] & key_nibble_full[f][n - 1];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      key_event <= 2'b00;
+    end else begin
+      key_event <= {key_half_abandoned, key_word_uncredited};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || key_errors_clear) begin
+      key_count <= '0;
+      key_nibble_full <= '0;
+    end else begin
+      for (int f = 0; f < 2; f++) begin
+        for (int n = 0; n < 4; n++) begin
+          if (key_carry[f][n]) begin
+            key_count[f][4 * n +: 4] <= key_count[f][4 * n +: 4] + 4'd1;
+            key_nibble_full[f][n] <= key_count[f][4 * n +: 4] == 4'hE;
+          end
+        end
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (take) begin
       case (hold_cmd)
-        CMD_READ_STATUS: core_rdata <= status;
+        CMD_READ_STATUS: core_rdata <= {status[31:11], key_error, status[9:0]};
         CMD_READ_ROTATION: core_rdata <= {22'd0, rotation};
         CMD_READ_PRODUCT: core_rdata <= product_cycles;
+        CMD_READ_KEY_ERRORS: core_rdata <= {key_count[1], key_count[0]};
         default: core_rdata <= step_latency_max;
       endcase
     end
diff --git a/rtl/pbs_core.sv b/rtl/pbs_core.sv
--- a/rtl/pbs_core.sv
+++ b/rtl/pbs_core.sv
@@ -95,6 +95,8 @@ module pbs_core #(
   logic [9:0]  rotation;
   logic [31:0] product_cycles;
   logic [31:0] step_latency_max;
+  logic        key_word_uncredited;
+  logic        key_half_abandoned;
 
   // west port and batches
   logic              port_in_ready;
@@ -352,7 +354,9 @@ module pbs_core #(
     .key_rd_data     (key_rd_data),
     .half_full       (half_full),
     .half_release    (half_release),
-    .release_half    (release_half)
+    .release_half    (release_half),
+    .word_uncredited (key_word_uncredited),
+    .half_abandoned  (key_half_abandoned)
   );
 
   pbs_out_port u_out_port (
@@ -441,7 +445,9 @@ module pbs_core #(
     .status           (status),
     .rotation         (rotation),
     .product_cycles   (product_cycles),
-    .step_latency_max (step_latency_max)
+    .step_latency_max (step_latency_max),
+    .key_word_uncredited (key_word_uncredited),
+    .key_half_abandoned  (key_half_abandoned)
   );
 
   // no transfer at the ports while the core is in reset
diff --git a/rtl/pbs_key_port.sv b/rtl/pbs_key_port.sv
--- a/rtl/pbs_key_port.sv
+++ b/rtl/pbs_key_port.sv
@@ -21,7 +21,10 @@ module pbs_key_port (
 
   output logic [1:0]   half_full,
   input  logic         half_release,
-  input  logic         release_half
+  input  logic         release_half,
+
+  output logic         word_uncredited,
+  output logic         half_abandoned
 );
 
   localparam int GGSW_WORDS = 1024;
@@ -79,6 +82,12 @@ module pbs_key_port (
   assign position = word_first ? 10'd0 : written;
   assign last_word = position == 10'(GGSW_WORDS - 1);
 
+  // error events, counted in KEY_ERRORS: a word while the sender is up with no credit
+  // outstanding, and a partly written half abandoned by a credited key_first of any index or by
+  // the fall of key_sender_up
+  assign word_uncredited = word_valid & sender_up & (outstanding == 12'd0);
+  assign half_abandoned = (written != 10'd0) & ((credited & word_first) | ~sender_up);
+
   // the index after BK_{S-1} follows cfg_steps until the next GGSW arrives
   assign index_after_loaded = (!any_loaded || 11'(loaded_index) + 11'd1 >= 11'(cfg_steps)) ? 10'd0 : loaded_index + 10'd1;
   assign index_after_need = (11'(need_index) + 11'd1 >= 11'(cfg_steps)) ? 10'd0 : need_index + 10'd1;
