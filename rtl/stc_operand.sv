// Line reads for rows and weight columns, expansion to dense bytes and the column queue.
module stc_operand
  import stc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,         // clock-gate test enable

  // CHUNKS
  input  logic [1:0]                             chunk_full,
  input  logic [1:0]                             chunk_tile,
  input  logic [1:0]                             chunk_first,
  input  logic [1:0]                             chunk_last,
  output logic [1:0]                             chunk_release,   // pulse per buffer

  // RAM READ PORT
  output logic                                   rd_req,
  output logic [7:0]                             rd_addr,
  input  logic                                   rd_gnt,          // same cycle as rd_req
  input  logic [LINE_W-1:0]                      rd_data,         // one cycle after the grant
  input  logic [BMP_W-1:0]                       rd_bmp,

  // ROW SETS, ONE PER PASS, PER DPG
  output logic [DPGS-1:0][1:0][1:0][CHUNK_K*8-1:0] row_data,      // [dpg][set][row a/b] dense bytes
  output logic [DPGS-1:0][1:0][1:0][CHUNK_K-1:0]   row_bmp,       // nonzero map of the same row
  output logic [DPGS-1:0][1:0]                   row_ready,       // set loaded
  output logic [DPGS-1:0][1:0]                   row_tile,
  output logic [DPGS-1:0][1:0]                   row_first,       // pass 0 of a tile-opening chunk
  output logic [DPGS-1:0][1:0]                   row_last,        // pass 1 of a tile-closing chunk
  input  logic [DPGS-1:0][1:0]                   row_release,     // pulse, set no longer read

  // COLUMN QUEUE
  output logic [COLQ-1:0][CHUNK_K*8-1:0]         colq_data,       // dense weight bytes
  output logic [COLQ-1:0][CHUNK_K-1:0]           colq_bmp,
  output logic [COLQ-1:0][DPGS-1:0]              colq_user,       // entry written and not yet released by that DPG
  input  logic [DPGS-1:0]                        col_release      // pulse, oldest entry of that DPG no longer read
);

  localparam int QW = (COLQ > 1) ? $clog2(COLQ) : 1;
  localparam int ROW_BITS = CHUNK_K * 8;
  localparam int HALF_BITS = ROW_BITS / 2;

  // ROW SEQUENCER
  // Walks (chunk, pass, dpg, row, half) and loads one row set of one DPG at a time.
  logic          rs_buf;
  logic          rs_pass;
  logic [1:0]    rs_dpg;
  logic          rs_row;
  logic          rs_half;
  logic [1:0]    rows_done;
  logic [DPGS-1:0][1:0] set_loading;

  // COLUMN SEQUENCER
  logic          cs_buf;
  logic          cs_pass;
  logic [4:0]    cs_col;
  logic          cs_half;
  logic [1:0]    cols_done;
  logic [QW-1:0] cs_entry;

  // QUEUE STATE
  logic [COLQ-1:0][DPGS-1:0] user;
  logic [DPGS-1:0][QW-1:0]   rel_ptr;
  logic [COLQ-1:0]           entry_loading;

  // READ SELECTION
  logic          row_go;
  logic          col_go;
  logic [6:0]    row_line;
  logic [6:0]    col_line;

  assign row_line = {2'b00, rs_pass, rs_row, rs_dpg, rs_half};
  assign col_line = 7'd32 + {1'b0, cs_col, cs_half};

  // A set is checked for being free only at its first line.
  assign row_go = chunk_full[rs_buf] && !rows_done[rs_buf]
               && ((rs_row || rs_half)
                   || (!row_ready[rs_dpg][rs_pass] && !set_loading[rs_dpg][rs_pass]));
  assign col_go = chunk_full[cs_buf] && !cols_done[cs_buf]
               && (user[cs_entry] == '0) && (!entry_loading[cs_entry] || cs_half);

  // Rows go first because a DPG waiting on a row set has nothing else to do.
  assign rd_req = row_go || col_go;
  assign rd_addr = (row_go ? (rs_buf ? 8'd96 : 8'd0) + {1'b0, row_line}
                           : (cs_buf ? 8'd96 : 8'd0) + {1'b0, col_line});

  // DESTINATION PIPELINE
  typedef struct packed {
    logic          is_row;
    logic [1:0]    dpg;
    logic          pass;
    logic          row;
    logic          half;
    logic          tile;
    logic          first;
    logic          last;
    logic [QW-1:0] entry;
  } dest_t;

  logic              grant_valid;
  logic              data_valid;
  logic              line_valid;
  dest_t             grant_dest;
  dest_t             data_dest;
  dest_t             line_dest;
  logic [LINE_W-1:0] line_data;
  logic [BMP_W-1:0]  line_bmp;

  assign grant_valid = rd_req && rd_gnt;

  always_comb begin
    grant_dest.is_row = row_go;
    grant_dest.dpg = rs_dpg;
    grant_dest.pass = row_go ? rs_pass : cs_pass;
    grant_dest.row = rs_row;
    grant_dest.half = row_go ? rs_half : cs_half;
    grant_dest.tile = chunk_tile[rs_buf];
    grant_dest.first = chunk_first[rs_buf] && !rs_pass;
    grant_dest.last = chunk_last[rs_buf] && rs_pass;
    grant_dest.entry = cs_entry;
  end

  // SEQUENCER STEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_buf <= 1'b0;
      rs_pass <= 1'b0;
      rs_dpg <= 2'd0;
      rs_row <= 1'b0;
      rs_half <= 1'b0;
      rows_done <= 2'b00;
      cs_buf <= 1'b0;
      cs_pass <= 1'b0;
      cs_col <= 5'd0;
      cs_half <= 1'b0;
      cols_done <= 2'b00;
      cs_entry <= '0;
    end else begin
      if (rd_gnt && row_go) begin
        {rs_row, rs_half} <= {rs_row, rs_half} + 2'd1;
        if (rs_row && rs_half) begin
          rs_dpg <= rs_dpg + 2'd1;
          if (rs_dpg == 2'(DPGS - 1)) begin
            rs_pass <= !rs_pass;
            if (rs_pass) begin
              rows_done[rs_buf] <= 1'b1;
              rs_buf <= !rs_buf;
            end
          end
        end
      end

      if (rd_gnt && !row_go && col_go) begin
        cs_half <= !cs_half;
        if (cs_half) begin
          cs_entry <= (cs_entry == QW'(COLQ - 1)) ? '0 : cs_entry + 1'b1;
          cs_col <= cs_col + 5'd1;
          if (cs_col == 5'd31) begin
            cs_pass <= !cs_pass;
            if (cs_pass) begin
              cols_done[cs_buf] <= 1'b1;
              cs_buf <= !cs_buf;
            end
          end
        end
      end

      // Done flags stay up until the buffer is no longer full, so that a sequencer
      // that has already wrapped around cannot read the old chunk a second time.
      for (int b = 0; b < 2; b++) begin
        if (!chunk_full[b]) begin
          rows_done[b] <= 1'b0;
          cols_done[b] <= 1'b0;
        end
      end
    end
  end

  // BUFFER RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_release <= 2'b00;
    end else begin
      chunk_release <= rows_done & cols_done & chunk_full & ~chunk_release;
    end
  end

  // READ DATA CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      data_valid <= grant_valid;
      line_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      data_dest <= grant_dest;
    end
    if (data_valid) begin
      line_dest <= data_dest;
      line_data <= rd_data;
      line_bmp <= rd_bmp;
    end
  end

  // EXPANSION TO DENSE BYTES
  logic [HALF_BITS-1:0] dense;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [2:0] rank;
      rank = 3'd0;
      for (int e = 0; e < 8; e++) begin
        dense[64*s + 8*e +: 8] = line_bmp[8*s + e] ? line_data[64*s + 8*rank +: 8] : 8'd0;
        rank = rank + {2'b00, line_bmp[8*s + e]};
      end
    end
  end

  // STAGING WRITES
  // Each half row and half column has its own clock gate, so the staging flops
  // take the expanded line straight from one shared bus.
  for (genvar d = 0; d < DPGS; d++) begin : g_row_dpg
    for (genvar p = 0; p < 2; p++) begin : g_pass
      for (genvar r = 0; r < 2; r++) begin : g_row
        for (genvar h = 0; h < 2; h++) begin : g_half
          logic row_clk;

          stc_clock_gate u_row_gate (
            .clk     (clk),
            .en      ((line_valid && line_dest.is_row && (line_dest.dpg == 2'(d))
                       && (line_dest.pass == 1'(p)) && (line_dest.row == 1'(r))
                       && (line_dest.half == 1'(h))) || !rst_n),
            .test_en (scan_en),
            .gclk    (row_clk)
          );

          logic [HALF_BITS-1:0] half_data;
          logic [31:0]          half_bmp;

          always_ff @(posedge row_clk) begin
            half_data <= dense;
            half_bmp <= line_bmp;
          end

          assign row_data[d][p][r][HALF_BITS*h +: HALF_BITS] = half_data;
          assign row_bmp[d][p][r][32*h +: 32] = half_bmp;
        end
      end
    end
  end

  for (genvar q = 0; q < COLQ; q++) begin : g_entry
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic col_clk;

      stc_clock_gate u_col_gate (
        .clk     (clk),
        .en      ((line_valid && !line_dest.is_row && (line_dest.entry == QW'(q))
                   && (line_dest.half == 1'(h))) || !rst_n),
        .test_en (scan_en),
        .gclk    (col_clk)
      );

      logic [HALF_BITS-1:0] half_data;
      logic [31:0]          half_bmp;

      always_ff @(posedge col_clk) begin
        half_data <= dense;
        half_bmp <= line_bmp;
      end

      assign colq_data[q][HALF_BITS*h +: HALF_BITS] = half_data;
      assign colq_bmp[q][32*h +: 32] = half_bmp;
    end
  end

  // ROW SET STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ready <= '0;
      set_loading <= '0;
      row_tile <= '0;
      row_first <= '0;
      row_last <= '0;
    end else begin
      if (rd_gnt && row_go && !rs_row && !rs_half) begin
        set_loading[rs_dpg][rs_pass] <= 1'b1;
      end
      if (line_valid && line_dest.is_row && line_dest.row && line_dest.half) begin
        set_loading[line_dest.dpg][line_dest.pass] <= 1'b0;
        row_ready[line_dest.dpg][line_dest.pass] <= 1'b1;
        row_tile[line_dest.dpg][line_dest.pass] <= line_dest.tile;
        row_first[line_dest.dpg][line_dest.pass] <= line_dest.first;
        row_last[line_dest.dpg][line_dest.pass] <= line_dest.last;
      end
      for (int d = 0; d < DPGS; d++) begin
        for (int s = 0; s < 2; s++) begin
          if (row_release[d][s]) begin
            row_ready[d][s] <= 1'b0;
          end
        end
      end
    end
  end

  // COLUMN QUEUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user <= '0;
      rel_ptr <= '0;
      entry_loading <= '0;
    end else begin
      if (rd_gnt && !row_go && col_go && !cs_half) begin
        entry_loading[cs_entry] <= 1'b1;
      end
      if (line_valid && !line_dest.is_row && line_dest.half) begin
        entry_loading[line_dest.entry] <= 1'b0;
        user[line_dest.entry] <= '1;
      end
      for (int d = 0; d < DPGS; d++) begin
        if (col_release[d]) begin
          user[rel_ptr[d]][d] <= 1'b0;
          rel_ptr[d] <= (rel_ptr[d] == QW'(COLQ - 1)) ? '0 : rel_ptr[d] + 1'b1;
        end
      end
    end
  end

  assign colq_user = user;

`ifndef SYNTHESIS
  // ASSERTION ENABLE
  logic assertions_on;

  stc_assertion_enable u_assertion_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (assertions_on)
  );

  // ROW SET RELEASE CHECK
  a_release_held: assert property (@(posedge clk) disable iff (!assertions_on)
    (row_release & ~row_ready) == '0);
`endif

endmodule
