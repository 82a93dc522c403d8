// Chain-level stand-in for the lane in the cluster scan shift run.
`timescale 1ns/1ps

module stc_lane
  import stc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   spn_valid,
  input  logic [1:0]             spn_kind,
  input  logic                   spn_last,
  input  logic [255:0]           spn_data,
  output logic                   spn_credit,
  output logic                   drn_valid,
  output logic                   drn_last,
  output logic [63:0]            drn_data,
  input  logic                   drn_credit,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  localparam int MAX_LENGTH = 4096;

  int lengths [LANE_CHAINS];
  bit inverted [LANE_CHAINS];
  logic [MAX_LENGTH-1:0] chains [LANE_CHAINS];     // starts unknown, as the flops do

  assign spn_credit = 1'bx;
  assign drn_valid = 1'bx;
  assign drn_last = 1'bx;
  assign drn_data = 'x;

  // CHAIN TABLE
  // The lengths and output polarities are those that the trace found in the
  // routed lane netlist, whose own shift run confirms them.
  initial begin
    string path;
    int file;
    int count;
    int chain;
    int inverts;
    if (!$value$plusargs("lane_chains=%s", path)) begin
      $fatal(1, "lane chains: no +lane_chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0 || $fscanf(file, "%d", count) != 1 || count != LANE_CHAINS) begin
      $fatal(1, "lane chains: %s does not list %0d chains", path, LANE_CHAINS);
    end
    for (int row = 0; row < LANE_CHAINS; row++) begin
      if ($fscanf(file, "%d %d %d", chain, lengths[row], inverts) != 3 || chain != row ||
          lengths[row] < 1 || lengths[row] > MAX_LENGTH) begin
        $fatal(1, "lane chains: row %0d of %s is malformed", row, path);
      end
      inverted[row] = inverts[0];
    end
    $fclose(file);
  end

  // SHIFT
  // Any scan_en other than 1 loses the chain contents.
  always @(posedge clk) begin
    for (int chain = 0; chain < LANE_CHAINS; chain++) begin
      chains[chain] <= (scan_en === 1'b1) ? {chains[chain][MAX_LENGTH-2:0], scan_in[chain]} : 'x;
    end
  end

  always_comb begin
    for (int chain = 0; chain < LANE_CHAINS; chain++) begin
      scan_out[chain] = chains[chain][lengths[chain] - 1] ^ inverted[chain];
    end
  end

endmodule
