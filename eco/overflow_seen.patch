diff --git a/model/granadilla_model.py b/model/granadilla_model.py
index 54fa06f..2c1b8f2 100644
--- a/model/granadilla_model.py
+++ b/model/granadilla_model.py
@@ -188,8 +188,25 @@ def decide(merged_estimate, overflow, control, thresholds):
     return bool(control & 1) and not overflow and all(total < t for t in thresholds)
 
 
-def status_word(broadcast, overflow, decisions):
-    return ((decisions & 0xFFFF) << 16) | (int(overflow) << 1) | int(broadcast)
+def status_word(broadcast, overflow, decisions, overflow_seen=False):
+    return ((decisions & 0xFFFF) << 16) | (int(overflow_seen) << 2) | (int(overflow) << 1) | int(broadcast)
+
+
+STATUS_OVERFLOW_SEEN = 0x4
+
+
+def overflow_seen_next(seen, arrived_overflow, written=None):
+    """STATUS.OVERFLOW_SEEN after one reg_clk edge.
+
+    arrived_overflow is None when no status copy arrives at the edge, else the OVERFLOW bit of the
+    arriving status; written is the word of a write to STATUS taken at the edge, or None.
+    An arriving overflow wins over a clearing write at the same edge.
+    """
+    if arrived_overflow:
+        return True
+    if written is not None and written & STATUS_OVERFLOW_SEEN:
+        return False
+    return seen
 
 
 # rows and builds
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index b3683ab..e47a6cb 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -23,6 +23,7 @@ module register_file (
 
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_1000;
   localparam int STATUS_WIDTH = 18 + 5 * 32 + 128;
+  localparam int STATUS_OVERFLOW = 5 * 32 + 128 + 1;
 
   logic                    request_taken;
   logic                    write_taken;
@@ -48,6 +49,8 @@ module register_file (
   logic [4:0][31:0]        estimate_copy;
   logic [3:0][31:0]        rows_copy;
   logic [31:0]             read_value;
+  logic                    status_clear;
+  logic                    overflow_seen;
   logic                    config_request_sync;
   logic                    config_acknowledge;
   logic                    config_capture;
@@ -63,6 +66,7 @@ module register_file (
   assign request_taken = reg_req && !reg_ack;
   assign write_taken = request_taken && reg_write;
   assign control_write = write_taken && reg_addr == 6'h00;
+  assign status_clear = write_taken && reg_addr == 6'h08 && reg_wdata[2];
 
   always_comb
     for (int port = 0; port < 4; port++)
@@ -75,7 +79,7 @@ module register_file (
       6'h02: read_value = threshold[1];
       6'h03: read_value = threshold[2];
       6'h04: read_value = threshold[3];
-      6'h08: read_value = {status_copy[17:2], 14'd0, status_copy[1:0]};
+      6'h08: read_value = {status_copy[17:2], 13'd0, overflow_seen, status_copy[1:0]};
       6'h09: read_value = estimate_copy[4];
       6'h0A: read_value = estimate_copy[0];
       6'h0B: read_value = estimate_copy[1];
@@ -254,4 +258,14 @@ module register_file (
       {status_copy, estimate_copy, rows_copy} <= status_bus;
   end
 
+  // sticky overflow, set by an arriving status ahead of a clearing write at the same edge
+  always_ff @(posedge reg_clk) begin
+    if (reg_reset)
+      overflow_seen <= 1'b0;
+    else if (status_capture && status_bus[STATUS_OVERFLOW])
+      overflow_seen <= 1'b1;
+    else if (status_clear)
+      overflow_seen <= 1'b0;
+  end
+
 endmodule
