// Row-major drain of finished tile buffers onto the drn port.
module stc_drain
  import stc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0][1:0]     tile_done,      // instance d, tile buffer t
  output logic [3:0]          dr_req,         // per accumulator instance
  output logic                dr_bank,
  output logic [5:0]          dr_word,
  input  logic [3:0]          dr_gnt,
  input  logic [3:0][63:0]    dr_data,
  input  logic [3:0][1:0]     dr_valid_bits,
  input  logic [1:0][3:0]     tb_take,        // DPG d issued the first pair on buffer t
  output logic [1:0][3:0]     tb_free,        // tile buffer t drained for DPG d
  output logic                drn_valid,
  output logic                drn_last,
  output logic [63:0]         drn_data,
  input  logic                drn_credit      // raw lane pin, registered here
);

  localparam int CREDIT_W = $clog2(DRN_CREDITS + 1);

  // TILE MARKERS
  logic [1:0][3:0] marker;
  logic            drain_tile;              // buffer drained now or next
  logic            active;
  logic            finish;

  assign finish = drn_valid && drn_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker <= '0;
      drain_tile <= 1'b0;
      active <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        for (int d = 0; d < 4; d++) begin
          if (tile_done[d][t]) begin
            marker[t][d] <= 1'b1;
          end else if (finish && (drain_tile == 1'(t))) begin
            marker[t][d] <= 1'b0;
          end
        end
      end
      if (finish) begin
        active <= 1'b0;
        drain_tile <= !drain_tile;
      end else if (&marker[drain_tile]) begin
        active <= 1'b1;
      end
    end
  end

  // READ ISSUE
  // Word index j = 16m + n/2 walks the tile row-major. Row m lives in instance m[1:0].
  logic [7:0]          index;
  logic                issued_all;
  logic [CREDIT_W-1:0] credits;
  logic                credit_pin;
  logic                issue;
  logic [1:0]          instance_sel;
  logic                granted;

  assign issue = active && !issued_all && (credits != '0);
  assign instance_sel = index[5:4];
  assign dr_bank = index[0] ^ index[6];
  assign dr_word = {drain_tile, index[7:6], index[3:1]};

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      dr_req[d] = issue && (instance_sel == 2'(d));
    end
  end

  assign granted = |(dr_req & dr_gnt);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
      issued_all <= 1'b0;
    end else if (finish) begin
      index <= '0;
      issued_all <= 1'b0;
    end else if (granted) begin
      index <= index + 8'd1;
      issued_all <= (index == 8'd255);
    end
  end

  // DRAIN CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pin <= 1'b0;
      credits <= CREDIT_W'(DRN_CREDITS);
    end else begin
      credit_pin <= drn_credit;
      credits <= credits + CREDIT_W'(credit_pin) - CREDIT_W'(granted);
    end
  end

`ifndef SYNTHESIS
  // ASSERTION ENABLE
  logic assertions_on;

  stc_assertion_enable u_assertion_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (assertions_on)
  );

  // CREDIT CHECK
  assert property (@(posedge clk) disable iff (!assertions_on)
    !(credit_pin && !granted && (credits == CREDIT_W'(DRN_CREDITS))));
`endif

  // READ RETURN
  logic       read_valid;
  logic       read_last;
  logic [1:0] read_instance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= granted;
      read_last <= granted && (index == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    read_instance <= instance_sel;
  end

  // OUTPUT REGISTERS
  // A half whose valid bit is clear was never written in this tile and goes out as zero.
  logic [63:0] read_data;
  logic [1:0]  read_valid_bits;
  logic        gclk;

  assign read_data = dr_data[read_instance];
  assign read_valid_bits = dr_valid_bits[read_instance];

  stc_clock_gate u_gate (
    .clk     (clk),
    .en      (read_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    drn_data[63:32] <= read_valid_bits[1] ? read_data[63:32] : 32'd0;
    drn_data[31:0] <= read_valid_bits[0] ? read_data[31:0] : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      drn_last <= 1'b0;
    end else begin
      drn_valid <= read_valid;
      drn_last <= read_last;
    end
  end

  // TILE BUFFER HANDOVER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_free <= '1;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (finish && (drain_tile == 1'(t))) begin
          tb_free[t] <= '1;
        end else begin
          tb_free[t] <= tb_free[t] & ~tb_take[t];
        end
      end
    end
  end

endmodule
