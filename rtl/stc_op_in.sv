// Operand input port with pin registers, a two-entry skid buffer and a registered op_ready.
module stc_op_in
  import stc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              top_rst_n,
  input  logic              ready_en,
  input  logic              op_valid,
  output logic              op_ready,
  input  logic [LINE_W-1:0] op_data,
  output logic              beat_valid,
  output logic [LINE_W-1:0] beat_data,
  input  logic              beat_pop
);

  logic              pin_valid;
  logic [LINE_W-1:0] pin_data;
  logic [LINE_W-1:0] skid_data [2];
  logic [1:0]        skid_count;
  logic              skid_read;        // entry at the head
  logic              skid_write;
  logic              skid_empty;
  logic              bypass;
  logic              push;
  logic              skid_pop;
  logic [2:0]        worst_fill;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    pin_data <= op_data;
    if (!top_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= op_valid & op_ready;
    end
  end

  // SKID BUFFER
  // A pin beat goes straight to the decoder when the buffer is empty, so a steady
  // stream passes with the buffer unused.
  assign skid_empty = (skid_count == 2'd0);
  assign beat_valid = pin_valid | !skid_empty;
  assign beat_data = skid_empty ? pin_data : skid_data[skid_read];
  assign bypass = skid_empty & pin_valid & beat_pop;
  assign push = pin_valid & !bypass;
  assign skid_pop = beat_pop & !skid_empty;

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_write] <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(push) - 2'(skid_pop);
      skid_read <= skid_read ^ skid_pop;
      skid_write <= skid_write ^ push;
    end
  end

  // READY
  // Buffer and pin beats after this edge, counting a beat that may still arrive
  // at it. op_ready stays high only while that is at most one, because a beat
  // accepted in the next cycle lands in the buffer two edges later.
  assign worst_fill = 3'(skid_count) + 3'(pin_valid) + 3'(op_ready) - 3'(beat_pop);

  // rst_n is read here directly so that op_ready falls on the edge that samples
  // it low, as the port timing requires.
  always_ff @(posedge clk) begin
    op_ready <= rst_n & ready_en & (worst_fill <= 3'd1);
  end

endmodule
