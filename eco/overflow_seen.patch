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
diff --git a/tb/granadilla_tb.sv b/tb/granadilla_tb.sv
index 8d262df..a58d4bf 100644
--- a/tb/granadilla_tb.sv
+++ b/tb/granadilla_tb.sv
@@ -227,6 +227,9 @@ module granadilla_tb;
   realtime status_pending_expiry [MAX_PENDING];
   realtime reg_taken_time;
   int pending_count = 0;
+  bit overflow_seen = 1'b0;
+  // a clearing write taken since the last read of STATUS
+  bit overflow_seen_cleared = 1'b0;
 
   // reset tracking
 
@@ -291,11 +294,12 @@ module granadilla_tb;
     pending_count--;
   endfunction
 
-  // a decision whose first row left more than 16 register cycles ago is in the registers
+  // a decision seen taken more than 16 register cycles ago is in the registers; rows of an overflowed
+  // build leave ahead of its decision, so its first row does not show the decision
   function automatic bit pending_arrived(input int index, input realtime now);
-    realtime out_time;
-    out_time = build_out_time[status_pending_build[index]];
-    return !status_pending_optional[index] && out_time > 0 && now - out_time > 17 * REG_PERIOD_NS;
+    realtime seen_time;
+    seen_time = build_decision_seen[status_pending_build[index]];
+    return !status_pending_optional[index] && seen_time > 0 && now - seen_time > 17 * REG_PERIOD_NS;
   endfunction
 
   function automatic void set_mode(input int build, input bit broadcast);
@@ -690,6 +694,8 @@ module granadilla_tb;
       reg_threshold[port] = THRESHOLD_RESET;
     for (int k = 0; k < 10; k++)
       status_now[k] = 32'd0;
+    overflow_seen = 1'b0;
+    overflow_seen_cleared = 1'b0;
     // decisions seen taken before this reset are lost, the core may take the others before or after it
     for (int k = pending_count - 1; k >= 0; k--)
       if (build_out_time[status_pending_build[k]] > 0)
@@ -703,15 +709,39 @@ module granadilla_tb;
       reg_control = value & CONTROL_MASK;
     else if (address >= ADDR_THRESHOLD && address < ADDR_THRESHOLD + 4)
       reg_threshold[address - ADDR_THRESHOLD] = value;
+    else if (address == ADDR_STATUS && (value & STATUS_OVERFLOW_SEEN) != 0) begin
+      overflow_seen = 1'b0;
+      overflow_seen_cleared = 1'b1;
+    end
+  endfunction
+
+  // the flag may take either value when the copy that sets it arrived around a clearing write, or
+  // when the core may have skipped an overflowed decision; the read then settles it
+  function automatic void check_overflow_seen(input bit value, input bit arrived, input bit skipped);
+    bit free;
+    free = (arrived && overflow_seen_cleared) || (!arrived && skipped && !overflow_seen);
+    if (arrived && !overflow_seen_cleared)
+      overflow_seen = 1'b1;
+    if (free)
+      overflow_seen = value;
+    else if (value != overflow_seen)
+      fail($sformatf("STATUS.OVERFLOW_SEEN read %0d, expected %0d", value, overflow_seen));
+    overflow_seen_cleared = 1'b0;
   endfunction
 
   function automatic void register_read(input bit [5:0] address, input bit [31:0] value);
     int index;
     int first;
     bit [31:0] expected;
+    bit [31:0] word;
     bit found;
+    bit skipped;
     if (address >= ADDR_STATUS && address <= ADDR_LANE_ROWS + 3) begin
       index = address - ADDR_STATUS;
+      // the flag belongs to the register domain, not to the copy
+      word = value;
+      if (index == 0)
+        value = value & ~STATUS_OVERFLOW_SEEN;
       for (int k = pending_count - 1; k >= 0; k--)
         if (status_pending_expiry[k] > 0 && reg_taken_time > status_pending_expiry[k])
           drop_pending(k);
@@ -720,15 +750,22 @@ module granadilla_tb;
       for (int k = 0; k < pending_count; k++)
         if (pending_arrived(k, reg_taken_time))
           first = k;
