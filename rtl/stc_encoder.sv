// Activation encoder that makes block bitmaps and packs nonzero bytes low.
module stc_encoder
  import stc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         act_valid,
  output logic         act_ready,
  input  logic         act_last,
  input  logic [255:0] act_data,        // 32 dense INT8 values
  output logic         line_valid,
  input  logic         line_ready,
  output logic         line_last,       // spn_last of the ACT beat
  output logic [255:0] line_data,       // slot s in bits [64s+63:64s]
  output logic [31:0]  line_bitmap      // bitmap of slot s in bits [8s+7:8s]
);

  // The prefix count and the byte select do not fit one cycle together, so the
  // count is registered with the beat and the select runs in the second stage.

  // ZERO DETECT AND PREFIX COUNT
  // Position of byte i is the count of nonzero bytes below it in its block. It is
  // kept only as wide as its largest value so that no register holds a constant.
  logic [31:0]           nonzero;
  logic [3:0][7:1][2:0]  position;
  logic [3:0]            position_1;
  logic [3:0][3:2][1:0]  position_23;
  logic [3:0][7:4][2:0]  position_47;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [2:0] count;
      count = '0;
      for (int i = 0; i < 8; i++) begin
        nonzero[8*slot + i] = (act_data[64*slot + 8*i +: 8] != 8'd0);
        if (i > 0) begin
          position[slot][i] = count;
        end
        count = count + {2'b0, nonzero[8*slot + i]};
      end
      position_1[slot] = position[slot][1][0];
      position_23[slot][2] = position[slot][2][1:0];
      position_23[slot][3] = position[slot][3][1:0];
      for (int i = 4; i < 8; i++) begin
        position_47[slot][i] = position[slot][i];
      end
    end
  end

  // STAGE 1
  logic                  enc_valid;
  logic                  enc_last;
  logic [255:0]          enc_data;
  logic [31:0]           enc_nonzero;
  logic [3:0]            enc_position_1;
  logic [3:0][3:2][1:0]  enc_position_23;
  logic [3:0][7:4][2:0]  enc_position_47;
  logic                  enc_load;
  logic                  line_load;
  logic                  enc_gclk;

  assign act_ready = !enc_valid || line_load;
  assign enc_load = act_valid && act_ready;

  stc_clock_gate u_enc_gate (
    .clk     (clk),
    .en      (enc_load || !rst_n),
    .test_en (scan_en),
    .gclk    (enc_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_valid <= 1'b0;
    end else if (act_ready) begin
      enc_valid <= act_valid;
    end
  end

  always_ff @(posedge enc_gclk) begin
    enc_last <= act_last;
    enc_data <= act_data;
    enc_nonzero <= nonzero;
    enc_position_1 <= position_1;
    enc_position_23 <= position_23;
    enc_position_47 <= position_47;
  end

  // COMPACTION
  logic [255:0]         packed_data;
  logic [3:0][7:1][2:0] stored_position;

  always_comb begin
    packed_data = '0;
    for (int slot = 0; slot < 4; slot++) begin
      stored_position[slot][1] = {2'b0, enc_position_1[slot]};
      stored_position[slot][2] = {1'b0, enc_position_23[slot][2]};
      stored_position[slot][3] = {1'b0, enc_position_23[slot][3]};
      for (int i = 4; i < 8; i++) begin
        stored_position[slot][i] = enc_position_47[slot][i];
      end
      if (enc_nonzero[8*slot]) begin
        packed_data[64*slot +: 8] = enc_data[64*slot +: 8];
      end
      for (int j = 0; j < 8; j++) begin
        for (int i = (j > 1) ? j : 1; i < 8; i++) begin
          if (enc_nonzero[8*slot + i] && (stored_position[slot][i] == 3'(j))) begin
            packed_data[64*slot + 8*j +: 8] = packed_data[64*slot + 8*j +: 8] | enc_data[64*slot + 8*i +: 8];
          end
        end
      end
    end
  end

  // STAGE 2
  logic line_gclk;

  assign line_load = enc_valid && (!line_valid || line_ready);

  stc_clock_gate u_line_gate (
    .clk     (clk),
    .en      (line_load || !rst_n),
    .test_en (scan_en),
    .gclk    (line_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else if (line_load) begin
      line_valid <= 1'b1;
    end else if (line_ready) begin
      line_valid <= 1'b0;
    end
  end

  always_ff @(posedge line_gclk) begin
    line_last <= enc_last;
    line_data <= packed_data;
    line_bitmap <= enc_nonzero;
  end

endmodule
