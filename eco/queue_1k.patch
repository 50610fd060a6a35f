diff --git a/model/granadilla_model.py b/model/granadilla_model.py
index 2c1b8f2..35b1e85 100644
--- a/model/granadilla_model.py
+++ b/model/granadilla_model.py
@@ -195,6 +195,11 @@ def status_word(broadcast, overflow, decisions, overflow_seen=False):
 STATUS_OVERFLOW_SEEN = 0x4
 
 
+def queue_rows_register(queue_rows=QUEUE_ROWS):
+    """QUEUE_ROWS at 0x12; parts with 512-row queues leave the address unmapped."""
+    return 0 if queue_rows == 512 else queue_rows
+
+
 def overflow_seen_next(seen, arrived_overflow, written=None):
     """STATUS.OVERFLOW_SEEN after one reg_clk edge.
 
@@ -239,10 +244,11 @@ class Build:
     ended: list = field(default_factory=lambda: [False] * LANES)
     control: int = CONTROL_RESET
     thresholds: tuple = (THRESHOLD_RESET,) * PORTS
+    queue_rows: int = QUEUE_ROWS
 
     @property
     def overflow(self):
-        return any(len(rows) > QUEUE_ROWS for rows in self.rows)
+        return any(len(rows) > self.queue_rows for rows in self.rows)
 
     @property
     def decided(self):
@@ -278,17 +284,17 @@ class Build:
         }
 
 
-def assign_builds(lanes, configs=None):
+def assign_builds(lanes, configs=None, queue_rows=QUEUE_ROWS):
     """Split each lane's input sequence of (code, key, payload) into builds.
 
     configs maps a build number to (control, thresholds) when they differ from
