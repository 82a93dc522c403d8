// Reset pipeline from the rst_n pin to the top logic and to each lane.
module stc_reset
  import stc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             top_rst_n,       // decoder, operand input and spine
  output logic             result_rst_n,    // result gather at the east edge
  output logic [LANES-1:0] lane_rst_n,
  output logic             ready_en
);

  // Edges are counted from edge 0, the first that samples rst_n high. The top
  // leaves reset after edge 1 and lane_rst_n rises after edge 2. The lane registers
  // it at its pin and once more inside, so every lane runs after edge 4. ready_en
  // rises after ENABLE_EDGE and op_ready one edge later, after edge READY_DELAY.
  localparam int ENABLE_EDGE = READY_DELAY - 1;
  localparam int COUNT_W = $clog2(READY_DELAY);

  logic               pin_rst_n;
  logic               mid_rst_n;
  logic [COUNT_W-1:0] ready_count;

  // PIN AND TOP
  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
    top_rst_n <= pin_rst_n;
    result_rst_n <= pin_rst_n;
    mid_rst_n <= pin_rst_n;
  end

  // PER-LANE REGISTERS
  // One register a lane, each placed beside its lane, all fed from the middle of
  // the spine so that no reset wire spans more than half the die.
  always_ff @(posedge clk) begin
    lane_rst_n <= {LANES{mid_rst_n}};
  end

  // READY ENABLE
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      ready_count <= '0;
    end else if (!ready_en) begin
      ready_count <= ready_count + 1'b1;
    end
  end

  assign ready_en = (ready_count == COUNT_W'(ENABLE_EDGE));

endmodule