-      if (first < 0 && value == status_now[index])
+      if (first < 0 && value == status_now[index]) begin
+        if (index == 0)
+          check_overflow_seen(word[2], 1'b0, 1'b0);
         return;
+      end
       found = 1'b0;
       for (int k = first < 0 ? 0 : first; k < pending_count; k++)
         if (status_pending[k][index] == value) begin
           found = 1'b1;
           // a new STATUS carries the whole new set with it
           if (index == 0) begin
+            skipped = 1'b0;
+            for (int j = 0; j < k; j++)
+              skipped |= status_pending[j][0][1];
             status_now = status_pending[k];
+            check_overflow_seen(word[2], status_now[0][1], skipped);
             for (int j = 0; j <= k; j++)
               drop_pending(0);
           end
@@ -737,11 +774,11 @@ module granadilla_tb;
       if (found)
         return;
       if (index == 0 && first >= 0 && value == status_now[0])
-        fail($sformatf("STATUS %08h still without decision %0d, %0.1f ns after its first row left", value,
+        fail($sformatf("STATUS %08h still without decision %0d, %0.1f ns after it was seen taken", word,
                        status_pending[first][0][31:16],
-                       reg_taken_time - build_out_time[status_pending_build[first]]));
+                       reg_taken_time - build_decision_seen[status_pending_build[first]]));
       else