-    the reset values.
+    the reset values. queue_rows is the depth of each lane's queue.
     """
     builds = []
 
     def get(number):
         while len(builds) <= number:
-            build = Build(len(builds))
+            build = Build(len(builds), queue_rows=queue_rows)
             if configs and build.number in configs:
                 build.control, build.thresholds = configs[build.number]
             builds.append(build)
diff --git a/rtl/phase_control.sv b/rtl/phase_control.sv
index b89dd92..9755f1a 100644
--- a/rtl/phase_control.sv
+++ b/rtl/phase_control.sv
@@ -48,7 +48,7 @@ module phase_control (
   // per-lane build state
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
     assign starts[lane] = !open[lane] && !started_next[lane];
-    assign overflow_row[lane] = take_row[lane] && !starts[lane] && rows[lane] == 32'd512;
+    assign overflow_row[lane] = take_row[lane] && !starts[lane] && rows[lane] == 32'd1024;
     assign next_allowed[lane] = phase == PROBE && starts[lane];
     assign lane_rows[32 * lane +: 32] = rows[lane];
 
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index e47a6cb..6dfe027 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -22,6 +22,7 @@ module register_file (
 );
 
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_1000;
+  localparam logic [31:0] QUEUE_ROWS = 32'h0000_0400;
   localparam int STATUS_WIDTH = 18 + 5 * 32 + 128;
   localparam int STATUS_OVERFLOW = 5 * 32 + 128 + 1;
 
@@ -89,6 +90,7 @@ module register_file (
       6'h0F: read_value = rows_copy[1];
       6'h10: read_value = rows_copy[2];
       6'h11: read_value = rows_copy[3];
+      6'h12: read_value = QUEUE_ROWS;
       default: read_value = '0;
     endcase
   end
diff --git a/rtl/replication_queue.sv b/rtl/replication_queue.sv
index e2c0163..2cb138a 100644
--- a/rtl/replication_queue.sv
+++ b/rtl/replication_queue.sv
@@ -44,11 +44,13 @@ module replication_queue (
   localparam logic [64:0] DEST_TERM1 = crc_term(5'd1);
 
   logic         reset_n;
-  logic [9:0]   fill_pointer;
-  logic [9:0]   commit_pointer;
-  logic [9:0]   read_pointer;
-  logic [9:0]   stored;
-  logic [9:0]   committed;
+  logic [10:0]  fill_pointer;
+  logic [10:0]  commit_pointer;
+  logic [10:0]  read_pointer;
+  logic [10:0]  stored;
+  logic [10:0]  committed;
+  logic         restart;
+  logic         fill_high;
   logic         uncommitted;
   logic         word_complete;
   logic [127:0] word_low;
@@ -76,12 +78,17 @@ module replication_queue (
   assign uncommitted = fill_pointer != commit_pointer;
   assign word_complete = uncommitted && !fill_pointer[0];
 
-  assign in_ready = stored != 10'd512;
+  // An empty queue starts again at word 0, so that a build that fills it starts on a word boundary. With an
+  // odd read pointer the queue takes one row less: the row that would fill it shares a word with the unread
+  // row at the read pointer, and the whole word is written.
+  assign restart = stored == 11'd0 && !read_pending;
+  assign fill_high = fill_pointer[0] && !restart;
+  assign in_ready = stored != 11'd1024 && !(read_pointer[0] && stored == 11'd1023);
   assign accept = in_valid && in_ready;
 
-  assign read_rows = (read_pointer[0] || committed == 10'd1) ? 2'd1 : 2'd2;
+  assign read_rows = (read_pointer[0] || committed == 11'd1) ? 2'd1 : 2'd2;
   assign space_needed = {1'b0, read_rows} + (read_pending ? (read_pair ? 3'd2 : 3'd1) : 3'd0);
-  assign read_wanted = drain_enable && committed != 10'd0 && space_needed <= buffer_space;
+  assign read_wanted = drain_enable && committed != 11'd0 && space_needed <= buffer_space;
   assign write_now = word_complete || (uncommitted && !read_wanted);
   assign read_now = read_wanted && !write_now;
 
@@ -91,13 +98,17 @@ module replication_queue (
       commit_pointer <= '0;
       read_pointer <= '0;
       read_pending <= 1'b0;
+    end else if (restart) begin
+      fill_pointer <= {10'd0, accept};
+      commit_pointer <= '0;
+      read_pointer <= '0;
     end else begin
       if (accept)
-        fill_pointer <= fill_pointer + 10'd1;
+        fill_pointer <= fill_pointer + 11'd1;
       if (write_now)
         commit_pointer <= fill_pointer;
       if (read_now)
-        read_pointer <= read_pointer + 10'(read_rows);
+        read_pointer <= read_pointer + 11'(read_rows);
       read_pending <= read_now;
     end
   end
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
@@ -133,7 +144,7 @@ module replication_queue (
     .clk       (clk),
     .enable    (write_now || read_now),
     .write     (write_now),
-    .address   (write_now ? commit_pointer[8:1] : read_pointer[8:1]),
+    .address   (write_now ? commit_pointer[9:1] : read_pointer[9:1]),
     .write_data({word_high, word_low}),
     .read_data (read_data)
   );
@@ -147,6 +158,6 @@ module replication_queue (
   assign out_dest_second[0] = ^(out_row_second[63:0] & DEST_TERM0[63:0]) ^ DEST_TERM0[64];
   assign out_dest_second[1] = ^(out_row_second[63:0] & DEST_TERM1[63:0]) ^ DEST_TERM1[64];
 
-  assign empty = stored == 10'd0 && !read_pending;
+  assign empty = restart;
 
 endmodule
diff --git a/rtl/sram_queue.sv b/rtl/sram_queue.sv
index 61cda03..522379f 100644
--- a/rtl/sram_queue.sv
+++ b/rtl/sram_queue.sv
@@ -2,18 +2,37 @@ module sram_queue (
   input  logic         clk,
   input  logic         enable,
   input  logic         write,
-  input  logic [7:0]   address,
+  input  logic [8:0]   address,
   input  logic [255:0] write_data,
   output logic [255:0] read_data
 );
 
-  fakeram7_256x256 u_macro (
+  logic         read_high;
+  logic [255:0] low_data;
+  logic [255:0] high_data;
+
+  // words 0 to 255 in the low macro, 256 to 511 in the high one
+  always_ff @(posedge clk)
+    read_high <= address[8];
+
+  fakeram7_256x256 u_low (
+    .clk    (clk),
+    .ce_in  (enable && !address[8]),
+    .we_in  (write),
+    .addr_in(address[7:0]),
+    .wd_in  (write_data),
+    .rd_out (low_data)
+  );
+
+  fakeram7_256x256 u_high (
     .clk    (clk),
-    .ce_in  (enable),
+    .ce_in  (enable && address[8]),
     .we_in  (write),
-    .addr_in(address),
+    .addr_in(address[7:0]),
     .wd_in  (write_data),
-    .rd_out (read_data)
+    .rd_out (high_data)
   );
 
+  assign read_data = read_high ? high_data : low_data;
+
 endmodule
diff --git a/tb/granadilla_tb.sv b/tb/granadilla_tb.sv
index 4a17340..c57fe3c 100644
--- a/tb/granadilla_tb.sv
+++ b/tb/granadilla_tb.sv
@@ -788,6 +788,8 @@ module granadilla_tb;
       expected = reg_control;
     else if (address >= ADDR_THRESHOLD && address < ADDR_THRESHOLD + 4)
       expected = reg_threshold[address - ADDR_THRESHOLD];
+    else if (address == ADDR_QUEUE_ROWS)
+      expected = QUEUE_ROWS == 512 ? 32'd0 : QUEUE_ROWS;
     else
       expected = 32'd0;
     if (value != expected)
@@ -1363,8 +1365,9 @@ module granadilla_tb;
   task automatic run_workload();
     ready_one_in_four = 1'b1;
     wait_ready();
+    // 788 rows a lane past the queue scatter while the build goes on
     for (int lane = 0; lane < LANES; lane++) begin
-      push_build(lane, 1300);
+      push_build(lane, QUEUE_ROWS + 788);
       push_probes(lane, 1000);
     end
     wait_idle(30000);
@@ -1403,14 +1406,25 @@ module granadilla_tb;
     int id;
     int first;
     int held [4] = '{0, 0, 0, 0};
+    int whole;
     measure_build = epoch_base;
+    write_thresholds(2 * LANES * QUEUE_ROWS);
     wait_ready();
     for (int lane = 0; lane < LANES; lane++) begin
-      push_build(lane, 512);
+      push_build(lane, QUEUE_ROWS);
       push_probes(lane, 300);
     end
     wait_idle();
     expect_mode(epoch_base, 1'b1);
+    if (guarded_estimate(build_merged[epoch_base], 3'd1) >= 2 * LANES * QUEUE_ROWS)
+      fail($sformatf("bench: estimate %0d of the full queues is not clearly under the thresholds",
+                     build_merged[epoch_base]));
+    whole = 0;
+    for (int k = 0; k < row_count; k++)
+      if (row_build[k] == measure_build && !row_probe[k] && row_ports[k] == 4'hF)
+        whole++;
+    if (whole != LANES * QUEUE_ROWS)
+      fail($sformatf("%0d rows of the full queues reached all four engines, not %0d", whole, LANES * QUEUE_ROWS));
     least = 1.0e9;
     for (int port = 0; port < PORTS; port++) begin
       if (broadcast_count[port] != 4 * QUEUE_ROWS)
@@ -1420,6 +1434,7 @@ module granadilla_tb;
         least = rate;
     end
     $display("FIGURE broadcast_rows_per_cycle %.3f", least);
+    $display("FIGURE broadcast_build_rows %0d", whole);
     for (int port = 0; port < PORTS; port++)
       if (broadcast_last[port] - broadcast_first[port] + 1 != broadcast_count[port])
         fail($sformatf("engine%0d took %0d cycles for its %0d broadcast rows", port,
@@ -1469,6 +1484,58 @@ module granadilla_tb;
         fail($sformatf("stalled engine%0d held only %0d rows, too few to rank it after engine3", port,
                        held[port]));
     wait_decision();
+
+    run_queue_wrap();
+  endtask
+
+  // the full queues leave every row pointer at row 0, so these builds put the ends of builds on
+  // both sides of the macro boundary at row QUEUE_ROWS / 2 and of the wrap, and wrap each lane
+  // at a different place: inside a build, between builds and between the two rows of a build
+  task automatic run_queue_wrap();
+    int half;
+    int build;
+    int start;
+    int sizes [3][4];
+    half = QUEUE_ROWS / 2;
+    sizes[0] = '{half - 1, half, half + 1, half / 2 + 1};
+    sizes[1] = '{half + 88, half + 1, half - 2, 3 * half / 2 - 1};
+    sizes[2] = '{301, 100, 2, 100};
+    build = fresh_build();
+    for (int lane = 0; lane < LANES; lane++)
+      for (int number = 0; number < 3; number++)
+        push_build(lane, sizes[number][lane]);
+
+    // lane 2 then fills its queue exactly from row 1, so that the first and the last row of the
+    // build share a word
+    push_build(2, QUEUE_ROWS);
+
+    // and from row 1 again overflows the build after it while the engines, stalled, hold the other
+    // lanes' probe rows, so that its queue drains by hash from a full queue
+    push_build(2, QUEUE_ROWS + 1);
+    for (int lane = 0; lane < LANES; lane++)
+      if (lane != 2) begin
+        push_build(lane, 0);
+        push_probes(lane, 300);
+        push_build(lane, 0);
+        push_probes(lane, 10);
+      end
+    wait_port_rows(0, build + 3, 1 << 30);
+    for (int port = 0; port < PORTS; port++)
+      stall[port] = 1'b1;
+    start = cycle;
+    while (!build_overflow[build + 4] && cycle - start < 4 * QUEUE_ROWS)
+      @(posedge clk);
+    wait_cycles(40);
+    if (lane_build[0] != build + 3 || lane_build[1] != build + 3 || lane_build[3] != build + 3)
+      fail($sformatf("bench: the probe phase of %s ended before %s overflowed", build_name(build + 3),
+                     build_name(build + 4)));
+    for (int port = 0; port < PORTS; port++)
+      stall[port] = 1'b0;
+    wait_idle(4 * QUEUE_ROWS);
+    for (int number = 0; number < 4; number++)
+      expect_mode(build + number, 1'b1);
+    expect_mode(build + 4, 1'b0);
+    wait_decision();
   endtask
 
   task automatic run_latency();
@@ -1500,7 +1567,7 @@ module granadilla_tb;
     push_build(0, 3000);
     push_build(1, 0);
     push_build(2, 299, 0, 1'b0);
-    push_build(3, 512);
+    push_build(3, QUEUE_ROWS);
     wait (build_overflow[build]);
     wait_cycles(300);
     push(2, CODE_LAST, random_word());
@@ -1524,8 +1591,8 @@ module granadilla_tb;
     expect_overflow_seen(1'b1, "after a build without overflow that follows an overflowed one");
     run_overflow_seen_writes();
 
-    // 512 rows stay in broadcast, 3000 on lane 3 overflow and take its estimate past linear counting
-    push_build(0, 512);
+    // a full queue stays in broadcast, 3000 rows on lane 3 overflow and take its estimate past linear counting
+    push_build(0, QUEUE_ROWS);
     for (int lane = 1; lane < LANES; lane++)
       push_build(lane, 0);
     for (int lane = 0; lane < LANES; lane++)
@@ -1533,7 +1600,7 @@ module granadilla_tb;
     wait_idle();
     expect_mode(build + 2, 1'b1);
     wait_decision();
-    expect_overflow_seen(1'b0, "after a build of 512 rows that follows a clearing write");
+    expect_overflow_seen(1'b0, "after a build that fills one queue and follows a clearing write");
     push_build(3, 3000);
     for (int lane = 0; lane < 3; lane++)
       push_build(lane, 10);
@@ -1544,6 +1611,19 @@ module granadilla_tb;
     wait_decision();
     expect_overflow_seen(1'b1, "after a build that overflowed on lane 3");
 
+    // one row past the queue on lane 2 alone
+    reg_write_value(ADDR_STATUS, STATUS_OVERFLOW_SEEN);
+    push_build(2, QUEUE_ROWS + 1);
+    for (int lane = 0; lane < LANES; lane++)
+      if (lane != 2)
+        push_build(lane, 8);
+    for (int lane = 0; lane < LANES; lane++)
+      push_probes(lane, 20);
+    wait_idle();
+    expect_mode(build + 4, 1'b0);
+    wait_decision();
+    expect_overflow_seen(1'b1, "after a build that overflowed by one row on lane 2");
+
     run_overflow_seen_resets();
   endtask
 
@@ -1933,7 +2013,7 @@ module granadilla_tb;
     for (int lane = 0; lane < LANES; lane++)
       push_build(lane, 100);
     push_probes(0, 20);
-    push_build(0, 600);
+    push_build(0, QUEUE_ROWS + 88);
     for (int lane = 1; lane < LANES; lane++) begin
       push_probes(lane, 150);
       push_build(lane, 0);
@@ -2477,6 +2557,71 @@ module granadilla_tb;
     if (first_ready_transfers - first_transfers != 6 * LANES)
       fail($sformatf("%0d of %0d lanes took a row at the first edge of row_tready after a core reset",
                      first_ready_transfers - first_transfers, 6 * LANES));
+
+    run_reset_held_queues();
+  endtask
+
+  task automatic wait_lanes_taken(input int taken [4], input int count);
+    for (int lane = 0; lane < LANES; lane++)
+      while (lane_build_count[lane] - taken[lane] < count)
+        @(posedge clk);
+  endtask
+
+  // each reset alone while rows still flow into queues that hold more than half their rows,
+  // so that every queue's pointers have crossed into the high macro
+  task automatic run_reset_held_queues();
+    int held;
+    int taken [4];
+    int first_transfers;
+    int first_edge;
+    int build;
+    bit [31:0] data;
+    held = QUEUE_ROWS / 2 + 100;
+    first_transfers = first_ready_transfers;
+
+    // core reset, then a row at the first edge of row_tready and a read in the first reg_clk cycle
+    taken = lane_build_count;
+    for (int lane = 0; lane < LANES; lane++) begin
+      push_build(lane, held, 0, 1'b0);
+      push_build(lane, 60, 3, 1'b0);
+    end
+    wait_lanes_taken(taken, held + 10);
+    core_reset(4);
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_items[lane].delete();
+      push_build(lane, QUEUE_ROWS / 2 + 20);
+      push_probes(lane, 10);
+    end
+    wait_cycles(2);
+    #0.01;
+    first_edge = reg_cycle;
+    reg_access(1'b0, ADDR_QUEUE_ROWS, 32'd0, data, 1'b0, 1'b1);
+    if (reg_last_take != first_edge)
+      fail($sformatf("read after the core reset taken at reg_clk edge %0d, not %0d", reg_last_take, first_edge));
+    wait_idle();
+    expect_mode(epoch_base, 1'b1);
+    wait_decision();
+    if (first_ready_transfers - first_transfers != LANES)
+      fail($sformatf("%0d of %0d lanes took a row at the first edge of row_tready after a core reset",
+                     first_ready_transfers - first_transfers, LANES));
+
+    // register reset with a read held through it; the thresholds written before it would scatter
+    write_thresholds(32'd100);
+    build = fresh_build();
+    taken = lane_build_count;
+    for (int lane = 0; lane < LANES; lane++) begin
+      push_build(lane, held, 0, 1'b0);
+      push_build(lane, 60, 3, 1'b0);
+    end
+    wait_lanes_taken(taken, held + 10);
+    reg_reset_with_request(5, ADDR_QUEUE_ROWS);
+    for (int lane = 0; lane < LANES; lane++) begin
+      push(lane, CODE_LAST, random_word());
+      push_probes(lane, 10);
+    end
+    wait_idle();
+    expect_mode(build, 1'b1);
+    wait_decision();
   endtask
 
   task automatic run_dense();
@@ -2983,12 +3128,14 @@ module granadilla_tb;
     case (test_name)
       "workload": watchdog_cycles = 30000;
       "scatter": watchdog_cycles = 12000;
-      "broadcast": watchdog_cycles = 12000;
+      "broadcast": watchdog_cycles = 30000;
       "latency": watchdog_cycles = 8000;
       "backtoback": watchdog_cycles = 50000;
       "review2": watchdog_cycles = 60000;
       "registers": watchdog_cycles = 120000;
       "dense": watchdog_cycles = 80000;
+      "overflow": watchdog_cycles = 60000;
+      "reset": watchdog_cycles = 60000;
       "recovery": watchdog_cycles = 400000;
       default: watchdog_cycles = 40000;
     endcase
diff --git a/tb/granadilla_tb_pkg.sv b/tb/granadilla_tb_pkg.sv
index 16de7e3..39a0768 100644
--- a/tb/granadilla_tb_pkg.sv
+++ b/tb/granadilla_tb_pkg.sv
@@ -5,7 +5,7 @@ package granadilla_tb_pkg;
   localparam int LANES = 4;
   localparam int PORTS = 4;
   localparam int REGISTERS = 1024;
-  localparam int QUEUE_ROWS = 512;
+  localparam int QUEUE_ROWS = 1024;
   localparam logic [31:0] CRC32_REFLECTED = 32'hEDB88320;
   localparam logic [31:0] CRC32C_REFLECTED = 32'h82F63B78;
   localparam logic [31:0] FINALIZER_MULTIPLIER = 32'h045D9F3B;
@@ -23,6 +23,7 @@ package granadilla_tb_pkg;
   localparam logic [5:0] ADDR_MERGED = 6'h09;
   localparam logic [5:0] ADDR_LANE_ESTIMATE = 6'h0A;
   localparam logic [5:0] ADDR_LANE_ROWS = 6'h0E;
+  localparam logic [5:0] ADDR_QUEUE_ROWS = 6'h12;
   localparam logic [31:0] STATUS_OVERFLOW_SEEN = 32'h0000_0004;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
   localparam logic [31:0] CONTROL_MASK = 32'h0000_000F;
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index f473f3f..bcfdb83 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -5,7 +5,10 @@ import pytest
 
 import generate_vectors
 import granadilla_model as model
-from granadilla_model import CODE_BUILD, CODE_LAST, CODE_MARKER, CODE_PROBE
+from granadilla_model import CODE_BUILD, CODE_LAST, CODE_MARKER, CODE_PROBE, LANES
+
+# the released parts' queue and the derivative's
+QUEUE_DEPTHS = [512, 1024]
 
 
 # hashes
@@ -263,15 +266,16 @@ def test_overflow_seen_arrival_wins_over_a_clear_at_the_same_edge(seen):
     assert not model.overflow_seen_next(model.overflow_seen_next(seen, True), None, 0x4)
 
 
-def test_overflow_seen_over_builds():
+@pytest.mark.parametrize("depth", QUEUE_DEPTHS)
+def test_overflow_seen_over_builds(depth):
     marker = [(CODE_MARKER, 0, 0)]
     lanes = [
-        rows(0, 513) + rows(0, 100, start=1000) + rows(0, 512, start=2000) + rows(0, 10, start=3000),
-        marker + rows(1, 100, start=1000) + marker + rows(1, 10, start=3000),
-        marker + rows(2, 100, start=1000) + marker + rows(2, 10, start=3000),
-        marker + rows(3, 100, start=1000) + marker + rows(3, 3000, start=3000),
+        rows(0, depth + 1) + rows(0, 100, start=5000) + rows(0, depth, start=6000) + rows(0, 10, start=8000),
+        marker + rows(1, 100, start=5000) + marker + rows(1, 10, start=8000),
+        marker + rows(2, 100, start=5000) + marker + rows(2, 10, start=8000),
+        marker + rows(3, 100, start=5000) + marker + rows(3, 3000, start=8000),
     ]
-    builds = model.assign_builds(lanes)
+    builds = model.assign_builds(lanes, queue_rows=depth)
     assert [build.overflow for build in builds] == [True, False, False, True]
     seen = False
     readings = []
@@ -325,6 +329,59 @@ def test_overflow_at_513th_row():
     assert not model.assign_builds([rows(0, 512)] + [[(CODE_MARKER, 0, 0)]] * 3)[0].overflow
 
 
+@pytest.mark.parametrize("depth", QUEUE_DEPTHS)
+def test_overflow_at_the_row_past_the_queue(depth):
+    marker = [(CODE_MARKER, 0, 0)]
+    over = model.assign_builds([rows(0, depth + 1)] + [marker] * 3, queue_rows=depth)[0]
+    assert over.overflow and not over.broadcast
+    assert over.registers(1)[0x08] == 0x00010002
+    full = model.assign_builds([marker, marker, marker, rows(3, depth)], queue_rows=depth)[0]
+    assert not full.overflow and full.broadcast
+    assert full.registers(1)[0x08] == 0x00010001
+
+
+def test_derivative_build_overflows_a_released_queue():
+    lanes = [rows(lane, 600, start=1000 * lane) for lane in range(4)]
+    assert model.assign_builds(lanes, queue_rows=512)[0].overflow
+    assert not model.assign_builds(lanes, queue_rows=1024)[0].overflow
+    assert model.assign_builds(lanes)[0].overflow
+
+
+def random_build(generator, count):
+    return [[(CODE_LAST if i == count - 1 else CODE_BUILD, generator.getrandbits(64),
+              (lane << 32) | i) for i in range(count)] for lane in range(LANES)]
+
+
+@pytest.mark.parametrize("depth", QUEUE_DEPTHS)
+def test_broadcast_of_a_full_queue_on_every_lane(depth):
+    lanes = random_build(random.Random(depth), depth)
+    for lane in range(LANES):
+        lanes[lane] += probes(lane, 30, start=10**6 + 1000 * lane)
+    thresholds = (2 * LANES * depth,) * 4
+    builds = model.assign_builds(lanes, {0: (model.CONTROL_RESET, thresholds)}, queue_rows=depth)
+    merged, _ = builds[0].estimates()
+    assert merged + (merged >> 2) < thresholds[0]
+    assert not builds[0].overflow and builds[0].broadcast
+    streams = model.reference_streams(builds)
+    order = [row.data for lane_rows in builds[0].rows for row in lane_rows]
+    for stream in streams:
+        assert [data for code, data in stream if code == CODE_BUILD] == order
+    assert len(order) == LANES * depth
+    assert model.check_ports(builds, streams) == []
+    streams[2].pop(depth + 7)
+    assert model.check_ports(builds, streams) != []
+    if depth > 512:
+        released = model.assign_builds(lanes, {0: (model.CONTROL_RESET, thresholds)}, queue_rows=512)
+        assert released[0].overflow and not released[0].broadcast
+
+
+@pytest.mark.parametrize("depth", QUEUE_DEPTHS)
+def test_queue_rows_register(depth):
+    assert model.queue_rows_register(depth) == (0 if depth == 512 else depth)
+    assert model.queue_rows_register() == 0
+    assert model.queue_rows_register(1024) == 0x00000400
+
+
 def scenario(broadcast):
     lanes = [rows(lane, 40, start=1000 * lane) + probes(lane, 30, start=10**6 + 1000 * lane)
              + rows(lane, 5, start=5000 + 1000 * lane) + probes(lane, 3, start=10**7 + 1000 * lane)
@@ -446,11 +503,13 @@ def test_undecided_build_is_not_delivered():
     assert model.check_ports(builds, streams) != []
 
 
-def test_overflowed_open_build_drains_by_hash():
-    lanes = [rows(0, 600, last=False)] + [rows(lane, 3, last=False) for lane in range(1, 4)]
-    builds = model.assign_builds(lanes)
+@pytest.mark.parametrize("depth", QUEUE_DEPTHS)
+def test_overflowed_open_build_drains_by_hash(depth):
+    lanes = [rows(0, depth + 88, last=False)] + [rows(lane, 3, last=False) for lane in range(1, 4)]
+    builds = model.assign_builds(lanes, queue_rows=depth)
+    assert builds[0].overflow and not builds[0].decided
     streams = model.reference_streams(builds)
-    assert sum(len(s) for s in streams) == 609
+    assert sum(len(s) for s in streams) == depth + 97
     assert all(code == CODE_BUILD for s in streams for code, _ in s)
     assert model.check_ports(builds, streams) == []
 
