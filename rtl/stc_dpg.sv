// One dot-product group: multipliers, adder tree and the carry register.
module stc_dpg
  import stc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,     // clock-gate test enable

  // OPERANDS FROM THE MATCH UNIT
  input  logic                          op_issue,
  input  logic [MULTS-1:0]              op_valid,
  input  logic [MULTS-1:0]              op_next,
  input  logic [MULTS-1:0][7:0]         op_act,
  input  logic [MULTS-1:0][7:0]         op_wgt,
  input  logic                          op_last,
  input  logic                          op_tile,
  input  logic [3:0]                    op_row,
  input  logic [4:0]                    op_col,

  // PARTIAL SUMS TO THE MERGE
  output logic                          ps_valid,
  output logic                          ps_last,     // end of tile, with or without a partial sum
  output logic                          ps_tile,
  output logic [3:0]                    ps_row,
  output logic [4:0]                    ps_col,
  output logic signed [PSUM_W-1:0]      ps_data
);

  localparam int PROD_W = 16;

  // MULTIPLY STAGE
  logic                              mul_issue;
  logic                              mul_last;
  logic                              mul_tile;
  logic [3:0]                        mul_row;
  logic [4:0]                        mul_col;
  logic [MULTS-1:0]                  mul_here;     // product of the current output
  logic [MULTS-1:0]                  mul_next;     // product of the next output
  logic [MULTS-1:0][PROD_W-1:0]      product;
  logic                              mul_clk;

  stc_clock_gate u_mul_gate (
    .clk     (clk),
    .en      (op_issue || !rst_n),
    .test_en (scan_en),
    .gclk    (mul_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_issue <= 1'b0;
    end else begin
      mul_issue <= op_issue;
    end
  end

  always_ff @(posedge mul_clk) begin
    mul_last <= op_last;
    mul_tile <= op_tile;
    mul_row <= op_row;
    mul_col <= op_col;
    mul_here <= op_valid & ~op_next;
    mul_next <= op_valid & op_next;
    for (int j = 0; j < MULTS; j++) begin
      product[j] <= PROD_W'($signed(op_act[j]) * $signed(op_wgt[j]));
    end
  end

  // ADDER TREE AND CARRY
  logic signed [PSUM_W-1:0] sum_here;
  logic signed [PSUM_W-1:0] sum_next;
  logic signed [PSUM_W-1:0] carry;
  logic                     carry_valid;
  logic                     sum_clk;

  always_comb begin
    sum_here = carry_valid ? carry : '0;
    sum_next = '0;
    for (int j = 0; j < MULTS; j++) begin
      if (mul_here[j]) begin
        sum_here = sum_here + PSUM_W'($signed(product[j]));
      end
      if (mul_next[j]) begin
        sum_next = sum_next + PSUM_W'($signed(product[j]));
      end
    end
  end

  stc_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (mul_issue || !rst_n),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
      ps_last <= 1'b0;
      carry_valid <= 1'b0;
    end else begin
      ps_valid <= mul_issue && ((mul_here != '0) || carry_valid);
      ps_last <= mul_issue && mul_last;
      if (mul_issue) begin
        carry_valid <= (mul_next != '0);
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    ps_tile <= mul_tile;
    ps_row <= mul_row;
    ps_col <= mul_col;
    ps_data <= sum_here;
    carry <= sum_next;
  end

`ifndef SYNTHESIS
  // ASSERTION ENABLE
  logic assertions_on;

  stc_assertion_enable u_assertion_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (assertions_on)
  );

  // CARRY CHECK
  // A carried sum always meets the next record, so it is never held across a gap.
  a_carry_used: assert property (@(posedge clk) disable iff (!assertions_on)
    carry_valid |-> mul_issue);
`endif

endmodule
