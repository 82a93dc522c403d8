// Result gather from the lane drain ports to the east output port.
module stc_result
  import stc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         result_rst_n,
  input  logic                         scan_en,
  input  logic [LANES-1:0]             drn_valid,
  input  logic [LANES-1:0]             drn_last,
  input  logic [LANES-1:0][63:0]       drn_data,
  output logic [LANES-1:0]             drn_credit,
  output logic                         res_valid,
  input  logic                         res_ready,
  output logic [LINE_W-1:0]            res_data,
  output logic [2:0]                   res_lane,
  output logic                         res_last
);

  // Lanes of columns 0 and 1 are more than half the die from the east edge, so
  // their words take one more register eastward and their credits one more westward.
  localparam logic [LANES-1:0] HOP_LANES = 8'b0011_0011;
  localparam int WORD_W = 64;
  localparam int BEAT_WORDS = LINE_W / WORD_W;
  localparam int SLOTS = DRN_CREDITS / BEAT_WORDS;      // a power of two, at least 2
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int WORD_SEL_W = $clog2(BEAT_WORDS);
  localparam int PENDING_W = $clog2(DRN_CREDITS + 1);

  logic [LANES-1:0]             pin_valid;
  logic [LANES-1:0]             pin_last;
  logic [LANES-1:0][WORD_W-1:0] pin_data;
  logic [LANES-1:0]             word_valid;
  logic [LANES-1:0]             word_last;
  logic [LANES-1:0][WORD_W-1:0] word_data;
  logic [LANES-1:0]             beat_ready;
  logic [LANES-1:0]             head_last;
  logic [LANES-1:0][LINE_W-1:0] head_data;
  logic [LANES-1:0]             pick;
  logic [LANES-1:0]             grant;
  logic [LANES-1:0]             last_grant;
  logic [LANES-1:0]             requests_above;
  logic                         issue_ok;
  logic                         issue;
  logic [LINE_W-1:0]            gather_data;
  logic [2:0]                   gather_lane;
  logic                         gather_last;
  logic                         skid_valid;
  logic [LINE_W-1:0]            skid_data;
  logic [2:0]                   skid_lane;
  logic                         skid_last;
  logic                         out_free;
  logic                         out_gclk;
  logic                         skid_gclk;

  // DRAIN PIN REGISTERS
  always_ff @(posedge clk) begin
    pin_data <= drn_data;
    if (!result_rst_n) begin
      pin_valid <= '0;
      pin_last <= '0;
    end else begin
      pin_valid <= drn_valid;
      pin_last <= drn_last;
    end
  end

  // PER-LANE FIFO
  // Beat slots of four words. A lane-tile is 256 words, so every slot closes on a
  // beat boundary and only the fourth word's last flag is kept.
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic [WORD_W-1:0]     slot_data [SLOTS][BEAT_WORDS];
    logic [SLOTS-1:0]      slot_full;
    logic [SLOTS-1:0]      slot_last;
    logic [SLOT_W-1:0]     write_slot;
    logic [WORD_SEL_W-1:0] write_word;
    logic [SLOT_W-1:0]     read_slot;
    logic [PENDING_W-1:0]  pending;         // credits owed to the lane
    logic                  credit_out;

    if (HOP_LANES[i]) begin : gen_hop
      logic              hop_valid;
      logic              hop_last;
      logic [WORD_W-1:0] hop_data;

      always_ff @(posedge clk) begin
        hop_data <= pin_data[i];
        if (!result_rst_n) begin
          hop_valid <= 1'b0;
          hop_last <= 1'b0;
        end else begin
          hop_valid <= pin_valid[i];
          hop_last <= pin_last[i];
        end
      end

      assign word_valid[i] = hop_valid;
      assign word_last[i] = hop_last;
      assign word_data[i] = hop_data;
    end else begin : gen_direct
      assign word_valid[i] = pin_valid[i];
      assign word_last[i] = pin_last[i];
      assign word_data[i] = pin_data[i];
    end

    always_ff @(posedge clk) begin
      if (word_valid[i]) begin
        slot_data[write_slot][write_word] <= word_data[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!result_rst_n) begin
        slot_full <= '0;
        slot_last <= '0;
        write_slot <= '0;
        write_word <= '0;
        read_slot <= '0;
      end else begin
        if (word_valid[i]) begin
          write_word <= write_word + 1'b1;
        end
        if (grant[i]) begin
          slot_full[read_slot] <= 1'b0;
          read_slot <= read_slot + 1'b1;
        end
        if (word_valid[i] && write_word == WORD_SEL_W'(BEAT_WORDS - 1)) begin
          slot_full[write_slot] <= 1'b1;
          slot_last[write_slot] <= word_last[i];
          write_slot <= write_slot + 1'b1;
        end
      end
    end

    assign beat_ready[i] = slot_full[read_slot];
    assign head_last[i] = slot_last[read_slot];
    for (genvar w = 0; w < BEAT_WORDS; w++) begin : gen_word
      assign head_data[i][WORD_W*w +: WORD_W] = slot_data[read_slot][w];
    end

    // CREDIT RETURN
    // A popped beat frees four words, returned as one pulse a cycle.
    always_ff @(posedge clk) begin
      if (!result_rst_n) begin
        pending <= '0;
        credit_out <= 1'b0;
      end else begin
        pending <= pending + (grant[i] ? PENDING_W'(BEAT_WORDS) : '0) - PENDING_W'(pending != '0);
        credit_out <= (pending != '0);
      end
    end

    if (HOP_LANES[i]) begin : gen_credit_hop
      logic hop_credit;

      always_ff @(posedge clk) begin
        if (!result_rst_n) begin
          hop_credit <= 1'b0;
        end else begin
          hop_credit <= credit_out;
        end
      end

      assign drn_credit[i] = hop_credit;
    end else begin : gen_credit_direct
      assign drn_credit[i] = credit_out;
    end
  end

  // ROUND ROBIN
  // The lane after the last one granted comes first. The data select follows the
  // pick alone, and the skid state only gates the pop, to keep it off the wide mux.
  assign issue_ok = !skid_valid;
  assign requests_above = beat_ready & ~((last_grant << 1) - 1'b1);

  always_comb begin
    if (requests_above != '0) begin
      pick = requests_above & (~requests_above + 1'b1);
    end else begin
      pick = beat_ready & (~beat_ready + 1'b1);
    end
  end

  assign grant = issue_ok ? pick : '0;
  assign issue = issue_ok & (beat_ready != '0);

  always_ff @(posedge clk) begin
    if (!result_rst_n) begin
      last_grant <= LANES'(1) << (LANES - 1);
    end else if (issue) begin
      last_grant <= pick;
    end
  end

  always_comb begin
    gather_data = '0;
    gather_lane = '0;
    gather_last = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (pick[i]) begin
        gather_data = gather_data | head_data[i];
        gather_lane = gather_lane | 3'(i);
        gather_last = gather_last | head_last[i];
      end
    end
  end

  // OUTPUT REGISTER AND SKID
  // New beats are issued only while the skid is empty, which needs no look at
  // res_ready. The pin drives only the two data clock gates and a few control
  // flops, all beside it, rather than the enables of 512 data flops.
  assign out_free = !res_valid | res_ready;

  stc_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_free | !result_rst_n),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  stc_clock_gate u_skid_gate (
    .clk     (clk),
    .en      ((!out_free & issue) | !result_rst_n),
    .test_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge out_gclk) begin
    res_data <= skid_valid ? skid_data : gather_data;
  end

  always_ff @(posedge skid_gclk) begin
    skid_data <= gather_data;
  end

  // rst_n is read directly so that res_valid falls on the edge that samples it low.
  always_ff @(posedge clk) begin
    if (!rst_n || !result_rst_n) begin
      res_valid <= 1'b0;
      res_lane <= '0;
      res_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_lane <= '0;
      skid_last <= 1'b0;
    end else begin
      if (out_free) begin
        res_valid <= skid_valid | issue;
        res_lane <= skid_valid ? skid_lane : gather_lane;
        res_last <= skid_valid ? skid_last : gather_last;
        skid_valid <= 1'b0;
      end else if (issue) begin
        skid_valid <= 1'b1;
        skid_lane <= gather_lane;
        skid_last <= gather_last;
      end
    end
  end

endmodule
