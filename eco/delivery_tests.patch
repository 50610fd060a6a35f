diff --git a/tb/granadilla_tb.sv b/tb/granadilla_tb.sv
--- a/tb/granadilla_tb.sv
+++ b/tb/granadilla_tb.sv
@@ -247,6 +247,8 @@ module granadilla_tb;
   bit core_waits_for_registers = 1'b0;
   bit [3:0] ready_awaited = '0;
   int first_ready_transfers = 0;
+  // transfers taken at the row ports since the last core reset
+  int epoch_transfers = 0;
 
   // scoreboard functions
 
@@ -266,6 +268,7 @@ module granadilla_tb;
     epoch_base = next_build;
     next_build = epoch_base + 1;
     epoch_decisions = 0;
+    epoch_transfers = 0;
     for (int i = 0; i < row_count; i++)
       row_live[i] = 1'b0;
     row_by_payload.delete();
@@ -452,6 +455,7 @@ module granadilla_tb;
     int build;
     int id;
     build = lane_build[lane];
+    epoch_transfers++;
     if (code == CODE_PROBE) begin
       // only the probe row that ends an open build is taken ahead of the decision and the markers
       if (lane_open[lane]) begin
@@ -814,6 +818,19 @@ module granadilla_tb;
       end
   endfunction
 
+  // names what an engine port offers among the rows of every epoch
+  function automatic string offered_row(input int port);
+    for (int id = row_count - 1; id >= 0; id--)
+      if (row_data[id] == engine_tdata[port]) begin
+        if (row_probe[id])
+          return $sformatf(", offering a probe row of row%0d in %s, row %0d of the lane", row_lane[id],
+                           build_name(row_build[id]), row_sequence[id]);
+        return $sformatf(", offering build row %0d of row%0d in %s", row_position[id], row_lane[id],
+                         build_name(row_build[id]));
+      end
+    return $sformatf(", offering code %b with tdata %h", engine_tuser[port], engine_tdata[port]);
+  endfunction
+
   // core monitor
 
   bit [3:0] row_accepted = '0;
