// Spine input pin registers, four-beat input buffer and routing of beats by kind.
module stc_lane_in
  import stc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         spn_valid,       // beat on the spine
  input  logic [1:0]   spn_kind,        // KIND_*
  input  logic         spn_last,        // last beat of the packet
  input  logic [255:0] spn_data,
  output logic         spn_credit,      // one pulse per popped beat
  output logic         act_valid,       // ACT beat at the buffer head
  input  logic         act_ready,
  output logic         act_last,
  output logic [255:0] act_data,
  output logic         wgt_valid,       // WVAL or WMAP beat at the buffer head
  input  logic         wgt_ready,
  output logic         wgt_map,         // 1 for WMAP, 0 for WVAL
  output logic         wgt_last,
  output logic [255:0] wgt_data,
  output logic         cfg_valid,       // CFG beat held at the buffer head
  input  logic         cfg_ready,       // pending configuration copy is free
  output logic [1:0]   cfg_kc           // kc_minus_1
);

  localparam int ENTRY_W = 2 + 1 + LINE_W;

  // PIN REGISTERS
  logic               pin_valid;
  logic [ENTRY_W-1:0] pin_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= spn_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_entry <= {spn_kind, spn_last, spn_data};
  end

  // BUFFER
  // The top sends a beat only against a credit, so a push never finds the buffer full.
  logic [ENTRY_W-1:0] entries [SPN_BUF];
  logic [1:0]         write_ptr;
  logic [1:0]         read_ptr;
  logic [2:0]         count;
  logic               pop;
  logic [ENTRY_W-1:0] head;
  logic               head_valid;
  logic [1:0]         head_kind;

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      entries[write_ptr] <= pin_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (pin_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'b0, pin_valid} - {2'b0, pop};
    end
  end

  assign head = entries[read_ptr];
  assign head_valid = (count != 3'd0);
  assign head_kind = head[ENTRY_W-1 -: 2];

  // ROUTING BY KIND
  assign act_valid = head_valid && (head_kind == KIND_ACT);
  assign wgt_valid = head_valid && ((head_kind == KIND_WVAL) || (head_kind == KIND_WMAP));
  assign cfg_valid = head_valid && (head_kind == KIND_CFG);

  assign act_last = head[LINE_W];
  assign act_data = head[LINE_W-1:0];
  assign wgt_map = head_valid && (head_kind == KIND_WMAP);
  assign wgt_last = head[LINE_W];
  assign wgt_data = head[LINE_W-1:0];
  assign cfg_kc = head[1:0];

  assign pop = (act_valid && act_ready) || (wgt_valid && wgt_ready) || (cfg_valid && cfg_ready);

`ifndef SYNTHESIS
  // ASSERTION ENABLE
  logic assertions_on;

  stc_assertion_enable u_assertion_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (assertions_on)
  );

  // BUFFER CHECK
  assert property (@(posedge clk) disable iff (!assertions_on)
    !(pin_valid && (count == 3'(SPN_BUF)) && !pop));
`endif

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spn_credit <= 1'b0;
    end else begin
      spn_credit <= pop;
    end
  end

endmodule
