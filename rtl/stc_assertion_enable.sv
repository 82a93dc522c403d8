// Enable for a lane module's assertions, raised once a full reset has been seen.
module stc_assertion_enable
  import stc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  // The assertions wait for a reset held READY_DELAY edges, the interface's
  // minimum, because from a random start the top's reset pipeline may first
  // pass the lane a few low cycles that leave its neighbours unreset.
  logic [3:0] low_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n == 1'b0) begin
      low_edges <= (low_edges == 4'(READY_DELAY)) ? low_edges : low_edges + 1'b1;
    end else begin
      low_edges <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n == 1'b0 && low_edges == 4'(READY_DELAY - 1)) begin
      reset_seen <= 1'b1;
    end
  end

  assign enable = reset_seen && (rst_n === 1'b1);

endmodule
