diff --git a/rtl/exchange.sv b/rtl/exchange.sv
index 5b1ed76..1d55f58 100644
--- a/rtl/exchange.sv
+++ b/rtl/exchange.sv
@@ -105,10 +105,11 @@ module exchange #(
       .load     (partition_load[8*port +: 8])
     );
 
-    // the port slice takes the reset one edge ahead of the rest so that tvalid is already low at edge R+2
+    // The port slice takes the reset one edge ahead of the rest so that tvalid is already low at edge R+2, and
+    // stays in reset until the partition buffers have left it, so that a one-cycle reset loads nothing from them.
     engine_output u_output (
       .clk     (clk),
-      .rst_n   (rst_n),
+      .rst_n   (rst_n && reset_n),
       .scan_en (scan_en),
       .in_valid(partition_valid[port]),
       .in_row  (partition_row[port]),
diff --git a/rtl/phase_control.sv b/rtl/phase_control.sv
index b89dd92..ce71ae2 100644
--- a/rtl/phase_control.sv
+++ b/rtl/phase_control.sv
@@ -137,7 +137,8 @@ module phase_control (
 
   assign drain_enable = phase == DRAIN || (build_overflow && (phase == BUILD || phase == DECIDE));
 
+  // the edge after a reset looks back at the reset edge, where the mode returns to its reset value
   mode_change_when_empty: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
-    $changed(mode_broadcast) |-> $past(probe_busy) == 4'd0);
+    $past(reset_n) && $changed(mode_broadcast) |-> $past(probe_busy) == 4'd0);
 
 endmodule
