// Bitmap match, window issue and operand select for the four dot-product groups.
module stc_match
  import stc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,         // clock-gate test enable

  // ROW SETS
  input  logic [DPGS-1:0][1:0][1:0][CHUNK_K*8-1:0] row_data,
  input  logic [DPGS-1:0][1:0][1:0][CHUNK_K-1:0]   row_bmp,
  input  logic [DPGS-1:0][1:0]                   row_ready,
  input  logic [DPGS-1:0][1:0]                   row_tile,
  input  logic [DPGS-1:0][1:0]                   row_first,
  input  logic [DPGS-1:0][1:0]                   row_last,
  output logic [DPGS-1:0][1:0]                   row_release,

  // COLUMN QUEUE
  input  logic [COLQ-1:0][CHUNK_K*8-1:0]         colq_data,
  input  logic [COLQ-1:0][CHUNK_K-1:0]           colq_bmp,
  input  logic [COLQ-1:0][DPGS-1:0]              colq_user,
  output logic [DPGS-1:0]                        col_release,

  // TILE BUFFER GATE
  input  logic [1:0][DPGS-1:0]                   tb_free,         // [tile][dpg] from the drain
  output logic [1:0][DPGS-1:0]                   tb_take,         // pulse, first pair of a tile issued

  // OPERANDS, REGISTERED, ONE RECORD PER DPG A CYCLE
  output logic [DPGS-1:0]                        op_issue,        // record valid
  output logic [DPGS-1:0][MULTS-1:0]             op_valid,        // multiplier slot used
  output logic [DPGS-1:0][MULTS-1:0]             op_next,         // product belongs to the next output
  output logic [DPGS-1:0][MULTS-1:0][7:0]        op_act,
  output logic [DPGS-1:0][MULTS-1:0][7:0]        op_wgt,
  output logic [DPGS-1:0]                        op_last,         // current output closes the tile
  output logic [DPGS-1:0]                        op_tile,
  output logic [DPGS-1:0][3:0]                   op_row,          // m of the current output
  output logic [DPGS-1:0][4:0]                   op_col           // n of the current output
);

  localparam int QW = (COLQ > 1) ? $clog2(COLQ) : 1;
  localparam int HW = $clog2(COLQ + 1);

  typedef struct packed {
    logic [CHUNK_K-1:0]  mask;       // matched positions
    logic [7:0][3:0]     count;      // matches per block
    logic [2:0]          top;        // highest block with a match
    logic                any;
    logic                set;
    logic                row;
    logic [QW-1:0]       entry;
    logic [4:0]          col;
    logic                tile;
    logic                first;
    logic                last;
  } out_t;

  function automatic logic [3:0] ones8(input logic [7:0] bits);
    logic [3:0] sum;
    sum = 4'd0;
    for (int e = 0; e < 8; e++) begin
      sum = sum + {3'd0, bits[e]};
    end
    return sum;
  endfunction

  for (genvar d = 0; d < DPGS; d++) begin : g_dpg

    // OUTPUT GENERATOR STATE
    logic          gen_set;
    logic          gen_row;
    logic [4:0]    gen_col;
    logic [QW-1:0] gen_entry;
    logic          first_pending;
    logic [HW-1:0] cols_held;          // columns passed by the generator, not yet released
    logic [QW-1:0] oldest_entry;
    logic [1:0]    set_held;
    logic [3:0]    gen_row_hot;        // one-hot {set, row}, kept beside the pointers
    logic [COLQ-1:0] gen_entry_hot;

    // OUTPUT QUEUE AND WINDOW STATE
    // A ring with a head pointer, so that retiring an output moves no data.
    out_t          queue [4];
    logic [3:0]    filled;
    logic [1:0]    head;
    logic [1:0]    tail;
    logic [2:0]    block;              // window start block in the current output
    logic [2:0]    used;               // matches already taken from that block
    logic          spent;              // current output has nothing left after a spill
    logic          gate_done;

    // SELECT STAGE REGISTERS
    logic                    sel_issue;
    logic                    sel_last;
    logic                    sel_tile;
    logic [3:0]              sel_m;
    logic [4:0]              sel_n;
    logic [3:0][7:0]         sel_mask; // matches left in each window slot
    logic [3:0][5:0]         sel_base; // matches ahead of each slot in stream order
    logic [3:0][7:0][2:0]    sel_below;// matches below each bit within its slot
    logic [3:0]              sel_side; // slot holds a block of the next output
    logic [3:0][1:0][3:0]    sel_row;  // [slot][block i or i+4][set, row]
    logic [3:0][1:0][COLQ-1:0] sel_col; // [slot][block i or i+4][queue entry]
    logic                    sel_ref_y;
    logic                    sel_xset;
    logic                    sel_yset;
    logic [QW-1:0]           sel_xentry;
    logic [QW-1:0]           sel_yentry;

    // NEXT OUTPUT FROM THE GENERATOR
    out_t        gen_out;
    logic        gen_avail;
    logic        gen_push;
    logic        gen_step;
    logic [CHUNK_K-1:0] gen_mask;

    assign gen_avail = row_ready[d][gen_set] && !set_held[gen_set]
                    && colq_user[gen_entry][d] && (cols_held < HW'(COLQ));
    always_comb begin
      logic [CHUNK_K-1:0] row_map;
      logic [CHUNK_K-1:0] col_map;
      row_map = '0;
      col_map = '0;
      for (int r = 0; r < 4; r++) begin
        row_map = row_map | ({CHUNK_K{gen_row_hot[r]}} & row_bmp[d][r / 2][r % 2]);
      end
      for (int q = 0; q < COLQ; q++) begin
        col_map = col_map | ({CHUNK_K{gen_entry_hot[q]}} & colq_bmp[q]);
      end
      gen_mask = row_map & col_map;
    end

    always_comb begin
      gen_out.mask = gen_mask;
      gen_out.top = 3'd0;
      for (int b = 0; b < 8; b++) begin
        gen_out.count[b] = ones8(gen_mask[8*b +: 8]);
        if (gen_mask[8*b +: 8] != 8'd0) begin
          gen_out.top = 3'(b);
        end
      end
      gen_out.any = (gen_mask != '0);
      gen_out.set = gen_set;
      gen_out.row = gen_row;
      gen_out.entry = gen_entry;
      gen_out.col = gen_col;
      gen_out.tile = row_tile[d][gen_set];
      gen_out.first = (row_first[d][gen_set] && (gen_col == 5'd0) && !gen_row) || first_pending;
      gen_out.last = row_last[d][gen_set] && (gen_col == 5'd31) && gen_row;
    end

    // Outputs without a match are dropped here, except the one that closes the tile.
    // The step waits for queue space even for a dropped output, which keeps the wide
    // match reduction off the generator pointers.
    assign gen_push = gen_out.any || gen_out.last;
    assign gen_step = gen_avail && !filled[tail];

    // WINDOW COUNTS
    out_t        cur;
    out_t        nxt;
    logic        cur_valid;
    logic        spill;
    logic        cur_spent;
    logic [3:0]  start;
    logic [2:0]  skip;
    logic [11:0][3:0] stream_count;
    logic [3:0][3:0]  window_count;
    logic [5:0]  run0, run1, run2, run3;
    logic [3:0]  new_block;
    logic [2:0]  new_used;
    logic        stay;
    logic        gated;
    logic        issue;
    logic        retire;

    assign cur = queue[head];
    assign nxt = queue[head + 2'd1];
    assign cur_valid = filled[head];
    assign spill = filled[head + 2'd1] && !cur.last;
    assign cur_spent = !cur.any || spent;
    assign start = cur_spent ? 4'd8 : {1'b0, block};
    assign skip = cur_spent ? 3'd0 : used;

    always_comb begin
      for (int b = 0; b < 8; b++) begin
        stream_count[b] = cur.count[b];
      end
      for (int b = 0; b < 4; b++) begin
        stream_count[8 + b] = spill ? nxt.count[b] : 4'd0;
      end
      for (int w = 0; w < 4; w++) begin
        window_count[w] = stream_count[start + 4'(w)];
      end
    end

    assign run0 = {2'b00, window_count[0]} - {3'd0, skip};
    assign run1 = run0 + {2'b00, window_count[1]};
    assign run2 = run1 + {2'b00, window_count[2]};
    assign run3 = run2 + {2'b00, window_count[3]};

    always_comb begin
      if (run0 > 6'(MULTS)) begin
        new_block = start;
        new_used = skip + 3'(MULTS);
      end else if (run1 > 6'(MULTS)) begin
        new_block = start + 4'd1;
        new_used = 3'(6'(MULTS) - run0);
      end else if (run2 > 6'(MULTS)) begin
        new_block = start + 4'd2;
        new_used = 3'(6'(MULTS) - run1);
      end else if (run3 > 6'(MULTS)) begin
        new_block = start + 4'd3;
        new_used = 3'(6'(MULTS) - run2);
      end else begin
        new_block = start + 4'd4;
        new_used = 3'd0;
      end
    end

    // Whether each possible window outcome stays in the current output is worked out
    // beside the sums, so only a select follows the compares in this loop.
    logic [4:0] stay_at;

    always_comb begin
      for (int w = 0; w < 5; w++) begin
        stay_at[w] = !cur_spent && ({1'b0, block} + 4'(w) <= {1'b0, cur.top});
      end
      if (run0 > 6'(MULTS)) begin
        stay = stay_at[0];
      end else if (run1 > 6'(MULTS)) begin
        stay = stay_at[1];
      end else if (run2 > 6'(MULTS)) begin
        stay = stay_at[2];
      end else if (run3 > 6'(MULTS)) begin
        stay = stay_at[3];
      end else begin
        stay = stay_at[4];
      end
    end
    assign gated = cur.first && !gate_done;
    assign issue = cur_valid && (!gated || tb_free[cur.tile][d]);
    assign retire = issue && !stay;

    // WINDOW SELECT
    // Slot i of the window holds the stream block that is i modulo 4, so that each
    // slot chooses from only three blocks.
    logic [3:0][1:0]  slot_w;
    logic [3:0][3:0]  slot_block;
    logic [3:0][7:0]  slot_mask;
    logic [3:0][5:0]  slot_base;
    logic [3:0][5:0]  stream_base;
    logic [3:0]       next_slot;
    logic [3:0][7:0][2:0] slot_below;

    logic [3:0][1:0][3:0]      slot_row;
    logic [3:0][1:0][COLQ-1:0] slot_col;

    // Operand sources of each slot, decoded here so that the operand stage is a plain
    // AND-OR. A block of the next output shares the entry of the current one
    // whenever both outputs use the same column.
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        slot_row[i] = '0;
        slot_col[i] = '0;
        if (slot_block[i] == 4'(i)) begin
          slot_row[i][0][{cur.set, cur.row}] = 1'b1;
          slot_col[i][0][cur.entry] = 1'b1;
        end else if (slot_block[i] == 4'(i + 4)) begin
          slot_row[i][1][{cur.set, cur.row}] = 1'b1;
          slot_col[i][1][cur.entry] = 1'b1;
        end else begin
          slot_row[i][0][{nxt.set, nxt.row}] = 1'b1;
          slot_col[i][0][nxt.entry] = 1'b1;
        end
      end
    end

    assign stream_base[0] = 6'd0 - {3'd0, skip};
    assign stream_base[1] = run0;
    assign stream_base[2] = run1;
    assign stream_base[3] = run2;

    always_comb begin
      next_slot = '0;
      for (int i = 0; i < 4; i++) begin
        slot_w[i] = 2'(i) - start[1:0];
        slot_block[i] = start + {2'b00, slot_w[i]};
        if (!slot_block[i][3]) begin
          slot_mask[i] = cur.mask[8*slot_block[i][2:0] +: 8];
        end else begin
          slot_mask[i] = spill ? nxt.mask[8*slot_block[i][1:0] +: 8] : 8'd0;
          next_slot[i] = 1'b1;
        end
        slot_base[i] = stream_base[slot_w[i]];
      end
      for (int i = 0; i < 4; i++) begin
        slot_below[i][0] = 3'd0;
        for (int e = 1; e < 8; e++) begin
          slot_below[i][e] = slot_below[i][e - 1] + {2'b00, slot_mask[i][e - 1]};
        end
      end
    end


    // LOOP STATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        block <= 3'd0;
        used <= 3'd0;
        spent <= 1'b0;
        gate_done <= 1'b0;
        tb_take[0][d] <= 1'b0;
        tb_take[1][d] <= 1'b0;
      end else begin
        tb_take[0][d] <= issue && gated && !cur.tile;
        tb_take[1][d] <= issue && gated && cur.tile;
        if (retire) begin
          gate_done <= 1'b0;
        end else if (issue) begin
          gate_done <= 1'b1;
        end
        if (issue) begin
          spent <= retire && spill && new_block[3] && (new_block[2:0] > nxt.top);
          if (stay) begin
            block <= new_block[2:0];
            used <= new_used;
          end else if (spill && new_block[3]) begin
            block <= new_block[2:0];
            used <= new_used;
          end else begin
            block <= 3'd0;
            used <= 3'd0;
          end
        end
      end
    end

    // QUEUE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled <= 4'd0;
        head <= 2'd0;
        tail <= 2'd0;
      end else begin
        if (retire) begin
          filled[head] <= 1'b0;
          head <= head + 2'd1;
        end
        if (gen_step && gen_push) begin
          filled[tail] <= 1'b1;
          tail <= tail + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (gen_step && gen_push) begin
        queue[tail] <= gen_out;
      end
    end

    // GENERATOR STEP AND RELEASES
    logic col_free;
    logic [1:0] set_free;

    always_comb begin
      col_free = (cols_held != '0);
      set_free = set_held;
      for (int x = 0; x < 4; x++) begin
        if (filled[x]) begin
          if (queue[x].entry == oldest_entry) col_free = 1'b0;
          set_free[queue[x].set] = 1'b0;
        end
      end
      if (sel_issue) begin
        if (sel_xentry == oldest_entry) col_free = 1'b0;
        set_free[sel_xset] = 1'b0;
        if (sel_ref_y) begin
          if (sel_yentry == oldest_entry) col_free = 1'b0;
          set_free[sel_yset] = 1'b0;
        end
      end
    end

    assign col_release[d] = col_free;
    assign row_release[d] = set_free;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gen_set <= 1'b0;
        gen_row <= 1'b0;
        gen_col <= 5'd0;
        gen_entry <= '0;
        gen_row_hot <= 4'b0001;
        gen_entry_hot <= COLQ'(1);
        first_pending <= 1'b0;
        cols_held <= '0;
        oldest_entry <= '0;
        set_held <= 2'b00;
      end else begin
        if (gen_step) begin
          gen_row <= !gen_row;
          gen_row_hot <= {gen_row_hot[2:0], gen_row_hot[3]};
          if (gen_push) begin
            first_pending <= 1'b0;
          end else if (gen_out.first) begin
            first_pending <= 1'b1;
          end
          if (gen_row) begin
            gen_col <= gen_col + 5'd1;
            gen_entry <= (gen_entry == QW'(COLQ - 1)) ? '0 : gen_entry + 1'b1;
            gen_entry_hot <= {gen_entry_hot[COLQ-2:0], gen_entry_hot[COLQ-1]};
            if (gen_col == 5'd31) begin
              gen_set <= !gen_set;
            end else begin
              gen_row_hot <= {gen_row_hot[0], gen_row_hot[3:1]};
            end
          end
        end
        cols_held <= cols_held + HW'(gen_step && gen_row) - HW'(col_free);
        if (col_free) begin
          oldest_entry <= (oldest_entry == QW'(COLQ - 1)) ? '0 : oldest_entry + 1'b1;
        end
        for (int s = 0; s < 2; s++) begin
          if (set_free[s]) begin
            set_held[s] <= 1'b0;
          end
        end
        if (gen_step && gen_row && (gen_col == 5'd31)) begin
          set_held[gen_set] <= 1'b1;
        end
      end
    end

    // SELECT STAGE
    logic sel_clk;

    stc_clock_gate u_sel_gate (
      .clk     (clk),
      .en      (issue || !rst_n),
      .test_en (scan_en),
      .gclk    (sel_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sel_issue <= 1'b0;
      end else begin
        sel_issue <= issue;
      end
    end

    always_ff @(posedge sel_clk) begin
      sel_last <= retire && cur.last;
      sel_tile <= cur.tile;
      sel_m <= 4'(d) + {cur.set, cur.row, 2'b00};
      sel_n <= cur.col;
      sel_mask <= slot_mask;
      sel_base <= slot_base;
      sel_below <= slot_below;
      sel_side <= next_slot;
      sel_row <= slot_row;
      sel_col <= slot_col;
      sel_ref_y <= spill;
      sel_xset <= cur.set;
      sel_yset <= nxt.set;
      sel_xentry <= cur.entry;
      sel_yentry <= nxt.entry;
    end

    // OPERAND STAGE
    logic [3:0][63:0] slot_act;
    logic [3:0][63:0] slot_wgt;
    logic op_clk;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        slot_act[i] = '0;
        slot_wgt[i] = '0;
        for (int r = 0; r < 4; r++) begin
          slot_act[i] = slot_act[i]
            | ({64{sel_row[i][0][r]}} & row_data[d][r / 2][r % 2][64*i +: 64])
            | ({64{sel_row[i][1][r]}} & row_data[d][r / 2][r % 2][64*(i + 4) +: 64]);
        end
        for (int q = 0; q < COLQ; q++) begin
          slot_wgt[i] = slot_wgt[i]
            | ({64{sel_col[i][0][q]}} & colq_data[q][64*i +: 64])
            | ({64{sel_col[i][1][q]}} & colq_data[q][64*(i + 4) +: 64]);
        end
      end
    end

    // Multiplier j takes the slot bit whose rank in stream order is j.
    logic [MULTS-1:0][31:0] pick;
    logic [MULTS-1:0]       pick_used;
    logic [MULTS-1:0]       pick_next;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        for (int e = 0; e < 8; e++) begin
          logic [5:0] rank;
          rank = sel_base[i] + {3'd0, sel_below[i][e]};
          for (int j = 0; j < MULTS; j++) begin
            pick[j][8*i + e] = sel_mask[i][e] && (rank == 6'(j));
          end
        end
      end
      for (int j = 0; j < MULTS; j++) begin
        pick_used[j] = (pick[j] != '0);
        pick_next[j] = 1'b0;
        for (int i = 0; i < 4; i++) begin
          pick_next[j] = pick_next[j] | (sel_side[i] && (pick[j][8*i +: 8] != 8'd0));
        end
      end
    end

    stc_clock_gate u_op_gate (
      .clk     (clk),
      .en      (sel_issue || !rst_n),
      .test_en (scan_en),
      .gclk    (op_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_issue[d] <= 1'b0;
      end else begin
        op_issue[d] <= sel_issue;
      end
    end

    logic [MULTS-1:0]      act_used;
    logic [MULTS-1:0]      act_next;
    logic                  act_last;
    logic                  act_tile;
    logic [3:0]            act_row;
    logic [4:0]            act_col;
    logic [MULTS-1:0][7:0] act_byte;
    logic [MULTS-1:0][7:0] wgt_byte;

    always_ff @(posedge op_clk) begin
      act_used <= pick_used;
      act_next <= pick_next;
      act_last <= sel_last;
      act_tile <= sel_tile;
      act_row <= sel_m;
      act_col <= sel_n;
      for (int j = 0; j < MULTS; j++) begin
        logic [7:0] act;
        logic [7:0] wgt;
        act = 8'd0;
        wgt = 8'd0;
        for (int p = 0; p < 32; p++) begin
          act = act | ({8{pick[j][p]}} & slot_act[p / 8][8*(p % 8) +: 8]);
          wgt = wgt | ({8{pick[j][p]}} & slot_wgt[p / 8][8*(p % 8) +: 8]);
        end
        act_byte[j] <= act;
        wgt_byte[j] <= wgt;
      end
    end

    assign op_valid[d] = act_used;
    assign op_next[d] = act_next;
    assign op_last[d] = act_last;
    assign op_tile[d] = act_tile;
    assign op_row[d] = act_row;
    assign op_col[d] = act_col;
    assign op_act[d] = act_byte;
    assign op_wgt[d] = wgt_byte;

`ifndef SYNTHESIS
    // ASSERTION ENABLE
    logic assertions_on;

    stc_assertion_enable u_assertion_enable (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (assertions_on)
    );

    logic [5:0] sel_total;

    always_ff @(posedge sel_clk) begin
      sel_total <= run3;
    end

    // PICK CHECKS
    for (genvar j = 1; j < MULTS; j++) begin : g_fill
      a_fill_order: assert property (@(posedge clk) disable iff (!assertions_on)
        (sel_issue && (pick[j] != '0)) |-> (pick[j - 1] != '0));
    end
    a_pick_count: assert property (@(posedge clk) disable iff (!assertions_on)
      sel_issue |-> ($countones(pick_used) == ((sel_total > 6'(MULTS)) ? MULTS : int'(sel_total))));
`endif

  end

endmodule