@@ -871,12 +888,15 @@ module granadilla_tb;
         continue;
       if (quiet) begin
         if (engine_tvalid[port] !== 1'b0)
-          fail($sformatf("engine%0d_tvalid not low %0d cycles after core reset was sampled low", port,
-                         cycle - core_reset_edge));
+          fail($sformatf("engine%0d_tvalid not low %0d cycles after core reset was sampled low%s", port,
+                         cycle - core_reset_edge, engine_tvalid[port] === 1'b1 ? offered_row(port) : ""));
         continue;
       end
       if ($isunknown(engine_tvalid[port]))
         fail($sformatf("engine%0d_tvalid unknown", port));
+      if (engine_tvalid[port] === 1'b1 && epoch_transfers == 0)
+        fail($sformatf("engine%0d_tvalid high %0d cycles after core reset was sampled low, before any row was taken%s",
+                       port, cycle - core_reset_edge, offered_row(port)));
       if (engine_valid_before[port] && !engine_ready_before[port]
           && !(core_reset_seen && cycle == core_reset_edge + RESET_QUIET_EDGE)) begin
         if (engine_tvalid[port] !== 1'b1)
@@ -2058,6 +2078,72 @@ module granadilla_tb;
       end
   endtask
 
+  // every build row of a full queue reached all four engines, in order as deliver() checks
+  function automatic void expect_whole_lane(input int build, input int lane);
+    int id;
+    int whole;
+    int first_missing;
+    whole = 0;
+    first_missing = -1;
+    for (int k = 0; k < build_rows[build][lane]; k++) begin
+      id = lane_builds[lane][build_first[build][lane] + k];
+      if (row_ports[id] == 4'hF)
+        whole++;
+      else if (first_missing < 0)
+        first_missing = k;
+    end
+    if (build_rows[build][lane] != QUEUE_ROWS || whole != QUEUE_ROWS)
+      fail($sformatf("%0d of the %0d build rows of row%0d in %s reached all four engines, expected %0d%s", whole,
+                     build_rows[build][lane], lane, build_name(build), QUEUE_ROWS,
+                     first_missing < 0 ? "" : $sformatf(", the first missing is build row %0d", first_missing)));
+  endfunction
+
+  // a build that fills a queue whose read pointer is odd, so that its last row shares a word with its first
+  task automatic run_odd_read_pointer();
+    int build;
+    write_thresholds(THRESHOLD_RESET);
+    reg_write_value(ADDR_CONTROL, CONTROL_RESET);
+
+    // a one-row build on lane 0, then a full one
+    core_reset(4);
+    wait_ready();
+    build = epoch_base;
+    push(0, CODE_LAST, random_word());
+    for (int lane = 1; lane < LANES; lane++)
+      push_build(lane, 0);
+    wait_idle();
+    expect_mode(build, 1'b1);
+    push_build(0, QUEUE_ROWS);
+    for (int lane = 1; lane < LANES; lane++)
+      push_build(lane, 0);
+    wait_idle(8 * QUEUE_ROWS);
+    expect_mode(build + 1, 1'b1);
+    expect_whole_lane(build + 1, 0);
+    wait_decision();
+
+    // Lane 1 starts 212 cycles before lane 0 overflows. Nine of its rows then pass through its queue, and the
+    // last seven arrive while the empty queue drains and go straight to the lane buffer, so its read pointer is odd.
+    core_reset(4);
+    wait_ready();
+    build = epoch_base;
+    push_build(0, QUEUE_ROWS + 8);
+    for (int k = 0; k < 16; k++)
+      push(1, CODE_BUILD, random_word(), k == 0 ? QUEUE_ROWS - 212 : 25);
+    push(1, CODE_MARKER, random_word());
+    for (int lane = 2; lane < LANES; lane++)
+      push_build(lane, 0);
+    wait_idle();
+    expect_mode(build, 1'b0);
+    push_build(1, QUEUE_ROWS);
+    for (int lane = 0; lane < LANES; lane++)
+      if (lane != 1)
+        push_build(lane, 0);
+    wait_idle(8 * QUEUE_ROWS);
+    expect_mode(build + 1, 1'b1);
+    expect_whole_lane(build + 1, 1);
+    wait_decision();
+  endtask
+
   task automatic run_back_to_back();
     int build;
     build = epoch_base;
@@ -2481,12 +2567,57 @@ module granadilla_tb;
     wait_decision();
   endtask
 
+  // a new build after a core reset, delivered whole in the mode that the registers give
+  task automatic new_build_after_reset(input bit broadcast);
+    int build;
+    // row_tready is still high from before the reset until edge R+2, where the bench starts the new epoch
+    wait_cycles(RESET_QUIET_EDGE + 1);
+    wait_ready();
+    build = epoch_base;
+    for (int lane = 0; lane < LANES; lane++) begin
+      push_build(lane, 20);
+      push_probes(lane, 10);
+    end
+    wait_idle();
+    expect_mode(build, broadcast);
+    wait_decision();
+  endtask
+
+  // core resets sampled low at one edge, with rows in the block behind the engine ports
+  task automatic run_one_edge_resets();
+    int build;
+
+    // broadcast, at the first build row that leaves
+    wait_ready();
+    build = epoch_base;
+    for (int lane = 0; lane < LANES; lane++) begin
+      push_build(lane, 20, 0, 1'b0);
+      push(lane, CODE_MARKER, random_word());
+    end
+    wait_port_rows(0, build, 1);
+    core_reset(1);
+    new_build_after_reset(1'b1);
+
+    // scatter, once every probe row has been taken
+    reg_write_value(ADDR_CONTROL, 32'd0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      push_build(lane, 20);
+      push_probes(lane, 40);
+    end
+    while (!lanes_idle())
+      @(posedge clk);
+    core_reset(1);
+    new_build_after_reset(1'b0);
+    reg_write_value(ADDR_CONTROL, CONTROL_RESET);
+  endtask
+
   task automatic run_reset();
     bit [31:0] data;
     int taken;
     int first_transfers;
     int build;
     int first_edge;
+    run_one_edge_resets();
     first_transfers = first_ready_transfers;
     for (int port = 0; port < PORTS; port++)
       ready_percent[port] = 75;
@@ -3147,15 +3278,19 @@ module granadilla_tb;
       "recovery": watchdog_cycles = 400000;
       default: watchdog_cycles = 40000;
     endcase
+    // the broadcast run's queue cases take about 16 cycles a queue row
+    if (test_name == "broadcast")
+      watchdog_cycles += 20 * QUEUE_ROWS;
     check_hash_vectors();
 
+    // the reset run starts from resets sampled low at a single edge of each clock
     fork
       begin
-        repeat (6) @(negedge clk);
+        repeat (test_name == "reset" ? 1 : 6) @(negedge clk);
         rst_n = 1'b1;
       end
       begin
-        repeat (4) @(negedge reg_clk);
+        repeat (test_name == "reset" ? 1 : 4) @(negedge reg_clk);
         reg_rst_n = 1'b1;
       end
     join
@@ -3163,7 +3298,10 @@ module granadilla_tb;
     case (test_name)
       "workload": run_workload();
       "scatter": run_scatter();
-      "broadcast": run_broadcast();
+      "broadcast": begin
+        run_broadcast();
+        run_odd_read_pointer();
+      end
       "latency": run_latency();
       "overflow": begin
         run_overflow();
