`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic row0_tvalid = 1'b0, row1_tvalid = 1'b0, row2_tvalid = 1'b0, row3_tvalid = 1'b0;
  logic row0_tready, row1_tready, row2_tready, row3_tready;
  logic [127:0] row0_tdata = '0, row1_tdata = '0, row2_tdata = '0, row3_tdata = '0;
  logic [1:0] row0_tuser = '0, row1_tuser = '0, row2_tuser = '0, row3_tuser = '0;
  logic engine0_tvalid, engine1_tvalid, engine2_tvalid, engine3_tvalid;
  logic engine0_tready = 1'b1, engine1_tready = 1'b1, engine2_tready = 1'b1, engine3_tready = 1'b1;
  logic [127:0] engine0_tdata, engine1_tdata, engine2_tdata, engine3_tdata;
  logic [1:0] engine0_tuser, engine1_tuser, engine2_tuser, engine3_tuser;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  granadilla dut (.*);

  // functional periods, the register clock out of phase with the core's
  always #0.4715 clk = ~clk;
  initial begin
    #0.3;
    forever #2 reg_clk = ~reg_clk;
  end

  localparam int OUTPUTS = 13;
  string names [OUTPUTS] = '{"row0_tready", "row1_tready", "row2_tready", "row3_tready",
                             "engine0_tvalid", "engine1_tvalid", "engine2_tvalid", "engine3_tvalid",
                             "engine0_tuser", "engine1_tuser", "engine2_tuser", "engine3_tuser",
                             "reg_ack"};
  logic [1:0] values [OUTPUTS];
  int unknown_count [OUTPUTS];
  int unknown_while_valid [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit checking = 1'b0;
  bit checking_register = 1'b0;

  always_comb begin
    values[0] = {1'b0, row0_tready};
    values[1] = {1'b0, row1_tready};
    values[2] = {1'b0, row2_tready};
    values[3] = {1'b0, row3_tready};
    values[4] = {1'b0, engine0_tvalid};
    values[5] = {1'b0, engine1_tvalid};
    values[6] = {1'b0, engine2_tvalid};
    values[7] = {1'b0, engine3_tvalid};
    values[8] = engine0_tuser;
    values[9] = engine1_tuser;
    values[10] = engine2_tuser;
    values[11] = engine3_tuser;
    values[12] = {1'b0, reg_ack};
  end

  task automatic sample(int first, int last);
    for (int index = first; index <= last; index++) begin
      if ($isunknown(values[index])) begin
        if (unknown_count[index] == 0)
          first_unknown[index] = $realtime;
        unknown_count[index]++;
        if (index >= 8 && index <= 11 && values[index - 4][0] !== 1'b0)
          unknown_while_valid[index]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking)
      sample(0, OUTPUTS - 2);
    if (checking_register)
      sample(OUTPUTS - 1, OUTPUTS - 1);
  end

  // Reset: both domains together, released each on its own clock. With +one_edge_core the core reset is sampled low
  // at exactly one edge (edge R), and the core's outputs are judged from edge R+2 on. The register reset keeps its
  // eight cycles there: after one edge of each reset the handshake's synchronizers, which have no reset, carry an
  // unknown around the four-phase loop in a four-state run, which a two-state start resolves.
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      unknown_while_valid[index] = 0;
    end
    if ($test$plusargs("one_edge_core")) begin
      fork
        begin
          @(negedge clk);
          rst_n = 1'b1;
          repeat (2) @(posedge clk);
          checking = 1'b1;
        end
        begin
          repeat (RESET_CYCLES) @(posedge reg_clk);
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
          checking_register = 1'b1;
        end
      join
    end else begin
      repeat (RESET_CYCLES) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      checking = 1'b1;
      checking_register = 1'b1;
    end
    $display("RESET released at %0.3f ns", $realtime);
    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;
    checking_register = 1'b0;
    for (int index = 0; index < OUTPUTS; index++)
      $display("RESET %s %0d %0d %0.3f %b", names[index], unknown_count[index], unknown_while_valid[index],
               unknown_count[index] ? first_unknown[index] : 0.0, values[index]);
    $display("RESET DONE");
    $finish;
  end

endmodule
