// Four-state reset check of the cluster RTL from an all-unknown start.
`timescale 1ns/1ps

module reset_x_tb;
  import stc_pkg::*;

  localparam int RUN_CYCLES = 400;
  localparam int LANE_RUN_EDGE = 4;                // lanes run after this edge from release

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              op_valid = 1'b0;
  logic              op_ready;
  logic [LINE_W-1:0] op_data = 'x;
  logic              op_error;
  logic              res_valid;
  logic              res_ready = 1'b1;
  logic [LINE_W-1:0] res_data;
  logic [2:0]        res_lane;
  logic              res_last;
  logic              scan_en = 1'b0;
  logic [SCAN_W-1:0] scan_in = '0;
  logic [SCAN_W-1:0] scan_out;

  stc_cluster u_dut (.*);

  always #0.5 clk = ~clk;

  // LANE CONTROL PORTS
  logic [3*LANES-1:0] lane_controls;

  assign lane_controls = {
    u_dut.u_lane_7.spn_credit, u_dut.u_lane_7.drn_valid, u_dut.u_lane_7.drn_last,
    u_dut.u_lane_6.spn_credit, u_dut.u_lane_6.drn_valid, u_dut.u_lane_6.drn_last,
    u_dut.u_lane_5.spn_credit, u_dut.u_lane_5.drn_valid, u_dut.u_lane_5.drn_last,
    u_dut.u_lane_4.spn_credit, u_dut.u_lane_4.drn_valid, u_dut.u_lane_4.drn_last,
    u_dut.u_lane_3.spn_credit, u_dut.u_lane_3.drn_valid, u_dut.u_lane_3.drn_last,
    u_dut.u_lane_2.spn_credit, u_dut.u_lane_2.drn_valid, u_dut.u_lane_2.drn_last,
    u_dut.u_lane_1.spn_credit, u_dut.u_lane_1.drn_valid, u_dut.u_lane_1.drn_last,
    u_dut.u_lane_0.spn_credit, u_dut.u_lane_0.drn_valid, u_dut.u_lane_0.drn_last
  };

  // EDGE COUNT
  // low_edges counts edges that sample rst_n low, release_edge is edge 0 of
  // the specification's reset timing.
  int low_edges = 0;
  int release_edge = -1;
  int edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (!rst_n) begin
      low_edges <= low_edges + 1;
    end
    if (rst_n && release_edge < 0) begin
      release_edge <= edges;
    end
  end

  // JUDGE
  // Outputs are sampled mid-cycle, after the last edge has settled.
  int top_cycles = 0;
  int lane_cycles = 0;
  int top_unknown = 0;
  int lane_unknown = 0;
  int scan_unknown = 0;

  always @(negedge clk) begin
    if (low_edges > 0) begin
      top_cycles++;
      if ($isunknown({op_ready, op_error, res_valid, res_last, res_lane})) begin
        if (top_unknown == 0) begin
          $error("reset_x: top control unknown at edge %0d: op_ready %b op_error %b res_valid %b res_last %b res_lane %b",
                 edges, op_ready, op_error, res_valid, res_last, res_lane);
        end
        top_unknown++;
      end
    end
    if (release_edge >= 0 && edges > release_edge + LANE_RUN_EDGE) begin
      lane_cycles++;
      if ($isunknown(lane_controls)) begin
        if (lane_unknown == 0) begin
          $error("reset_x: lane control unknown at edge %0d: {spn_credit, drn_valid, drn_last} lane 7..0 = %b",
                 edges, lane_controls);
        end
        lane_unknown++;
      end
      if ($isunknown(scan_out)) begin
        if (scan_unknown == 0) begin
          $error("reset_x: scan_out unknown at edge %0d: %b", edges, scan_out);
        end
        scan_unknown++;
      end
    end
  end

  // STIMULUS
  initial begin
    repeat (READY_DELAY) @(posedge clk);
    #0.25 rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;

    $display("reset_x: rst_n low for %0d edges, then %0d cycles with op_valid low and res_ready high",
             low_edges, RUN_CYCLES);
    $display("reset_x: top outputs (op_ready, op_error, res_valid, res_last, res_lane) judged in %0d cycles, unknown in %0d",
             top_cycles, top_unknown);
    $display("reset_x: lane ports (spn_credit, drn_valid, drn_last) of %0d lanes judged in %0d cycles, unknown in %0d",
             LANES, lane_cycles, lane_unknown);
    $display("reset_x: scan_out (%0d bits) judged in %0d cycles, unknown in %0d", SCAN_W, lane_cycles, scan_unknown);
    if (top_unknown == 0 && lane_unknown == 0 && scan_unknown == 0 && top_cycles > RUN_CYCLES && lane_cycles > 0) begin
      $display("reset_x: PASS");
    end else begin
      $error("reset_x: FAIL");
    end
    $finish;
  end

endmodule
