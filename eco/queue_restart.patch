diff --git a/rtl/replication_queue.sv b/rtl/replication_queue.sv
index e2c0163..54332b1 100644
--- a/rtl/replication_queue.sv
+++ b/rtl/replication_queue.sv
@@ -49,6 +49,8 @@ module replication_queue (
   logic [9:0]   read_pointer;
   logic [9:0]   stored;
   logic [9:0]   committed;
+  logic         restart;
+  logic         fill_high;
   logic         uncommitted;
   logic         word_complete;
   logic [127:0] word_low;
@@ -76,7 +78,12 @@ module replication_queue (
   assign uncommitted = fill_pointer != commit_pointer;
   assign word_complete = uncommitted && !fill_pointer[0];
 
-  assign in_ready = stored != 10'd512;
+  // An empty queue starts again at word 0, so that a build that fills it starts on a word boundary. With an
+  // odd read pointer the queue takes one row less: the row that would fill it shares a word with the unread
+  // row at the read pointer, and the whole word is written.
+  assign restart = stored == 10'd0 && !read_pending;
+  assign fill_high = fill_pointer[0] && !restart;
+  assign in_ready = stored != 10'd512 && !(read_pointer[0] && stored == 10'd511);
   assign accept = in_valid && in_ready;
 
   assign read_rows = (read_pointer[0] || committed == 10'd1) ? 2'd1 : 2'd2;
@@ -91,6 +98,10 @@ module replication_queue (
       commit_pointer <= '0;
       read_pointer <= '0;
       read_pending <= 1'b0;
+    end else if (restart) begin
+      fill_pointer <= {9'd0, accept};
+      commit_pointer <= '0;
+      read_pointer <= '0;
     end else begin
       if (accept)
         fill_pointer <= fill_pointer + 10'd1;
@@ -111,14 +122,14 @@ module replication_queue (
 
   clock_gate u_low_gate (
     .clk        (clk),
-    .enable     (accept && !fill_pointer[0]),
+    .enable     (accept && !fill_high),
     .test_enable(scan_en),
     .gated_clk  (low_clk)
   );
 
   clock_gate u_high_gate (
     .clk        (clk),
-    .enable     (accept && fill_pointer[0]),
+    .enable     (accept && fill_high),
     .test_enable(scan_en),
     .gated_clk  (high_clk)
   );
@@ -147,6 +158,6 @@ module replication_queue (
   assign out_dest_second[0] = ^(out_row_second[63:0] & DEST_TERM0[63:0]) ^ DEST_TERM0[64];
   assign out_dest_second[1] = ^(out_row_second[63:0] & DEST_TERM1[63:0]) ^ DEST_TERM1[64];
 
-  assign empty = stored == 10'd0 && !read_pending;
+  assign empty = restart;
 
 endmodule
