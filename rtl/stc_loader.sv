// Chunk buffer writer and arbiter of the shared value and bitmap RAM port.
module stc_loader
  import stc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         line_valid,      // encoded activation line
  output logic         line_ready,
  input  logic         line_last,
  input  logic [255:0] line_data,
  input  logic [31:0]  line_bitmap,
  input  logic         wgt_valid,       // weight beat from the input buffer
  output logic         wgt_ready,
  input  logic         wgt_map,
  input  logic         wgt_last,
  input  logic [255:0] wgt_data,
  input  logic         rd_req,          // compute read request
  input  logic [7:0]   rd_addr,
  output logic         rd_gnt,          // same-cycle grant
  output logic         ram_ce,          // shared by all five macros
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [255:0] ram_wdata,       // value macro s takes bits [64s+63:64s]
  output logic [31:0]  ram_wbitmap,     // bitmap macro write data
  input  logic [1:0]   buf_free,        // chunk buffer may be filled
  output logic         fill_buf,        // buffer being filled
  output logic         fill_done,       // one-cycle pulse, fill_buf is the closed buffer
  output logic         fill_busy        // a chunk has started and not closed
);

  // CHUNK STATE
  logic       act_taken;                // last ACT line accepted
  logic       wgt_taken;                // last WVAL beat accepted
  logic       act_written;
  logic       wgt_written;
  logic [4:0] act_index;                // activation line within the chunk
  logic [5:0] wval_index;               // weight value line within the chunk
  logic       close;
  logic       open;

  assign close = act_written && wgt_written;
  assign open = buf_free[fill_buf] && !close && !fill_done;

  // WRITE REGISTER
  logic         wr_valid;
  logic [7:0]   wr_addr;
  logic [255:0] wr_line;
  logic [31:0]  wr_bitmap;
  logic         wr_act_last;
  logic         wr_wgt_last;
  logic         wr_win;
  logic         wr_free;
  logic [255:0] wmap;
  logic [7:0]   base;
  logic         take_line;
  logic         take_wval;
  logic         take_wmap;

  assign wr_free = !wr_valid || wr_win;
  assign base = fill_buf ? 8'(BUF_LINES) : 8'd0;

  assign line_ready = open && !act_taken && wr_free;
  assign take_line = line_valid && line_ready;
  assign wgt_ready = open && !wgt_taken && (wgt_map || (wr_free && !take_line));
  assign take_wval = wgt_valid && !wgt_map && wgt_ready;
  assign take_wmap = wgt_valid && wgt_map && wgt_ready;

  always_ff @(posedge clk) begin
    if (take_wmap) begin
      wmap <= wgt_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take_line) begin
      wr_addr <= base + {3'b0, act_index};
      wr_line <= line_data;
      wr_bitmap <= line_bitmap;
    end else if (take_wval) begin
      wr_addr <= base + 8'(WGT_BASE) + {2'b0, wval_index};
      wr_line <= wgt_data;
      wr_bitmap <= wmap[32*wval_index[2:0] +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_act_last <= 1'b0;
      wr_wgt_last <= 1'b0;
    end else if (take_line || take_wval) begin
      wr_valid <= 1'b1;
      wr_act_last <= take_line && line_last;
      wr_wgt_last <= take_wval && wgt_last;
    end else if (wr_win) begin
      wr_valid <= 1'b0;
      wr_act_last <= 1'b0;
      wr_wgt_last <= 1'b0;
    end
  end

  // PORT ARBITRATION
  // The loader takes the port in the cycle after it asked and lost, so it gets at
  // least one slot in two while compute reads are back to back.
  logic lost;

  assign wr_win = wr_valid && (!rd_req || lost);
  assign rd_gnt = rd_req && !wr_win;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else begin
      lost <= wr_valid && !wr_win;
    end
  end

  assign ram_ce = rd_req || wr_valid;
  assign ram_we = wr_win;
  assign ram_addr = wr_win ? wr_addr : rd_addr;
  assign ram_wdata = wr_line;
  assign ram_wbitmap = wr_bitmap;

  // CHUNK SEQUENCE
  // fill_busy stays high through the fill_done cycle and fill_buf flips one cycle
  // later, so a CFG beat taken in any cycle sees a consistent chunk count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_taken <= 1'b0;
      wgt_taken <= 1'b0;
      act_written <= 1'b0;
      wgt_written <= 1'b0;
      act_index <= '0;
      wval_index <= '0;
      fill_done <= 1'b0;
      fill_buf <= 1'b0;
      fill_busy <= 1'b0;
    end else begin
      fill_done <= close;
      if (close) begin
        act_taken <= 1'b0;
        wgt_taken <= 1'b0;
        act_written <= 1'b0;
        wgt_written <= 1'b0;
        act_index <= '0;
        wval_index <= '0;
      end else begin
        if (take_line) begin
          act_index <= act_index + 5'd1;
          act_taken <= line_last;
        end
        if (take_wval) begin
          wval_index <= wval_index + 6'd1;
          wgt_taken <= wgt_last;
        end
        if (wr_win && wr_act_last) begin
          act_written <= 1'b1;
        end
        if (wr_win && wr_wgt_last) begin
          wgt_written <= 1'b1;
        end
      end
      if (fill_done) begin
        fill_buf <= !fill_buf;
        fill_busy <= 1'b0;
      end else if (take_line || take_wval || take_wmap) begin
        fill_busy <= 1'b1;
      end
    end
  end

endmodule
