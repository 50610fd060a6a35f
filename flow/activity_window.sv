`timescale 1ns/1ps

module activity_window;

  int start_cycle = 0;
  int window_cycles = 0;
  real from_ns = 0.0;
  real until_ns = 0.0;

  wire clk = granadilla_tb.dut.clk;
  wire [3:0] row_valid = {granadilla_tb.dut.row3_tvalid, granadilla_tb.dut.row2_tvalid,
                          granadilla_tb.dut.row1_tvalid, granadilla_tb.dut.row0_tvalid};
  wire [3:0] row_ready = {granadilla_tb.dut.row3_tready, granadilla_tb.dut.row2_tready,
                          granadilla_tb.dut.row1_tready, granadilla_tb.dut.row0_tready};
  wire [3:0] engine_valid = {granadilla_tb.dut.engine3_tvalid, granadilla_tb.dut.engine2_tvalid,
                             granadilla_tb.dut.engine1_tvalid, granadilla_tb.dut.engine0_tvalid};
  wire [3:0] engine_ready = {granadilla_tb.dut.engine3_tready, granadilla_tb.dut.engine2_tready,
                             granadilla_tb.dut.engine1_tready, granadilla_tb.dut.engine0_tready};

  int cycle = 0;
  int first_delivery = 0;
  int rows_taken = 0;
  int rows_delivered = 0;
  int idle_inputs = 0;
  int lane_gap [4] = '{0, 0, 0, 0};
  int longest_gap = 0;
  int cycle_at_from = -1;
  int cycle_at_until = -1;
  logic clk_at_from;
  logic clk_at_until;

  initial begin
    if (!$value$plusargs("activity_start=%d", start_cycle) || !$value$plusargs("activity_cycles=%d", window_cycles)
        || !$value$plusargs("activity_from=%f", from_ns) || !$value$plusargs("activity_until=%f", until_ns))
      $display("ACTIVITY WINDOW unset");
  end

  // handshakes at each edge, counted over the cycles inside the window
  always @(posedge clk) begin
    cycle++;
    if (first_delivery == 0 && (engine_valid & engine_ready) != 4'd0)
      first_delivery = cycle;
    if (cycle > start_cycle && cycle <= start_cycle + window_cycles) begin
      rows_taken += $countones(row_valid & row_ready);
      rows_delivered += $countones(engine_valid & engine_ready);
      idle_inputs += 4 - $countones(row_valid);
      for (int lane = 0; lane < 4; lane++) begin
        lane_gap[lane] = (row_valid[lane] && row_ready[lane]) ? 0 : lane_gap[lane] + 1;
        if (lane_gap[lane] > longest_gap)
          longest_gap = lane_gap[lane];
      end
    end
  end

  // the clock and cycle count where the activity starts and ends
  initial begin
    wait (from_ns > 0.0);
    #(from_ns);
    cycle_at_from = cycle;
    clk_at_from = clk;
    #(until_ns - from_ns);
    cycle_at_until = cycle;
    clk_at_until = clk;
    $display("ACTIVITY WINDOW from_cycle %0d until_cycle %0d clk %b%b first_delivery %0d rows_taken %0d rows_delivered %0d idle_inputs %0d longest_gap %0d",
             cycle_at_from, cycle_at_until, clk_at_from, clk_at_until, first_delivery, rows_taken, rows_delivered,
             idle_inputs, longest_gap);
  end

endmodule
