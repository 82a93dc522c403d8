// Operand spine with two register stages eastward, per-lane valid and credit counters.
module stc_spine
  import stc_pkg::*;
(
  input  logic                         clk,
  input  logic                         top_rst_n,
  input  logic                         scan_en,
  input  logic [LANES-1:0]             issue_valid,
  input  logic [1:0]                   issue_kind,
  input  logic                         issue_last,
  input  logic [LINE_W-1:0]            issue_data,
  output logic [LANES-1:0]             credit_ok,
  output logic [LANES-1:0]             spn_valid,
  output logic [LANES-1:0][1:0]        spn_kind,
  output logic [LANES-1:0]             spn_last,
  output logic [LANES-1:0][LINE_W-1:0] spn_data,
  input  logic [LANES-1:0]             spn_credit
);

  // Lane i sits in column i % 4 from the west edge. Stage 1 sits west of the
  // middle and feeds columns 0 and 1. Stage 2 sits east of it and feeds columns 2
  // and 3, so that no wire between registers spans more than about half the die.
  // Credits from columns 2 and 3 take one extra register on the way back.
  localparam logic [LANES-1:0] STAGE1_LANES = 8'b0011_0011;
  localparam logic [LANES-1:0] STAGE2_LANES = 8'b1100_1100;
  localparam logic [LANES-1:0] RETURN_HOP_LANES = 8'b1100_1100;
  localparam int CREDIT_W = $clog2(SPN_BUF + 1);

  logic [LANES-1:0]    s1_valid;
  logic [1:0]          s1_kind;
  logic                s1_last;
  logic [LINE_W-1:0]   s1_data;
  logic [LANES-1:0]    s2_valid;
  logic [1:0]          s2_kind;
  logic                s2_last;
  logic [LINE_W-1:0]   s2_data;
  logic                s1_gclk;
  logic                s2_gclk;
  logic [LANES-1:0]    return_pin;
  logic [LANES-1:0]    return_hop;
  logic [LANES-1:0]    credit_back;
  logic [CREDIT_W-1:0] credits [LANES];

  // STAGE CLOCK GATES
  // A stage clocks while a beat enters or leaves it, and always in reset, so that
  // a valid bit behind a closed gate can never survive a reset.
  stc_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (!top_rst_n | (|issue_valid) | (|s1_valid)),
    .test_en (scan_en),
    .gclk    (s1_gclk)
  );

  stc_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (!top_rst_n | (|(s1_valid & STAGE2_LANES)) | (|s2_valid)),
    .test_en (scan_en),
    .gclk    (s2_gclk)
  );

  // STAGE 1
  always_ff @(posedge s1_gclk) begin
    s1_kind <= issue_kind;
    s1_last <= issue_last;
    s1_data <= issue_data;
    if (!top_rst_n) begin
      s1_valid <= '0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  // STAGE 2
  always_ff @(posedge s2_gclk) begin
    s2_kind <= s1_kind;
    s2_last <= s1_last;
    s2_data <= s1_data;
    if (!top_rst_n) begin
      s2_valid <= '0;
    end else begin
      s2_valid <= s1_valid & STAGE2_LANES;
    end
  end

  // LANE TAPS
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (STAGE1_LANES[i]) begin
        spn_valid[i] = s1_valid[i];
        spn_kind[i] = s1_kind;
        spn_last[i] = s1_last;
        spn_data[i] = s1_data;
      end else begin
        spn_valid[i] = s2_valid[i];
        spn_kind[i] = s2_kind;
        spn_last[i] = s2_last;
        spn_data[i] = s2_data;
      end
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      return_pin <= '0;
      return_hop <= '0;
    end else begin
      return_pin <= spn_credit;
      return_hop <= return_pin & RETURN_HOP_LANES;
    end
  end

  assign credit_back = (return_pin & ~RETURN_HOP_LANES) | return_hop;

  // CREDIT COUNTERS
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!top_rst_n) begin
        credits[i] <= CREDIT_W'(SPN_BUF);
      end else if (issue_valid[i] && !credit_back[i]) begin
        credits[i] <= credits[i] - 1'b1;
      end else if (!issue_valid[i] && credit_back[i]) begin
        credits[i] <= credits[i] + 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      credit_ok[i] = (credits[i] != '0);
    end
  end

endmodule
