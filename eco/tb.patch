--- a/tb/marlin_cas_tb.sv
+++ b/tb/marlin_cas_tb.sv
@@ -10,7 +10,8 @@
   localparam logic [11:0] REG_STATUS = 12'h00c;
   localparam logic [11:0] REG_SNAPSHOT = 12'h010;
   localparam logic [11:0] REG_COUNTERS = 12'h020;
-  localparam logic [31:0] VERSION = 32'h4341_0100;
+  localparam logic [31:0] VERSION = 32'h4341_0101;
+  localparam int LOCK_TIMEOUT_RESET = 4096;
   localparam logic [31:0] IDCODE = 32'h0ca5_0001;
   localparam int NUM_COUNTERS = 7;
 
@@ -1418,12 +1419,12 @@
     // RESET VALUES
     apb_expect(REG_VERSION, VERSION, "reset");
     apb_expect(REG_ENGINE_EN, 32'(all_engines), "reset");
-    apb_expect(REG_LOCK_TIMEOUT, 32'd1024, "reset");
+    apb_expect(REG_LOCK_TIMEOUT, 32'(LOCK_TIMEOUT_RESET), "reset");
     apb_expect(REG_STATUS, 32'h1, "idle");
     apb_expect(REG_SNAPSHOT, 32'h0, "reset");
     for (int index = 0; index < NUM_COUNTERS; index++)
       apb_expect(REG_COUNTERS + 12'(4 * index), 32'h0, "reset counter");
-    apb_expect(12'h00b, 32'd1024, "byte address bits 1:0 ignored");
+    apb_expect(12'h00b, 32'(LOCK_TIMEOUT_RESET), "byte address bits 1:0 ignored");
 
     // PSLVERR
     unlisted = '{12'h014, 12'h018, 12'h01c, 12'h03c, 12'h040, 12'h100, 12'h800, 12'hffc};
@@ -1511,9 +1512,9 @@
     check_counters("mixed", retries);
   endtask
 
-  // A holds a stripe while its read is delayed by 600 cycles and B waits on it, so B times out
-  // exactly when the core's lock timeout is below that.
-  task automatic timeout_case(input bit expect_timeout, input string what);
+  // A holds a stripe while its read is delayed by 600 cycles, or the given delay, and B waits on it,
+  // so B times out exactly when the core's lock timeout is below that.
+  task automatic timeout_case(input bit expect_timeout, input string what, input int delay = 600);
     ref_request_t requests [$];
     ref_outcome_t outcomes [$];
     ref_request_t request;
@@ -1521,7 +1522,7 @@
     logic [31:0]  data;
     request = stim.make(1, KIND_MATCH);
     addr = request.addr[0];
-    u_mem.read_delay[ref_beat(addr)] = 600;
+    u_mem.read_delay[ref_beat(addr)] = delay;
     requests.push_back(request);
     request = stim.on_addresses('{addr});
     request.expected[0] = requests[0].new_value[0];
@@ -1540,6 +1541,13 @@
       sb.fail($sformatf("%s: waiter ended %s", what, outcomes[1].status.name()));
   endtask
 
+  // B commits behind the shorter delay and times out behind the longer one only if the core's lock
+  // timeout lies between them, as the reset value does. B waits about 50 cycles longer than the delay.
+  task automatic reset_timeout_window(input string what);
+    timeout_case(1'b0, $sformatf("%s, holder delayed %0d", what, LOCK_TIMEOUT_RESET - 400), LOCK_TIMEOUT_RESET - 400);
+    timeout_case(1'b1, $sformatf("%s, holder delayed %0d", what, LOCK_TIMEOUT_RESET + 400), LOCK_TIMEOUT_RESET + 400);
+  endtask
+
   task automatic run_bist();
     logic [15:0]  status;
     logic [31:0]  data;
@@ -1774,6 +1782,13 @@
   task automatic run_resets();
     logic [31:0] retries;
 
+    // LOCK_TIMEOUT AT ITS RESET VALUE, AFTER THE FIRST RESET AND AFTER RST_N ALONE
+    reset_timeout_window("core LOCK_TIMEOUT after the full reset");
+    start_core_reset();
+    release_core_reset(RST_CYCLES);
+    apb_expect(REG_LOCK_TIMEOUT, 32'(LOCK_TIMEOUT_RESET), "APB reset value kept through rst_n");
+    reset_timeout_window("core LOCK_TIMEOUT after rst_n alone");
+
     // RST_N ALONE IN MID-TRAFFIC
     set_timeout(777);
     for (int pass = 0; pass < 3; pass++) begin
@@ -1805,7 +1820,7 @@
         begin
           clocks($urandom_range(300, 50));
           apb_reset(PRESET_CYCLES);
-          apb_expect(REG_LOCK_TIMEOUT, 32'd1024, "first access after presetn");
+          apb_expect(REG_LOCK_TIMEOUT, 32'(LOCK_TIMEOUT_RESET), "first access after presetn");
           apb_expect(REG_ENGINE_EN, 32'(all_engines), "after presetn");
         end
       join
@@ -1838,7 +1853,8 @@
     join
     u_tap.move(1'b0);
     check_idcode("after all resets");
-    apb_expect(REG_LOCK_TIMEOUT, 32'd1024, "after all resets");
+    apb_expect(REG_LOCK_TIMEOUT, 32'(LOCK_TIMEOUT_RESET), "after all resets");
+    reset_timeout_window("core LOCK_TIMEOUT after all resets");
     send_mixed(30);
     wait_idle(20000, "after all resets");
     check_counters("after all resets", retries);
--- a/tb/control_x_tb.sv
+++ b/tb/control_x_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] REG_VERSION = 12'h000;
   localparam logic [11:0] REG_LOCK_TIMEOUT = 12'h008;
   localparam logic [11:0] REG_UNMAPPED = 12'h0fc;
-  localparam logic [31:0] VERSION = 32'h4341_0100;
+  localparam logic [31:0] VERSION = 32'h4341_0101;
   localparam logic [31:0] LOCK_TIMEOUT = 32'h0000_0200;
   localparam logic [31:0] IDCODE = 32'h0ca5_0001;
   localparam logic [31:0] TRANSACTION_ID = 32'h0000_0c5a;
