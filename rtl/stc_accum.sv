// Accumulate pipeline of one partial-sum lane over its two register-file banks.
module stc_accum
  import stc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                a_valid,        // stage A from stc_merge
  input  logic                a_last,
  input  logic                a_bank,
  input  logic                a_half,
  input  logic [5:0]          a_word,
  input  logic [PSUM_W-1:0]   a_data,
  output logic [1:0]          bank_ren,       // bank b read port
  output logic [1:0][5:0]     bank_raddr,
  input  logic [1:0][63:0]    bank_rdata,
  output logic [1:0]          bank_wen,       // write port, shared address and data
  output logic [5:0]          bank_waddr,
  output logic [63:0]         bank_wdata,
  output logic [63:0]         bank_wmask,
  input  logic                dr_req,         // drain read
  input  logic                dr_bank,
  input  logic [5:0]          dr_word,
  output logic                dr_gnt,
  output logic [63:0]         dr_data,        // cycle after the grant
  output logic [1:0]          dr_valid_bits,  // cycle after the grant
  output logic [1:0]          tile_done       // pulse per tile buffer after the marker's write
);

  // FORWARD SELECT CODES
  localparam logic [1:0] SEL_READ = 2'd0;
  localparam logic [1:0] SEL_W1 = 2'd1;
  localparam logic [1:0] SEL_W2 = 2'd2;
  localparam logic [1:0] SEL_W3 = 2'd3;

  logic [7:0]        a_key;              // {bank, word, half}, word bit 5 is the tile bit

  logic              r_valid;
  logic              r_last;
  logic [7:0]        r_key;
  logic [PSUM_W-1:0] r_psum;
  logic [1:0]        r_sel;
  logic              r_acc_valid;

  logic              x_valid;
  logic              x_last;
  logic [7:0]        x_key;
  logic [PSUM_W-1:0] x_psum;
  logic              x_forward;          // take W, else x_base
  logic [ACC_W-1:0]  x_base;             // bank half, W2, W3 or zero

  logic              w_valid;
  logic              w_last;
  logic [7:0]        w_key;
  logic [ACC_W-1:0]  w_sum;
  logic [ACC_W-1:0]  w2_sum;             // written one cycle ago

  logic [255:0]      valid_bits;

  // STAGE A: FORWARD CHECK AND BANK READ
  // A sum whose accumulator is at R, X or W now will meet it at W, W2 or W3 when it
  // reaches X. Its bank read is skipped because the W3 case reads on the same edge as
  // the write and would return the old word.
  logic hit_r;
  logic hit_x;
  logic hit_w;
  logic acc_read;

  assign a_key = {a_bank, a_word, a_half};
  assign hit_r = r_valid && (r_key == a_key);
  assign hit_x = x_valid && (x_key == a_key);
  assign hit_w = w_valid && (w_key == a_key);
  assign acc_read = a_valid && !hit_r && !hit_x && !hit_w;

  assign dr_gnt = dr_req && !(acc_read && (a_bank == dr_bank));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (acc_read && (a_bank == 1'(b))) begin
        bank_ren[b] = 1'b1;
        bank_raddr[b] = a_word;
      end else begin
        bank_ren[b] = dr_gnt && (dr_bank == 1'(b));
        bank_raddr[b] = dr_word;
      end
    end
  end

  // STAGE R: READ DATA AND BASE SELECT
  // The W2 and W3 sums already sit in the W and W2 registers while the sum is at R,
  // so they are selected here with the bank data. X is left with the W forward and
  // the add.
  logic [63:0]      r_word_data;
  logic [ACC_W-1:0] r_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_last <= 1'b0;
    end else begin
      r_valid <= a_valid;
      r_last <= a_last;
    end
  end

  always_ff @(posedge clk) begin
    r_key <= a_key;
    r_psum <= a_data;
    r_acc_valid <= valid_bits[a_key];
    if (hit_r) begin
      r_sel <= SEL_W1;
    end else if (hit_x) begin
      r_sel <= SEL_W2;
    end else if (hit_w) begin
      r_sel <= SEL_W3;
    end else begin
      r_sel <= SEL_READ;
    end
  end

  assign r_word_data = bank_rdata[r_key[7]];

  always_comb begin
    case (r_sel)
      SEL_W2: r_base = w_sum;
      SEL_W3: r_base = w2_sum;
      default: begin
        if (!r_acc_valid) begin
          r_base = '0;
        end else if (r_key[0]) begin
          r_base = r_word_data[63:32];
        end else begin
          r_base = r_word_data[31:0];
        end
      end
    endcase
  end

  // STAGE X: FORWARD AND ADD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_last <= 1'b0;
    end else begin
      x_valid <= r_valid;
      x_last <= r_last;
    end
  end

  always_ff @(posedge clk) begin
    x_key <= r_key;
    x_psum <= r_psum;
    x_forward <= (r_sel == SEL_W1);
    x_base <= r_base;
  end

  // STAGE W: BANK WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_last <= 1'b0;
    end else begin
      w_valid <= x_valid;
      w_last <= x_last;
    end
  end

  always_ff @(posedge clk) begin
    w_key <= x_key;
    w_sum <= (x_forward ? w_sum : x_base) + {{(ACC_W-PSUM_W){x_psum[PSUM_W-1]}}, x_psum};
    w2_sum <= w_sum;
  end

  assign bank_wen[0] = w_valid && !w_key[7];
  assign bank_wen[1] = w_valid && w_key[7];
  assign bank_waddr = w_key[6:1];
  assign bank_wdata = {w_sum, w_sum};
  assign bank_wmask = w_key[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  // DRAIN READ DATA
  logic       dr_bank_read;
  logic       clear_valid;
  logic [6:0] clear_key;

  always_ff @(posedge clk) begin
    dr_bank_read <= dr_bank;
    clear_key <= {dr_bank, dr_word};
    dr_valid_bits <= {valid_bits[{dr_bank, dr_word, 1'b1}], valid_bits[{dr_bank, dr_word, 1'b0}]};
  end

  assign dr_data = bank_rdata[dr_bank_read];

  // VALID BITS
  // The drain clears a word's bits one cycle after its grant to keep the grant off
  // the 256 enable paths. No partial sum reaches a tile buffer while it drains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      valid_bits <= '0;
    end else begin
      clear_valid <= dr_gnt;
      if (clear_valid) begin
        valid_bits[{clear_key, 1'b0}] <= 1'b0;
        valid_bits[{clear_key, 1'b1}] <= 1'b0;
      end
      if (w_valid) begin
        valid_bits[w_key] <= 1'b1;
      end
    end
  end

  // TILE MARKER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done <= '0;
    end else begin
      tile_done[0] <= w_last && !w_key[6];
      tile_done[1] <= w_last && w_key[6];
    end
  end

endmodule
