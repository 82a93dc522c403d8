// Turaco-STC cluster top: operand input, decoder, spine, eight lanes and result gather.
module stc_cluster
  import stc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              op_valid,
  output logic              op_ready,
  input  logic [LINE_W-1:0] op_data,
  output logic              op_error,
  output logic              res_valid,
  input  logic              res_ready,
  output logic [LINE_W-1:0] res_data,
  output logic [2:0]        res_lane,
  output logic              res_last,
  input  logic              scan_en,
  input  logic [SCAN_W-1:0] scan_in,
  output logic [SCAN_W-1:0] scan_out
);

  logic                         top_rst_n;
  logic                         result_rst_n;
  logic [LANES-1:0]             lane_rst_n;
  logic                         ready_en;
  logic                         beat_valid;
  logic [LINE_W-1:0]            beat_data;
  logic                         beat_pop;
  logic [LANES-1:0]             credit_ok;
  logic [LANES-1:0]             issue_valid;
  logic [1:0]                   issue_kind;
  logic                         issue_last;
  logic [LINE_W-1:0]            issue_data;
  logic [LANES-1:0]             spn_valid;
  logic [LANES-1:0][1:0]        spn_kind;
  logic [LANES-1:0]             spn_last;
  logic [LANES-1:0][LINE_W-1:0] spn_data;
  logic [LANES-1:0]             spn_credit;
  logic [LANES-1:0]             drn_valid;
  logic [LANES-1:0]             drn_last;
  logic [LANES-1:0][63:0]       drn_data;
  logic [LANES-1:0]             drn_credit;

  // RESET
  stc_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .top_rst_n    (top_rst_n),
    .result_rst_n (result_rst_n),
    .lane_rst_n   (lane_rst_n),
    .ready_en     (ready_en)
  );

  // OPERAND INPUT
  stc_op_in u_op_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .top_rst_n  (top_rst_n),
    .ready_en   (ready_en),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_data    (op_data),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_pop   (beat_pop)
  );

  stc_decoder u_decoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .top_rst_n   (top_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_pop    (beat_pop),
    .credit_ok   (credit_ok),
    .issue_valid (issue_valid),
    .issue_kind  (issue_kind),
    .issue_last  (issue_last),
    .issue_data  (issue_data),
    .op_error    (op_error)
  );

  // SPINE
  stc_spine u_spine (
    .clk         (clk),
    .top_rst_n   (top_rst_n),
    .scan_en     (scan_en),
    .issue_valid (issue_valid),
    .issue_kind  (issue_kind),
    .issue_last  (issue_last),
    .issue_data  (issue_data),
    .credit_ok   (credit_ok),
    .spn_valid   (spn_valid),
    .spn_kind    (spn_kind),
    .spn_last    (spn_last),
    .spn_data    (spn_data),
    .spn_credit  (spn_credit)
  );

  // LANES
  // North row u_lane_0 to u_lane_3 and south row u_lane_4 to u_lane_7, west to east.
  // Lane scan chains pass straight through to the cluster scan ports.
  stc_lane u_lane_0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .spn_valid  (spn_valid[0]),
    .spn_kind   (spn_kind[0]),
    .spn_last   (spn_last[0]),
    .spn_data   (spn_data[0]),
    .spn_credit (spn_credit[0]),
    .drn_valid  (drn_valid[0]),
    .drn_last   (drn_last[0]),
    .drn_data   (drn_data[0]),
    .drn_credit (drn_credit[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[0*LANE_CHAINS +: LANE_CHAINS])
  );

  stc_lane u_lane_1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .spn_valid  (spn_valid[1]),
    .spn_kind   (spn_kind[1]),
    .spn_last   (spn_last[1]),
    .spn_data   (spn_data[1]),
    .spn_credit (spn_credit[1]),
    .drn_valid  (drn_valid[1]),
    .drn_last   (drn_last[1]),
    .drn_data   (drn_data[1]),
    .drn_credit (drn_credit[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[1*LANE_CHAINS +: LANE_CHAINS])
  );

  stc_lane u_lane_2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .spn_valid  (spn_valid[2]),
    .spn_kind   (spn_kind[2]),
    .spn_last   (spn_last[2]),
    .spn_data   (spn_data[2]),
    .spn_credit (spn_credit[2]),
    .drn_valid  (drn_valid[2]),
    .drn_last   (drn_last[2]),
    .drn_data   (drn_data[2]),
    .drn_credit (drn_credit[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[2*LANE_CHAINS +: LANE_CHAINS])
  );

  stc_lane u_lane_3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .spn_valid  (spn_valid[3]),
    .spn_kind   (spn_kind[3]),
    .spn_last   (spn_last[3]),
    .spn_data   (spn_data[3]),
    .spn_credit (spn_credit[3]),
    .drn_valid  (drn_valid[3]),
    .drn_last   (drn_last[3]),
    .drn_data   (drn_data[3]),
    .drn_credit (drn_credit[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[3*LANE_CHAINS +: LANE_CHAINS])
  );

  stc_lane u_lane_4 (
    .clk        (clk),
    .rst_n      (lane_rst_n[4]),
    .spn_valid  (spn_valid[4]),
    .spn_kind   (spn_kind[4]),
    .spn_last   (spn_last[4]),
    .spn_data   (spn_data[4]),
    .spn_credit (spn_credit[4]),
    .drn_valid  (drn_valid[4]),
    .drn_last   (drn_last[4]),
    .drn_data   (drn_data[4]),
    .drn_credit (drn_credit[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[4*LANE_CHAINS +: LANE_CHAINS])
  );

  stc_lane u_lane_5 (
    .clk        (clk),
    .rst_n      (lane_rst_n[5]),
    .spn_valid  (spn_valid[5]),
    .spn_kind   (spn_kind[5]),
    .spn_last   (spn_last[5]),
    .spn_data   (spn_data[5]),
    .spn_credit (spn_credit[5]),
    .drn_valid  (drn_valid[5]),
    .drn_last   (drn_last[5]),
    .drn_data   (drn_data[5]),
    .drn_credit (drn_credit[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[5*LANE_CHAINS +: LANE_CHAINS])
  );

  stc_lane u_lane_6 (
    .clk        (clk),
    .rst_n      (lane_rst_n[6]),
    .spn_valid  (spn_valid[6]),
    .spn_kind   (spn_kind[6]),
    .spn_last   (spn_last[6]),
    .spn_data   (spn_data[6]),
    .spn_credit (spn_credit[6]),
    .drn_valid  (drn_valid[6]),
    .drn_last   (drn_last[6]),
    .drn_data   (drn_data[6]),
    .drn_credit (drn_credit[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[6*LANE_CHAINS +: LANE_CHAINS])
  );

  stc_lane u_lane_7 (
    .clk        (clk),
    .rst_n      (lane_rst_n[7]),
    .spn_valid  (spn_valid[7]),
    .spn_kind   (spn_kind[7]),
    .spn_last   (spn_last[7]),
    .spn_data   (spn_data[7]),
    .spn_credit (spn_credit[7]),
    .drn_valid  (drn_valid[7]),
    .drn_last   (drn_last[7]),
    .drn_data   (drn_data[7]),
    .drn_credit (drn_credit[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[7*LANE_CHAINS +: LANE_CHAINS])
  );

  // RESULT
  stc_result u_result (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_rst_n (result_rst_n),
    .scan_en      (scan_en),
    .drn_valid    (drn_valid),
    .drn_last     (drn_last),
    .drn_data     (drn_data),
    .drn_credit   (drn_credit),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_lane     (res_lane),
    .res_last     (res_last)
  );

  // TOP SCAN CHAINS
  // Tied off here and rewired when the chains are stitched after placement.
  assign scan_out[LANES*LANE_CHAINS +: TOP_CHAINS] = '0;

endmodule
