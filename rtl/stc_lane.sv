// One hardened lane: input buffer, encoder, loader, compute, accumulate and drain around 13 macros.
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

  // RESET
  // Two stages: the pin register, then one stage that drives the lane's reset tree.
  logic pin_rst_n;
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
    lane_rst_n <= pin_rst_n;
  end

  // SCAN
  // Chains are stitched after placement and replace these ties.
  assign scan_out = '0;

  // INPUT BUFFER
  logic         act_valid;
  logic         act_ready;
  logic         act_last;
  logic [255:0] act_data;
  logic         wgt_valid;
  logic         wgt_ready;
  logic         wgt_map;
  logic         wgt_last;
  logic [255:0] wgt_data;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [1:0]   cfg_kc;

  stc_lane_in u_lane_in (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .spn_valid  (spn_valid),
    .spn_kind   (spn_kind),
    .spn_last   (spn_last),
    .spn_data   (spn_data),
    .spn_credit (spn_credit),
    .act_valid  (act_valid),
    .act_ready  (act_ready),
    .act_last   (act_last),
    .act_data   (act_data),
    .wgt_valid  (wgt_valid),
    .wgt_ready  (wgt_ready),
    .wgt_map    (wgt_map),
    .wgt_last   (wgt_last),
    .wgt_data   (wgt_data),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_kc     (cfg_kc)
  );

  // ENCODER
  logic         line_valid;
  logic         line_ready;
  logic         line_last;
  logic [255:0] line_data;
  logic [31:0]  line_bitmap;

  stc_encoder u_encoder (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .scan_en     (scan_en),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_last    (act_last),
    .act_data    (act_data),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_last   (line_last),
    .line_data   (line_data),
    .line_bitmap (line_bitmap)
  );

  // LOADER AND LINE PORT
  logic               rd_req;
  logic [7:0]         rd_addr;
  logic               rd_gnt;
  logic               ram_ce;
  logic               ram_we;
  logic [7:0]         ram_addr;
  logic [255:0]       ram_wdata;
  logic [31:0]        ram_wbitmap;
  logic [LINE_W-1:0]  ram_rdata;
  logic [BMP_W-1:0]   ram_rbitmap;
  logic [1:0]         buf_free;
  logic               fill_buf;
  logic               fill_done;
  logic               fill_busy;

  stc_loader u_loader (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_last   (line_last),
    .line_data   (line_data),
    .line_bitmap (line_bitmap),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready),
    .wgt_map     (wgt_map),
    .wgt_last    (wgt_last),
    .wgt_data    (wgt_data),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_gnt      (rd_gnt),
    .ram_ce      (ram_ce),
    .ram_we      (ram_we),
    .ram_addr    (ram_addr),
    .ram_wdata   (ram_wdata),
    .ram_wbitmap (ram_wbitmap),
    .buf_free    (buf_free),
    .fill_buf    (fill_buf),
    .fill_done   (fill_done),
    .fill_busy   (fill_busy)
  );

  // VALUE AND BITMAP MACROS
  stc_sram_256x64 u_value_0 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[63:0]),
    .rdata (ram_rdata[63:0])
  );

  stc_sram_256x64 u_value_1 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[127:64]),
    .rdata (ram_rdata[127:64])
  );

  stc_sram_256x64 u_value_2 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[191:128]),
    .rdata (ram_rdata[191:128])
  );

  stc_sram_256x64 u_value_3 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[255:192]),
    .rdata (ram_rdata[255:192])
  );

  stc_sram_256x32 u_bitmap (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wbitmap),
    .rdata (ram_rbitmap)
  );

  // CHUNK AND TILE CONTROL
  logic [1:0] chunk_full;
  logic [1:0] chunk_tile;
  logic [1:0] chunk_first;
  logic [1:0] chunk_last;
  logic [1:0] chunk_release;

  stc_lane_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_kc         (cfg_kc),
    .cfg_ready      (cfg_ready),
    .fill_done      (fill_done),
    .fill_buf       (fill_buf),
    .fill_busy      (fill_busy),
    .buf_free       (buf_free),
    .chunk_full     (chunk_full),
    .chunk_tile     (chunk_tile),
    .chunk_first    (chunk_first),
    .chunk_last     (chunk_last),
    .chunk_release  (chunk_release)
  );

  // OPERAND STAGING
  logic [DPGS-1:0][1:0][1:0][CHUNK_K*8-1:0] row_data;
  logic [DPGS-1:0][1:0][1:0][CHUNK_K-1:0]   row_bmp;
  logic [DPGS-1:0][1:0]                     row_ready;
  logic [DPGS-1:0][1:0]                     row_tile;
  logic [DPGS-1:0][1:0]                     row_first;
  logic [DPGS-1:0][1:0]                     row_last;
  logic [DPGS-1:0][1:0]                     row_release;
  logic [COLQ-1:0][CHUNK_K*8-1:0]           colq_data;
  logic [COLQ-1:0][CHUNK_K-1:0]             colq_bmp;
  logic [COLQ-1:0][DPGS-1:0]                colq_user;
  logic [DPGS-1:0]                          col_release;

  stc_operand u_operand (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .chunk_full    (chunk_full),
    .chunk_tile    (chunk_tile),
    .chunk_first   (chunk_first),
    .chunk_last    (chunk_last),
    .chunk_release (chunk_release),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_gnt        (rd_gnt),
    .rd_data       (ram_rdata),
    .rd_bmp        (ram_rbitmap),
    .row_data      (row_data),
    .row_bmp       (row_bmp),
    .row_ready     (row_ready),
    .row_tile      (row_tile),
    .row_first     (row_first),
    .row_last      (row_last),
    .row_release   (row_release),
    .colq_data     (colq_data),
    .colq_bmp      (colq_bmp),
    .colq_user     (colq_user),
    .col_release   (col_release)
  );

  // MATCH
  logic [1:0][DPGS-1:0]              tb_free;
  logic [1:0][DPGS-1:0]              tb_take;
  logic [DPGS-1:0]                   op_issue;
  logic [DPGS-1:0][MULTS-1:0]        op_valid;
  logic [DPGS-1:0][MULTS-1:0]        op_next;
  logic [DPGS-1:0][MULTS-1:0][7:0]   op_act;
  logic [DPGS-1:0][MULTS-1:0][7:0]   op_wgt;
  logic [DPGS-1:0]                   op_last;
  logic [DPGS-1:0]                   op_tile;
  logic [DPGS-1:0][3:0]              op_row;
  logic [DPGS-1:0][4:0]              op_col;

  stc_match u_match (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .scan_en     (scan_en),
    .row_data    (row_data),
    .row_bmp     (row_bmp),
    .row_ready   (row_ready),
    .row_tile    (row_tile),
    .row_first   (row_first),
    .row_last    (row_last),
    .row_release (row_release),
    .colq_data   (colq_data),
    .colq_bmp    (colq_bmp),
    .colq_user   (colq_user),
    .col_release (col_release),
    .tb_free     (tb_free),
    .tb_take     (tb_take),
    .op_issue    (op_issue),
    .op_valid    (op_valid),
    .op_next     (op_next),
    .op_act      (op_act),
    .op_wgt      (op_wgt),
    .op_last     (op_last),
    .op_tile     (op_tile),
    .op_row      (op_row),
    .op_col      (op_col)
  );

  // DOT-PRODUCT GROUPS
  logic [DPGS-1:0]              ps_valid;
  logic [DPGS-1:0]              ps_last;
  logic [DPGS-1:0]              ps_tile;
  logic [DPGS-1:0][3:0]         ps_row;
  logic [DPGS-1:0][4:0]         ps_col;
  logic [DPGS-1:0][PSUM_W-1:0]  ps_data;

  for (genvar d = 0; d < DPGS; d++) begin : g_dpg
    stc_dpg u_dpg (
      .clk      (clk),
      .rst_n    (lane_rst_n),
      .scan_en  (scan_en),
      .op_issue (op_issue[d]),
      .op_valid (op_valid[d]),
      .op_next  (op_next[d]),
      .op_act   (op_act[d]),
      .op_wgt   (op_wgt[d]),
      .op_last  (op_last[d]),
      .op_tile  (op_tile[d]),
      .op_row   (op_row[d]),
      .op_col   (op_col[d]),
      .ps_valid (ps_valid[d]),
      .ps_last  (ps_last[d]),
      .ps_tile  (ps_tile[d]),
      .ps_row   (ps_row[d]),
      .ps_col   (ps_col[d]),
      .ps_data  (ps_data[d])
    );
  end

  // MERGE
  logic [3:0]              a_valid;
  logic [3:0]              a_last;
  logic [3:0]              a_bank;
  logic [3:0]              a_half;
  logic [3:0][5:0]         a_word;
  logic [3:0][PSUM_W-1:0]  a_data;

  stc_merge u_merge (
    .clk      (clk),
    .rst_n    (lane_rst_n),
    .ps_valid (ps_valid),
    .ps_last  (ps_last),
    .ps_tile  (ps_tile),
    .ps_row   (ps_row),
    .ps_col   (ps_col),
    .ps_data  (ps_data),
    .a_valid  (a_valid),
    .a_last   (a_last),
    .a_bank   (a_bank),
    .a_half   (a_half),
    .a_word   (a_word),
    .a_data   (a_data)
  );

  // ACCUMULATE
  logic [3:0][1:0]        bank_ren;
  logic [3:0][1:0][5:0]   bank_raddr;
  logic [3:0][1:0][63:0]  bank_rdata;
  logic [3:0][1:0]        bank_wen;
  logic [3:0][5:0]        bank_waddr;
  logic [3:0][63:0]       bank_wdata;
  logic [3:0][63:0]       bank_wmask;
  logic [3:0]             dr_req;
  logic                   dr_bank;
  logic [5:0]             dr_word;
  logic [3:0]             dr_gnt;
  logic [3:0][63:0]       dr_data;
  logic [3:0][1:0]        dr_valid_bits;
  logic [3:0][1:0]        tile_done;

  for (genvar d = 0; d < DPGS; d++) begin : g_accum
    stc_accum u_accum (
      .clk           (clk),
      .rst_n         (lane_rst_n),
      .a_valid       (a_valid[d]),
      .a_last        (a_last[d]),
      .a_bank        (a_bank[d]),
      .a_half        (a_half[d]),
      .a_word        (a_word[d]),
      .a_data        (a_data[d]),
      .bank_ren      (bank_ren[d]),
      .bank_raddr    (bank_raddr[d]),
      .bank_rdata    (bank_rdata[d]),
      .bank_wen      (bank_wen[d]),
      .bank_waddr    (bank_waddr[d]),
      .bank_wdata    (bank_wdata[d]),
      .bank_wmask    (bank_wmask[d]),
      .dr_req        (dr_req[d]),
      .dr_bank       (dr_bank),
      .dr_word       (dr_word),
      .dr_gnt        (dr_gnt[d]),
      .dr_data       (dr_data[d]),
      .dr_valid_bits (dr_valid_bits[d]),
      .tile_done     (tile_done[d])
    );
  end

  // ACCUMULATOR BANKS
  // Bank 2d + b belongs to accumulate instance d.
  stc_rf_64x64 u_bank_0 (
    .clk   (clk),
    .ren   (bank_ren[0][0]),
    .raddr (bank_raddr[0][0]),
    .rdata (bank_rdata[0][0]),
    .wen   (bank_wen[0][0]),
    .waddr (bank_waddr[0]),
    .wdata (bank_wdata[0]),
    .wmask (bank_wmask[0])
  );

  stc_rf_64x64 u_bank_1 (
    .clk   (clk),
    .ren   (bank_ren[0][1]),
    .raddr (bank_raddr[0][1]),
    .rdata (bank_rdata[0][1]),
    .wen   (bank_wen[0][1]),
    .waddr (bank_waddr[0]),
    .wdata (bank_wdata[0]),
    .wmask (bank_wmask[0])
  );

  stc_rf_64x64 u_bank_2 (
    .clk   (clk),
    .ren   (bank_ren[1][0]),
    .raddr (bank_raddr[1][0]),
    .rdata (bank_rdata[1][0]),
    .wen   (bank_wen[1][0]),
    .waddr (bank_waddr[1]),
    .wdata (bank_wdata[1]),
    .wmask (bank_wmask[1])
  );

  stc_rf_64x64 u_bank_3 (
    .clk   (clk),
    .ren   (bank_ren[1][1]),
    .raddr (bank_raddr[1][1]),
    .rdata (bank_rdata[1][1]),
    .wen   (bank_wen[1][1]),
    .waddr (bank_waddr[1]),
    .wdata (bank_wdata[1]),
    .wmask (bank_wmask[1])
  );

  stc_rf_64x64 u_bank_4 (
    .clk   (clk),
    .ren   (bank_ren[2][0]),
    .raddr (bank_raddr[2][0]),
    .rdata (bank_rdata[2][0]),
    .wen   (bank_wen[2][0]),
    .waddr (bank_waddr[2]),
    .wdata (bank_wdata[2]),
    .wmask (bank_wmask[2])
  );

  stc_rf_64x64 u_bank_5 (
    .clk   (clk),
    .ren   (bank_ren[2][1]),
    .raddr (bank_raddr[2][1]),
    .rdata (bank_rdata[2][1]),
    .wen   (bank_wen[2][1]),
    .waddr (bank_waddr[2]),
    .wdata (bank_wdata[2]),
    .wmask (bank_wmask[2])
  );

  stc_rf_64x64 u_bank_6 (
    .clk   (clk),
    .ren   (bank_ren[3][0]),
    .raddr (bank_raddr[3][0]),
    .rdata (bank_rdata[3][0]),
    .wen   (bank_wen[3][0]),
    .waddr (bank_waddr[3]),
    .wdata (bank_wdata[3]),
    .wmask (bank_wmask[3])
  );

  stc_rf_64x64 u_bank_7 (
    .clk   (clk),
    .ren   (bank_ren[3][1]),
    .raddr (bank_raddr[3][1]),
    .rdata (bank_rdata[3][1]),
    .wen   (bank_wen[3][1]),
    .waddr (bank_waddr[3]),
    .wdata (bank_wdata[3]),
    .wmask (bank_wmask[3])
  );

  // DRAIN
  stc_drain u_drain (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .tile_done     (tile_done),
    .dr_req        (dr_req),
    .dr_bank       (dr_bank),
    .dr_word       (dr_word),
    .dr_gnt        (dr_gnt),
    .dr_data       (dr_data),
    .dr_valid_bits (dr_valid_bits),
    .tb_take       (tb_take),
    .tb_free       (tb_free),
    .drn_valid     (drn_valid),
    .drn_last      (drn_last),
    .drn_data      (drn_data),
    .drn_credit    (drn_credit)
  );

endmodule
