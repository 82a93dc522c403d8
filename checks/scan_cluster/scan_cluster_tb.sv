// Scan shift simulation of every chain at the cluster scan ports, lanes included.
`timescale 1ns/1ps

module scan_cluster_tb;
  import stc_pkg::*;

  localparam int MARGIN = 20;                      // pattern bits beyond the chain length

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              op_valid = 1'b0;
  logic              op_ready;
  logic [LINE_W-1:0] op_data = '0;
  logic              op_error;
  logic              res_valid;
  logic              res_ready = 1'b0;
  logic [LINE_W-1:0] res_data;
  logic [2:0]        res_lane;
  logic              res_last;
  logic              scan_en = 1'b1;
  logic [SCAN_W-1:0] scan_in = '0;
  logic [SCAN_W-1:0] scan_out;

  stc_cluster u_cluster (.*);

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // CHAIN TABLE
  int lengths [SCAN_W];
  bit inverted [SCAN_W];

  task automatic read_table();
    string path;
    int file;
    int count;
    int chain;
    int length;
    int inverts;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_cluster: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_cluster: cannot read %s", path);
    end
    if ($fscanf(file, "%d", count) != 1 || count != SCAN_W) begin
      $fatal(1, "scan_cluster: %s lists %0d chains, the cluster has %0d", path, count, SCAN_W);
    end
    for (int row = 0; row < SCAN_W; row++) begin
      if ($fscanf(file, "%d %d %d", chain, length, inverts) != 3 || chain != row || length < 1) begin
        $fatal(1, "scan_cluster: row %0d of %s is malformed", row, path);
      end
      lengths[row] = length;
      inverted[row] = inverts[0];
    end
    $fclose(file);
  endtask

  // PATTERN
  function automatic bit pattern_bit(int chain, int index);
    logic [31:0] mixed;
    mixed = (index + 1) * 32'h9E37_79B9 ^ (chain + 1) * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  // SHIFT AND COMPARE
  // Bit k of a chain's pattern is applied ahead of edge k + 1, so it must be
  // at scan_out right after edge k + L. Right after edge L - 1 the output still
  // shows the unknown start state, which proves that the chain is not shorter.
  int errors [SCAN_W];
  int compared [SCAN_W];

  initial begin
    int cycles;
    int length;
    logic expected;
    read_table();
    cycles = 0;
    foreach (lengths[chain]) begin
      cycles = (2 * lengths[chain] + MARGIN > cycles) ? 2 * lengths[chain] + MARGIN : cycles;
    end

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      foreach (lengths[chain]) begin
        scan_in[chain] = (edge_index < lengths[chain] + MARGIN) ? pattern_bit(chain, edge_index) : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
      foreach (lengths[chain]) begin
        length = lengths[chain];
        if (edge_index + 1 == length - 1 && !$isunknown(scan_out[chain])) begin
          errors[chain]++;
          $error("scan_cluster: chain %0d output known after edge %0d, before the first pattern bit can arrive",
                 chain, edge_index + 1);
        end
        if (edge_index + 1 >= length && edge_index + 1 - length < length + MARGIN) begin
          expected = pattern_bit(chain, edge_index + 1 - length) ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $error("scan_cluster: chain %0d after edge %0d: scan_out %b, expected %b (pattern bit %0d)",
                     chain, edge_index + 1, scan_out[chain], expected, edge_index + 1 - length);
            end
          end
        end
      end
    end

    foreach (lengths[chain]) begin
      if (compared[chain] != lengths[chain] + MARGIN) begin
        errors[chain]++;
        $error("scan_cluster: chain %0d had %0d bits compared, not %0d", chain, compared[chain], lengths[chain] + MARGIN);
      end
      $display("scan_cluster: chain %0d length %0d, output %s, %0d bits compared, %0d errors",
               chain, lengths[chain], inverted[chain] ? "inverted" : "true", compared[chain], errors[chain]);
    end
    if (errors.sum() == 0) begin
      $display("scan_cluster: PASS, %0d chains, %0d bits compared, %0d cycles", SCAN_W, compared.sum(), cycles);
    end else begin
      $error("scan_cluster: FAIL, %0d errors", errors.sum());
    end
    $finish;
  end

endmodule
