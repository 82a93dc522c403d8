// Chunk and tile sequencing, buffer ownership and the pending configuration copy.
module stc_lane_ctrl
  import stc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,              // lane reset, already registered

  // CONFIGURATION BEAT
  input  logic       cfg_valid,          // CFG beat waiting at the input FIFO head
  input  logic [1:0] cfg_kc,             // kc_minus_1 from spn_data[1:0]
  output logic       cfg_ready,          // beat taken this cycle when valid

  // FILL HANDSHAKE
  input  logic       fill_done,          // chunk in fill_buf has closed
  input  logic       fill_buf,           // buffer the loader fills
  input  logic       fill_busy,          // a chunk has started filling and not closed
  output logic [1:0] buf_free,           // buffer may be filled

  // CHUNKS TO OPERAND STAGING
  output logic [1:0] chunk_full,         // buffer holds a closed chunk
  output logic [1:0] chunk_tile,         // tile bit of that chunk
  output logic [1:0] chunk_first,        // chunk opens its tile
  output logic [1:0] chunk_last,         // chunk closes its tile
  input  logic [1:0] chunk_release       // last RAM read of the chunk granted
);

  // CHUNK SEQUENCE AND TILE STATE
  logic [3:0] fill_seq;           // chunks closed since reset
  logic [1:0] kc_active;          // kc - 1 of the tile being built
  logic [1:0] tile_pos;           // chunk index within that tile
  logic       tile_bit;
  logic [1:0] full;

  // PENDING CONFIGURATION
  logic       pend_valid;
  logic [1:0] pend_kc;
  logic [3:0] pend_seq;           // first chunk it may apply to
  logic       pend_open;          // its chunk has not started filling

  logic [3:0] cfg_seq;
  logic [3:0] pend_age;           // only the sign bit is read
  logic       pend_due;
  logic       tile_start;
  logic [1:0] kc_use;
  logic       tile_end;

  // A beat taken while a chunk is open belongs after that chunk.
  assign cfg_seq = fill_seq + {3'd0, fill_busy | fill_done};

  // A second beat ahead of the same chunk replaces the pending copy, because the chunk
  // it waits for sits behind it in the input FIFO and could never close.
  assign cfg_ready = !pend_valid || pend_open;

  assign pend_age = fill_seq - pend_seq;
  assign pend_due = pend_valid && !pend_age[3];
  assign tile_start = (tile_pos == 2'd0);
  assign kc_use = (tile_start && pend_due) ? pend_kc : kc_active;
  assign tile_end = (tile_pos == kc_use);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_seq <= 4'd0;
      kc_active <= 2'd3;
      tile_pos <= 2'd0;
      tile_bit <= 1'b0;
      full <= 2'b00;
      pend_valid <= 1'b0;
      pend_kc <= 2'd0;
      pend_seq <= 4'd0;
      pend_open <= 1'b0;
      chunk_tile <= 2'b00;
      chunk_first <= 2'b00;
      chunk_last <= 2'b00;
    end else begin
      // chunk closed by the loader
      if (fill_done) begin
        fill_seq <= fill_seq + 4'd1;
        full[fill_buf] <= 1'b1;
        chunk_tile[fill_buf] <= tile_bit;
        chunk_first[fill_buf] <= tile_start;
        chunk_last[fill_buf] <= tile_end;
        kc_active <= kc_use;
        if (tile_start && pend_due) begin
          pend_valid <= 1'b0;
        end
        if (tile_end) begin
          tile_pos <= 2'd0;
          tile_bit <= !tile_bit;
        end else begin
          tile_pos <= tile_pos + 2'd1;
        end
      end

      // buffer handed back after its last read
      for (int b = 0; b < 2; b++) begin
        if (chunk_release[b]) begin
          full[b] <= 1'b0;
        end
      end

      // configuration beat
      // The copy stays open until its own chunk starts filling. A beat taken while
      // the previous chunk is still closing belongs to the next one, so a second
      // beat right behind it must still replace it rather than wait.
      if (fill_busy && !fill_done && (fill_seq == pend_seq)) begin
        pend_open <= 1'b0;
      end
      if (cfg_valid && cfg_ready) begin
        pend_valid <= 1'b1;
        pend_open <= 1'b1;
        pend_kc <= cfg_kc;
        pend_seq <= cfg_seq;
      end
    end
  end

  assign buf_free = ~full;
  assign chunk_full = full;

`ifndef SYNTHESIS
  // ASSERTION ENABLE
  logic assertions_on;

  stc_assertion_enable u_assertion_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (assertions_on)
  );

  // BUFFER OWNERSHIP CHECKS
  a_release_full: assert property (@(posedge clk) disable iff (!assertions_on)
    ((chunk_release & ~full) == 2'b00));
  a_fill_free: assert property (@(posedge clk) disable iff (!assertions_on)
    (fill_done |-> !full[fill_buf]));
`endif

endmodule