-        fail($sformatf("register %02h read %08h, expected %08h%s", address, value,
+        fail($sformatf("register %02h read %08h, expected %08h%s", address, word,
                        first < 0 ? status_now[index] : status_pending[first][index],
                        pending_count > 0 ? $sformatf(" or %08h after the pending decision",
                                                      status_pending[pending_count - 1][index]) : ""));
@@ -1243,23 +1280,36 @@ module granadilla_tb;
     rst_n = 1'b1;
   endtask
 
-  // holds one read request through a reset of the register domain
-  task automatic reg_reset_with_request(input int length, input bit [5:0] address);
-    bit [31:0] data;
+  // holds one request through a reset of the register domain
+  task automatic reg_reset_with_access(input int length, input bit write, input bit [5:0] address,
+                                       input bit [31:0] value, output bit [31:0] data);
     @(negedge reg_clk);
     reg_rst_n = 1'b0;
     repeat (3) @(negedge reg_clk);
     reg_req = 1'b1;
-    reg_write = 1'b0;
+    reg_write = write;
     reg_addr = address;
+    reg_wdata = value;
     repeat (length - 3) @(negedge reg_clk);
     reg_rst_n = 1'b1;
-    reg_access(1'b0, address, 32'd0, data);
+    reg_access(write, address, value, data);
     if (reg_last_take != reg_release_edge + 2)
       fail($sformatf("request held through the register reset taken %0d cycles after release",
                      reg_last_take - reg_release_edge));
   endtask
 
+  task automatic reg_reset_with_request(input int length, input bit [5:0] address);
+    bit [31:0] data;
+    reg_reset_with_access(length, 1'b0, address, 32'd0, data);
+  endtask
+
+  task automatic expect_overflow_seen(input bit expected, input string where);
+    bit [31:0] data;
+    reg_read_value(ADDR_STATUS, data);
+    if (data[2] != expected)
+      fail($sformatf("STATUS %08h %s, OVERFLOW_SEEN should read %0d", data, where, expected));
+  endtask
+
   // vectors from the reference model; the bench runs from the project's root on the patched copy, so it
   // reads the copy's vectors
   localparam string VECTORS = "build/eco/src/tb/vectors";
@@ -1455,6 +1505,7 @@ module granadilla_tb;
     if (early_rows == 0)
       fail("no row of the overflowed build reached an engine before the build ended");
     wait_decision();
+    expect_overflow_seen(1'b1, "after an overflowed build");
 
     // overflow counts the open build alone
     for (int lane = 0; lane < LANES; lane++) begin
@@ -1464,6 +1515,8 @@ module granadilla_tb;
     wait_idle();
     expect_mode(build + 1, 1'b1);
     wait_decision();
+    expect_overflow_seen(1'b1, "after a build without overflow that follows an overflowed one");
+    run_overflow_seen_writes();
 
     // 512 rows stay in broadcast, 3000 on lane 3 overflow and take its estimate past linear counting
     push_build(0, 512);
@@ -1474,6 +1527,7 @@ module granadilla_tb;
     wait_idle();
     expect_mode(build + 2, 1'b1);
     wait_decision();
+    expect_overflow_seen(1'b0, "after a build of 512 rows that follows a clearing write");
     push_build(3, 3000);
     for (int lane = 0; lane < 3; lane++)
       push_build(lane, 10);
@@ -1482,6 +1536,239 @@ module granadilla_tb;
     wait_idle();
     expect_mode(build + 3, 1'b0);
     wait_decision();
+    expect_overflow_seen(1'b1, "after a build that overflowed on lane 3");
+
+    run_overflow_seen_resets();
+  endtask
+
+  // writes to STATUS change bit 2 alone, and only a 1 there clears it
+  task automatic run_overflow_seen_writes();
+    bit [31:0] earlier;
+    bit [31:0] data;
+    reg_read_value(ADDR_STATUS, earlier);
+    reg_write_value(ADDR_STATUS, ~STATUS_OVERFLOW_SEEN);
+    reg_read_value(ADDR_STATUS, data);
+    if (data != earlier)
+      fail($sformatf("STATUS %08h after a write of %08h, %08h before it", data, ~STATUS_OVERFLOW_SEEN, earlier));
+    reg_write_value(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_read_value(ADDR_STATUS, data);
+    if (data != (earlier & ~STATUS_OVERFLOW_SEEN))
+      fail($sformatf("STATUS %08h after a write of FFFFFFFF, expected %08h", data, earlier & ~STATUS_OVERFLOW_SEEN));
+    reg_write_value(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_read_value(ADDR_STATUS, data);
+    if (data != (earlier & ~STATUS_OVERFLOW_SEEN))
+      fail($sformatf("STATUS %08h after a second write of FFFFFFFF, expected %08h", data,
+                     earlier & ~STATUS_OVERFLOW_SEEN));
+  endtask
+
+  // a core reset in mid-traffic with the flag set, then register resets in mid-traffic with a read and
+  // with a clearing write held through them
+  task automatic run_overflow_seen_resets();
+    bit [31:0] earlier;
+    bit [31:0] data;
+    int first_edge;
+    for (int lane = 0; lane < LANES; lane++)
+      push_build(lane, 100, 1, 1'b0);
+    wait_cycles(60);
+    reg_read_value(ADDR_STATUS, earlier);
+    core_reset(6);
+    // edge X+1 is the last at which the core state is reset
+    wait_cycles(2);
+    #0.01;
+    first_edge = reg_cycle;
+    reg_access(1'b0, ADDR_STATUS, 32'd0, data, 1'b0, 1'b1);
+    if (reg_last_take != first_edge)
+      fail($sformatf("STATUS read after the core reset taken at reg_clk edge %0d, not %0d", reg_last_take, first_edge));
+    if (data != earlier)
+      fail($sformatf("STATUS %08h in the first reg_clk cycle after a core reset in mid-traffic, %08h before it", data,
+                     earlier));
+    for (int lane = 0; lane < LANES; lane++)
+      lane_items[lane].delete();
+    wait_ready();
+
+    for (int lane = 0; lane < LANES; lane++)
+      push_build(lane, 150, 3, 1'b0);
+    wait_cycles(150);
+    reg_reset_with_access(5, 1'b0, ADDR_STATUS, 32'd0, data);
+    if (data != 32'd0)
+      fail($sformatf("STATUS %08h at edge X+2 of a register reset in mid-traffic, expected 0", data));
+    for (int lane = 0; lane < LANES; lane++) begin
+      push(lane, CODE_LAST, random_word());
+      push_probes(lane, 10);
+    end
+    wait_idle();
+    expect_mode(epoch_base, 1'b1);
+    wait_decision();
+    expect_overflow_seen(1'b0, "after a register reset and a decision without overflow");
+
+    run_same_edge_clear();
+
+    for (int lane = 0; lane < LANES; lane++)
+      push_build(lane, 150, 3, 1'b0);
+    wait_cycles(150);
+    reg_reset_with_access(5, 1'b1, ADDR_STATUS, 32'hFFFF_FFFF, data);
+    reg_read_value(ADDR_STATUS, data);
+    if (data != 32'd0)
+      fail($sformatf("STATUS %08h after a register reset in mid-traffic and a clearing write at edge X+2", data));
+    for (int lane = 0; lane < LANES; lane++) begin
+      push(lane, CODE_LAST, random_word());
+      push_probes(lane, 10);
+    end
+    wait_idle();
+    wait_decision();
+    expect_overflow_seen(1'b0, "after a register reset and a decision without overflow");
+  endtask
+
+  // four repeats of one overflowed build, each a whole number of periods of both clocks after the first,
+  // so that the status copy arrives at the same reg_clk edge every time. The first two read STATUS at odd
+  // and at even edges to find the first edge F that reads the new copy, which arrived at F - 1. The
+  // other two clear the flag at F and at F - 1.
+  localparam int SAME_EDGE_REPEATS = 4;
+  localparam int SAME_EDGE_CYCLES = 2500;
+
+  int same_edge_offsets [SAME_EDGE_REPEATS][$];
+  bit [31:0] same_edge_words [SAME_EDGE_REPEATS][$];
+  bit [31:0] same_edge_old [SAME_EDGE_REPEATS];
+  int same_edge_decision [SAME_EDGE_REPEATS];
+  real same_edge_phase [SAME_EDGE_REPEATS];
+
+  function automatic int common_divisor(input int a, input int b);
+    int rest;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return a;
+  endfunction
+
+  // STATUS read every second reg_clk edge, with a clearing write in place of the read at write_at
+  task automatic same_edge_repeat(input int repeat_index, input key_list_t keys, input int start_cycle,
+                                  input int parity, input int write_at);
+    bit [31:0] data;
+    int base;
+    int offset;
+    int build;
+    bit write;
+    reg_write_value(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_read_value(ADDR_STATUS, same_edge_old[repeat_index]);
+    if (same_edge_old[repeat_index][2])
+      fail($sformatf("same edge, repeat %0d: STATUS %08h after a clearing write", repeat_index,
+                     same_edge_old[repeat_index]));
+    if (cycle > start_cycle)
+      fail($sformatf("bench: same edge, repeat %0d due at cycle %0d, reached at %0d", repeat_index, start_cycle, cycle));
+    while (cycle < start_cycle)
+      @(posedge clk);
+
+    base = reg_edge_after($realtime);
+    same_edge_phase[repeat_index] = reg_edge_time(base) - $realtime;
+    if (magnitude(same_edge_phase[repeat_index] - same_edge_phase[0]) > 0.0005)
+      fail($sformatf("bench: same edge, repeat %0d starts %0.3f ns before a reg_clk edge, the first %0.3f ns",
+                     repeat_index, same_edge_phase[repeat_index], same_edge_phase[0]));
+    build = fresh_build();
+    same_edge_decision[repeat_index] = epoch_decisions + 1;
+    for (int k = 0; k < keys.size(); k++)
+      push(0, k == keys.size() - 1 ? CODE_LAST : CODE_BUILD, keys[k]);
+    for (int lane = 1; lane < LANES; lane++)
+      push_build(lane, 0);
+
+    same_edge_offsets[repeat_index].delete();
+    same_edge_words[repeat_index].delete();
+    offset = 2 + parity;
+    wait_reg_edge(base + offset - 1);
+    forever begin
+      write = offset == write_at;
+      reg_access(write, ADDR_STATUS, write ? 32'hFFFF_FFFF : 32'd0, data, 1'b1);
+      if (reg_last_take != base + offset)
+        fail($sformatf("bench: same edge, repeat %0d: access taken at edge %0d, not %0d", repeat_index,
+                       reg_last_take - base, offset));
+      if (!write) begin
+        same_edge_offsets[repeat_index].push_back(offset);
+        same_edge_words[repeat_index].push_back(data);
+        if (write_at < 0 ? data[31:16] == same_edge_decision[repeat_index][15:0] : offset > write_at)
+          break;
+      end
+      if (offset > 1000) begin
+        fail($sformatf("same edge, repeat %0d: decision %0d not read by edge %0d", repeat_index,
+                       same_edge_decision[repeat_index], offset));
+        break;
+      end
+      offset += 2;
+    end
+    @(negedge reg_clk);
+    reg_req = 1'b0;
+    wait_idle();
+    expect_mode(build, 1'b0);
+  endtask
+
+  task automatic run_same_edge_clear();
+    key_list_t keys;
+    int core_ps;
+    int period_cycles;
+    int spacing;
+    int first_cycle;
+    int first_new [2];
+    int arrival;
+    int offset;
+    bit [31:0] data;
+    bit [31:0] expected;
+    keys = random_keys(QUEUE_ROWS + 1);
+    for (int port = 0; port < PORTS; port++)
+      ready_percent[port] = 100;
+    core_ps = $rtoi(period_ns * 1000.0 + 0.5);
+    period_cycles = $rtoi(REG_PERIOD_NS * 1000.0 + 0.5) / common_divisor(core_ps, $rtoi(REG_PERIOD_NS * 1000.0 + 0.5));
+    spacing = period_cycles * ((SAME_EDGE_CYCLES + period_cycles - 1) / period_cycles);
+    first_cycle = cycle + 100;
+
+    for (int pass = 0; pass < 2; pass++) begin
+      same_edge_repeat(pass, keys, first_cycle + pass * spacing, 1 - pass, -1);
+      first_new[pass] = same_edge_offsets[pass][same_edge_offsets[pass].size() - 1];
+    end
+    arrival = (first_new[0] < first_new[1] ? first_new[0] : first_new[1]) - 1;
+    if (first_new[0] - first_new[1] != 1 && first_new[1] - first_new[0] != 1)
+      fail($sformatf("same edge: the new STATUS was first read at edge %0d with odd reads and %0d with even reads",
+                     first_new[0], first_new[1]));
+    $display("same edge: status copy arrives at edge %0d of each repeat, repeats %0d cycles apart", arrival,
+             spacing);
+
+    same_edge_repeat(2, keys, first_cycle + 2 * spacing, (arrival + 1) % 2, arrival + 1);
+    same_edge_repeat(3, keys, first_cycle + 3 * spacing, arrival % 2, arrival);
+
+    // every read before the arrival returns the whole old STATUS, and every later one the new
+    for (int pass = 0; pass < SAME_EDGE_REPEATS; pass++)
+      for (int k = 0; k < same_edge_offsets[pass].size(); k++) begin
+        offset = same_edge_offsets[pass][k];
+        data = same_edge_words[pass][k];
+        if (offset <= arrival && data != same_edge_old[pass])
+          fail($sformatf("same edge, repeat %0d: STATUS %08h at edge %0d, the old value %08h holds until edge %0d",
+                         pass, data, offset, same_edge_old[pass], arrival));
+        if (offset > arrival && data[31:16] != same_edge_decision[pass][15:0])
+          fail($sformatf("same edge, repeat %0d: STATUS %08h at edge %0d, after the arrival of decision %0d at edge %0d",
+                         pass, data, offset, same_edge_decision[pass], arrival));
+      end
+
+    // the read at the arrival edge itself, and the first one after it
+    for (int pass = 0; pass < 2; pass++)
+      for (int k = 0; k < same_edge_offsets[pass].size(); k++) begin
+        offset = same_edge_offsets[pass][k];
+        data = same_edge_words[pass][k];
+        if (offset == arrival && data != same_edge_old[pass])
+          fail($sformatf("same edge: STATUS %08h read at the edge at which the copy arrives, the old value is %08h",
+                         data, same_edge_old[pass]));
+        expected = {same_edge_decision[pass][15:0], 16'h0006};
+        if (offset == arrival + 1 && data != expected)
+          fail($sformatf("same edge: STATUS %08h read at the first edge after the copy arrived, expected %08h",
+                         data, expected));
+      end
+
+    data = same_edge_words[2][same_edge_words[2].size() - 1];
+    if (data[2])
+      fail($sformatf("same edge: STATUS %08h after a clearing write one edge after the overflowed copy arrived",
+                     data));
+    data = same_edge_words[3][same_edge_words[3].size() - 1];
+    if (!data[2])
+      fail($sformatf("same edge: STATUS %08h after a clearing write at the edge at which the overflowed copy arrived",
+                     data));
   endtask
 
   task automatic run_stall();
diff --git a/tb/granadilla_tb_pkg.sv b/tb/granadilla_tb_pkg.sv
index 062c9ed..16de7e3 100644
--- a/tb/granadilla_tb_pkg.sv
+++ b/tb/granadilla_tb_pkg.sv
@@ -23,6 +23,7 @@ package granadilla_tb_pkg;
   localparam logic [5:0] ADDR_MERGED = 6'h09;
   localparam logic [5:0] ADDR_LANE_ESTIMATE = 6'h0A;
   localparam logic [5:0] ADDR_LANE_ROWS = 6'h0E;
+  localparam logic [31:0] STATUS_OVERFLOW_SEEN = 32'h0000_0004;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
   localparam logic [31:0] CONTROL_MASK = 32'h0000_000F;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_1000;
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 27a5691..f473f3f 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -228,6 +228,65 @@ def test_status_word():
     assert model.status_word(False, True, 65537) == 0x00010002
 
 
+def test_status_word_overflow_seen():
+    assert model.STATUS_OVERFLOW_SEEN == 1 << 2
+    assert model.status_word(False, True, 3, True) == 0x00030006
+    assert model.status_word(True, False, 2, True) == 0x00020005
+    assert model.status_word(True, False, 2, False) == model.status_word(True, False, 2)
+
+
+def test_overflow_seen_set_by_an_overflowed_copy():
+    assert model.overflow_seen_next(False, True)
+    assert model.overflow_seen_next(True, False)
+    assert not model.overflow_seen_next(False, False)
+    assert not model.overflow_seen_next(False, None)
+    assert model.overflow_seen_next(True, None)
+
+
+@pytest.mark.parametrize("written, cleared", [
+    (0x00000004, True),
+    (0xFFFFFFFF, True),
+    (0xFFFFFFFB, False),
+    (0x00000003, False),
+    (0x00000000, False),
+])
+def test_overflow_seen_write_one_to_clear(written, cleared):
+    assert model.overflow_seen_next(True, None, written) is not cleared
+    assert not model.overflow_seen_next(False, None, written)
+
+
+@pytest.mark.parametrize("seen", [False, True])
+def test_overflow_seen_arrival_wins_over_a_clear_at_the_same_edge(seen):
+    assert model.overflow_seen_next(seen, True, 0xFFFFFFFF)
+    assert not model.overflow_seen_next(seen, False, 0xFFFFFFFF)
+    # a write one edge after the arrival clears it
+    assert not model.overflow_seen_next(model.overflow_seen_next(seen, True), None, 0x4)
+
+
+def test_overflow_seen_over_builds():
+    marker = [(CODE_MARKER, 0, 0)]
+    lanes = [
+        rows(0, 513) + rows(0, 100, start=1000) + rows(0, 512, start=2000) + rows(0, 10, start=3000),
+        marker + rows(1, 100, start=1000) + marker + rows(1, 10, start=3000),
+        marker + rows(2, 100, start=1000) + marker + rows(2, 10, start=3000),
+        marker + rows(3, 100, start=1000) + marker + rows(3, 3000, start=3000),
+    ]
+    builds = model.assign_builds(lanes)
+    assert [build.overflow for build in builds] == [True, False, False, True]
+    seen = False
+    readings = []
+    for number, build in enumerate(builds):
+        seen = model.overflow_seen_next(seen, build.overflow)
+        status = build.registers(number + 1)[0x08]
+        readings.append(model.status_word(status & 1, build.overflow, number + 1, seen))
+        if number == 1:
+            seen = model.overflow_seen_next(seen, None, 0xFFFFFFFB)
+            assert seen
+            seen = model.overflow_seen_next(seen, None, 0xFFFFFFFF)
+    assert [word & model.STATUS_OVERFLOW_SEEN for word in readings] == [4, 4, 0, 4]
+    assert readings[2] == builds[2].registers(3)[0x08]
+
+
 # rows and builds
 
 def rows(lane, count, code=CODE_BUILD, start=0, last=True):
