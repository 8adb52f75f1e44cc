--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -26,8 +26,8 @@
 
   import marlin_pkg::*;
 
-  localparam logic [31:0] VERSION_VALUE = 32'h4341_0100;
-  localparam logic [15:0] LOCK_TIMEOUT_RESET = 16'd1024;
+  localparam logic [31:0] VERSION_VALUE = 32'h4341_0101;
+  localparam logic [15:0] LOCK_TIMEOUT_RESET = 16'd4096;
   localparam int RETRY_W = $clog2(NUM_ENGINES + 1);
 
   localparam logic [9:0] ADDR_VERSION = 10'h000;
@@ -84,6 +84,7 @@
   logic [CNT_LOCK_RETRY-1:0] increment_q;
   logic [RETRY_W-1:0]        retry_count;
   logic [RETRY_W-1:0]        retry_count_q;
+  logic [32:0]               retry_sum;          // carry out selects all ones
 
   logic                      ready_sync;
   logic                      bist_sync;
@@ -314,6 +315,10 @@
     end
   end
 
+  // The retry counter saturates at all ones and holds there until func_rst_n
+  // clears it. The other counters wrap.
+  assign retry_sum = {1'b0, counter_q[CNT_LOCK_RETRY]} + 33'(retry_count_q);
+
   always_ff @(posedge clk) begin
     if (!func_rst_n) begin
       for (int index = 0; index < NUM_COUNTERS; index++) begin
@@ -323,10 +328,15 @@
       for (int index = 0; index < CNT_LOCK_RETRY; index++) begin
         counter_q[index] <= counter_q[index] + 32'(increment_q[index]);
       end
-      counter_q[CNT_LOCK_RETRY] <= counter_q[CNT_LOCK_RETRY] + 32'(retry_count_q);
+      counter_q[CNT_LOCK_RETRY] <= retry_sum[32] ? '1 : retry_sum[31:0];
     end
   end
 
+  retry_count_held: assert property (
+    @(posedge clk) disable iff (!func_rst_n)
+    !$past(func_rst_n) || counter_q[CNT_LOCK_RETRY] >= $past(counter_q[CNT_LOCK_RETRY])
+  ) else $error("CNT_LOCK_RETRY decreased without func_rst_n");
+
   // STATUS CROSSING
   sync_bit u_ready_sync (
     .clk  (pclk),
