// Bank map and stage A registers from the four partial-sum lanes to the accumulators.
module stc_merge
  import stc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [3:0]              ps_valid,   // per DPG d
  input  logic [3:0]              ps_last,
  input  logic [3:0]              ps_tile,
  input  logic [3:0][3:0]         ps_row,
  input  logic [3:0][4:0]         ps_col,
  input  logic [3:0][PSUM_W-1:0]  ps_data,
  output logic [3:0]              a_valid,    // per accumulator instance
  output logic [3:0]              a_last,
  output logic [3:0]              a_bank,     // bank within the pair
  output logic [3:0]              a_half,
  output logic [3:0][5:0]         a_word,     // bit 5 is the tile bit
  output logic [3:0][PSUM_W-1:0]  a_data
);

  // BANK MAP
  // Bank {m[1:0], n[1]^m[2]} puts DPG d on banks 2d and 2d+1, because DPG d only
  // holds rows with m[1:0] = d. The crossbar is therefore a straight connection.
  logic [3:0][2:0] bank_index;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      bank_index[d] = {ps_row[d][1:0], ps_col[d][1] ^ ps_row[d][2]};
    end
  end

  // STAGE A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= '0;
      a_last <= '0;
    end else begin
      a_valid <= ps_valid;
      a_last <= ps_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      a_bank[d] <= bank_index[d][0];
      a_half[d] <= ps_col[d][0];
      a_word[d] <= {ps_tile[d], ps_row[d][3:2], ps_col[d][4:2]};
      a_data[d] <= ps_data[d];
    end
  end

`ifndef SYNTHESIS
  // ASSERTION ENABLE
  logic assertions_on;

  stc_assertion_enable u_assertion_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (assertions_on)
  );

  // BANK CHECKS
  for (genvar d = 0; d < 4; d++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (!assertions_on)
      ps_valid[d] |-> (ps_row[d][1:0] == 2'(d)));
    for (genvar e = d + 1; e < 4; e++) begin : g_pair_check
      assert property (@(posedge clk) disable iff (!assertions_on)
        !(ps_valid[d] && ps_valid[e] && (bank_index[d] == bank_index[e])));
    end
  end
`endif

endmodule
