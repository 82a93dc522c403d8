// Operand packet decoder that checks headers and sends payload beats to their lanes.
module stc_decoder
  import stc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              top_rst_n,
  input  logic              scan_en,
  input  logic              beat_valid,
  input  logic [LINE_W-1:0] beat_data,
  output logic              beat_pop,
  input  logic [LANES-1:0]  credit_ok,
  output logic [LANES-1:0]  issue_valid,
  output logic [1:0]        issue_kind,
  output logic              issue_last,
  output logic [LINE_W-1:0] issue_data,
  output logic              op_error
);

  typedef enum logic [1:0] {
    MODE_HEADER,
    MODE_ACT,
    MODE_WGT
  } mode_t;

  localparam int GROUP_BEATS = 9;     // one bitmap beat and eight value beats
  localparam int SHARE_W = $clog2(LANES + 1);

  mode_t              mode;
  logic [15:0]        remaining;      // ACT beats or WGT groups still to send
  logic [3:0]         group_beat;
  logic [LANES-1:0]   act_lane;       // one-hot target of the next ACT beat
  logic [LANES-1:0]   pkt_lanes;
  logic [SHARE_W-1:0] pkt_share;      // named lanes of the packet

  logic [1:0]         hdr_kind;
  logic [LANES-1:0]   hdr_lanes;
  logic [15:0]        hdr_count;
  logic [1:0]         hdr_kc;
  logic [15:0]        hdr_sync;
  logic               hdr_bad;
  logic [SHARE_W-1:0] hdr_share;
  logic               header;
  logic               header_open;    // good ACT or WGT header taken
  logic               header_bad;
  logic               cfg_go;
  logic               act_go;
  logic               wgt_go;
  logic               packet_end;
  logic [LANES-1:0]   lanes_above;
  logic [LANES-1:0]   next_lane;
  logic               pkt_gclk;

  // HEADER FIELDS
  assign hdr_kind = beat_data[HDR_KIND_LO +: 2];
  assign hdr_lanes = beat_data[HDR_LANES_LO +: LANES];
  assign hdr_count = beat_data[HDR_COUNT_LO +: 16];
  assign hdr_kc = beat_data[HDR_KC_LO +: 2];
  assign hdr_sync = beat_data[HDR_SYNC_LO +: 16];

  always_comb begin
    hdr_bad = 1'b0;
    if (hdr_sync != HDR_SYNC || hdr_lanes == '0) begin
      hdr_bad = 1'b1;
    end
    case (hdr_kind)
      PKT_ACT, PKT_WGT: begin
        if (hdr_count == 16'd0) begin
          hdr_bad = 1'b1;
        end
      end
      PKT_CFG: begin
        if (hdr_count != 16'd0) begin
          hdr_bad = 1'b1;
        end
      end
      default: begin
        hdr_bad = 1'b1;
      end
    endcase
  end

  always_comb begin
    hdr_share = '0;
    for (int i = 0; i < LANES; i++) begin
      hdr_share = hdr_share + SHARE_W'(hdr_lanes[i]);
    end
  end

  // ISSUE
  // A beat leaves only when every lane it goes to holds a credit.
  assign header = beat_valid && mode == MODE_HEADER;
  assign header_bad = header & hdr_bad;
  assign header_open = header & !hdr_bad & (hdr_kind != PKT_CFG);
  assign cfg_go = header & !hdr_bad & (hdr_kind == PKT_CFG) & (&(credit_ok | ~hdr_lanes));
  assign act_go = beat_valid && mode == MODE_ACT && (|(credit_ok & act_lane));
  assign wgt_go = beat_valid && mode == MODE_WGT && (&(credit_ok | ~pkt_lanes));

  assign beat_pop = header_bad | header_open | cfg_go | act_go | wgt_go;

  // In header mode only a CFG beat can leave, so the wide data select follows the
  // mode register and stays clear of the credit check.
  assign issue_data = (mode == MODE_HEADER) ? LINE_W'(hdr_kc) : beat_data;

  always_comb begin
    issue_valid = '0;
    issue_kind = KIND_ACT;
    issue_last = 1'b0;
    if (cfg_go) begin
      issue_valid = hdr_lanes;
      issue_kind = KIND_CFG;
      issue_last = 1'b1;
    end
    if (act_go) begin
      issue_valid = act_lane;
      issue_kind = KIND_ACT;
      issue_last = (remaining <= 16'(pkt_share));
    end
    if (wgt_go) begin
      issue_valid = pkt_lanes;
      issue_kind = (group_beat == 4'd0) ? KIND_WMAP : KIND_WVAL;
      issue_last = (remaining == 16'd1) && (group_beat == 4'(GROUP_BEATS - 1));
    end
  end

  // ROTATION
  // Next named lane above the current one, else the lowest named lane.
  assign lanes_above = pkt_lanes & ~((act_lane << 1) - 1'b1);
  assign next_lane = (lanes_above != '0) ? (lanes_above & (~lanes_above + 1'b1))
                                          : (pkt_lanes & (~pkt_lanes + 1'b1));

  // PACKET STATE
  assign packet_end = (act_go | (wgt_go && group_beat == 4'(GROUP_BEATS - 1)))
                      && remaining == 16'd1;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      mode <= MODE_HEADER;
      remaining <= '0;
      group_beat <= '0;
      act_lane <= '0;
    end else begin
      if (header_open) begin
        mode <= (hdr_kind == PKT_ACT) ? MODE_ACT : MODE_WGT;
        remaining <= hdr_count;
        group_beat <= '0;
        act_lane <= hdr_lanes & (~hdr_lanes + 1'b1);
      end
      if (act_go) begin
        remaining <= remaining - 1'b1;
        act_lane <= next_lane;
      end
      if (wgt_go) begin
        if (group_beat == 4'(GROUP_BEATS - 1)) begin
          group_beat <= '0;
          remaining <= remaining - 1'b1;
        end else begin
          group_beat <= group_beat + 1'b1;
        end
      end
      if (packet_end) begin
        mode <= MODE_HEADER;
      end
    end
  end

  // PACKET REGISTERS
  // Loaded only at a header. Reset opens the gate so that they clear.
  stc_clock_gate u_pkt_gate (
    .clk     (clk),
    .en      (header_open | !top_rst_n),
    .test_en (scan_en),
    .gclk    (pkt_gclk)
  );

  always_ff @(posedge pkt_gclk) begin
    if (!top_rst_n) begin
      pkt_lanes <= '0;
      pkt_share <= '0;
    end else begin
      pkt_lanes <= hdr_lanes;
      pkt_share <= hdr_share;
    end
  end

  // ERROR FLAG
  // Sticky until reset. rst_n is read directly so that the flag falls on the edge
  // that samples it low.
  always_ff @(posedge clk) begin
    op_error <= rst_n & (op_error | header_bad);
  end

endmodule
