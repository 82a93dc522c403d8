// Sizes, codes and packet fields shared by the cluster RTL and its testbench.
`ifndef STC_PAIRS
`define STC_PAIRS 12
`endif

package stc_pkg;

  // SIZES
  localparam int PAIRS = `STC_PAIRS;         // matched pairs per cycle per lane
  localparam int MULTS = PAIRS / 4;          // multipliers per dot-product group
  localparam int LANES = 8;
  localparam int ROWS = 16;                  // activation rows per lane
  localparam int COLS = 32;                  // weight columns
  localparam int DPGS = 4;
  localparam int CHUNK_K = 64;
  localparam int BLOCKS = CHUNK_K / 8;       // 8-value blocks per row and chunk
  localparam int KC_MAX = 4;
  localparam int COLQ = 8;                   // weight-column queue entries
  localparam int PSUM_W = 20;
  localparam int ACC_W = 32;

  // LINE MAP
  localparam int LINE_W = 256;
  localparam int BMP_W = 32;
  localparam int BUF_LINES = 96;             // lines per chunk buffer
  localparam int WGT_BASE = 32;              // weight lines after activation lines

  // FLOW CONTROL
  localparam int SPN_BUF = 4;                // lane input buffer entries
  localparam int DRN_CREDITS = 8;            // top result FIFO words per lane

  // RESET
  localparam int READY_DELAY = 8;            // edges from rst_n sampled high to op_ready high

  // SCAN
  localparam int LANE_CHAINS = 15;
  localparam int TOP_CHAINS = 5;
  localparam int SCAN_W = LANES * LANE_CHAINS + TOP_CHAINS;

  // SPINE KINDS
  localparam logic [1:0] KIND_ACT = 2'd0;
  localparam logic [1:0] KIND_WVAL = 2'd1;
  localparam logic [1:0] KIND_WMAP = 2'd2;
  localparam logic [1:0] KIND_CFG = 2'd3;

  // HEADER FIELDS
  localparam logic [1:0] PKT_ACT = 2'd0;
  localparam logic [1:0] PKT_WGT = 2'd1;
  localparam logic [1:0] PKT_CFG = 2'd2;
  localparam logic [15:0] HDR_SYNC = 16'hA55A;
  localparam int HDR_KIND_LO = 0;
  localparam int HDR_LANES_LO = 8;
  localparam int HDR_COUNT_LO = 16;
  localparam int HDR_KC_LO = 32;
  localparam int HDR_SYNC_LO = 240;

endpackage
