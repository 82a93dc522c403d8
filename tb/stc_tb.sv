module stc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import stc_pkg::*;

  localparam int TILE_WORDS = ROWS * COLS;
  localparam int TILE_BEATS = TILE_WORDS / 8;
  localparam int RESET_CYCLES = 16;
  localparam int UNJUDGED_EDGES = 2;       // power-up edges before outputs are judged
  localparam int QUIET_CYCLES = 300;
  localparam int PROGRESS_LIMIT = 12000;
  localparam int CYCLE_LIMIT = 60000;
  localparam int TILE_PAIR_LIMIT = 35200;
  localparam int VIRUS_CYCLE_LIMIT = 20000;
  localparam int DENSE_MARGIN_PERMILLE = 1;
  localparam int CHUNK_LANE_BEATS = 32 + 72;  // one lane's activation and weight beats a chunk
  localparam int NEAR_CREDIT_LOOP = 7;        // cycles, lanes 0, 1, 4 and 5
  localparam int SPILL_BLOCK = 5;
  localparam int CONFIG_ZERO_PERCENT = 70;
  localparam int RACE_ZERO_PERCENT = 90;      // keeps the compute of a sweep round short
  localparam int CONFIG_CASE_LIMIT = 15000;   // cycles, over twice the longest case
  localparam int HOLD_PERIOD = 1000;          // cycles of a result hold pattern
  localparam int HOLD_LOW = 400;              // cycles of each period with res_ready low
  localparam int RACE_DELAY_MAX = 40;         // cycles from a packet's last beat to the configuration
  localparam byte MIN_VALUE = -128;
  localparam byte MAX_VALUE = 127;

  // TILE REQUESTS
  typedef enum logic [3:0] {
    TILE_RANDOM,
    TILE_SKEWED,
    TILE_ZERO_LINES,
    TILE_EMPTY_GROUP,
    TILE_DISJOINT,
    TILE_NO_WEIGHTS,
    TILE_EXTREME,
    TILE_EXTREME_RANDOM,
    TILE_LONE_GROUP,
    TILE_SPILL,
    TILE_VIRUS,
    TILE_CONFIG
  } tile_kind_t;

  typedef struct packed {
    tile_kind_t kind;
    logic [7:0] lanes;
    logic [2:0] kc;
    logic [6:0] act_zero;                  // percent
    logic [6:0] wgt_zero;                  // percent
    logic [6:0] bad_headers;               // percent of headers preceded by a malformed one
    logic [1:0] group;                     // lone group of lane 0, others follow by lane index
    logic [2:0] inner_kc;                  // configuration sent after the first chunk, 0 for none
    logic keep_config;                     // send no configuration, the tile runs at the lanes' own K
  } tile_request_t;

  // DESIGN PORTS
  logic clk;
  logic rst_n;
  logic op_valid;
  logic op_ready;
  logic [255:0] op_data;
  logic op_error;
  logic res_valid;
  logic res_ready;
  logic [255:0] res_data;
  logic [2:0] res_lane;
  logic res_last;
  logic scan_en;
  logic [SCAN_W-1:0] scan_in;
  logic [SCAN_W-1:0] scan_out;

  stc_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .op_error(op_error),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_lane(res_lane),
    .res_last(res_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "stc_tb_common.svh"

  // BENCH STATE
  // operand driver
  logic [255:0] op_queue [$];
  bit op_bad_queue [$];                    // entry is a malformed header
  bit op_current_bad;
  bit op_taken;
  bit op_flush;
  int op_gap_percent;
  int op_beats_taken;
  int bad_header_percent;
  int bad_headers_taken;
  bit error_seen;

  // result monitor
  int res_ready_percent;
  bit res_hold_low;
  int hold_from;                           // cycle that starts a hold pattern for a whole case, 0 for none
  int held_cycles;                         // cycles of that pattern with a result beat held back
  bit res_taken;
  bit res_stalled;
  logic [255:0] stalled_data;
  logic [2:0] stalled_lane;
  logic stalled_last;
  int res_beats_taken;

  // reset
  int reset_request;
  bit sampled_rst_n;
  bit reset_judged;
  int low_edges;
  int release_edge;
  bit release_seen;

  // stimulus file
  bit stimulus_print;
  int stimulus_file;                       // open while the run replays a file
  int stimulus_lines;
  string stimulus_name;
  longint unsigned result_digest;
  int line_cycle;
  logic line_rst_n;
  logic line_op_valid;
  logic [255:0] line_op_data;
  logic line_res_ready;
  logic line_scan_en;
  logic [SCAN_W-1:0] line_scan_in;
  logic line_op_ready;
  logic line_op_error;
  logic line_res_valid;
  logic [2:0] line_res_lane;
  logic line_res_last;
  logic [255:0] line_res_data;

  // scoreboard
  tile_request_t tile_requests [$];
  int unsigned expect_words [LANES][$];
  int expect_tile [LANES][$];
  int beat_in_tile [LANES];
  int tiles_received [LANES];
  int tile_first_cycle [LANES][$];
  int tile_last_cycle [LANES][$];
  longint tile_pairs [LANES][$];           // matched positions of every tile sent
  int tile_serial;
  int idle_cycles;
  bit bounded_wait;                        // a wait with its own limit stands in for the watchdog
  int test_start;                          // cycle at which the running test of a list began
  string test_running;

  // tile options
  bit pad_garbage;
  bit vary_packets;
  bit garbage_headers;

  // BENCH CYCLE
  function automatic void bench_cycle();
    cycle++;
    sampled_rst_n = rst_n;
    if (stimulus_file != 0)
      replay_line();

    if (reset_request > 0) begin
      rst_n = 1'b0;
      reset_request--;
    end else begin
      rst_n = 1'b1;
    end
    if (stimulus_file != 0)
      rst_n = line_rst_n;

    while (tile_requests.size() > 0)
      build_tile(tile_requests.pop_front());

    check_reset_outputs();
    check_error_flag();
    drive_operands();
    if (hold_from > 0)
      res_hold_low = (cycle - hold_from) % HOLD_PERIOD < HOLD_LOW;
    monitor_results();
    if (hold_from > 0 && res_hold_low && res_stalled)
      held_cycles++;
    if (stimulus_file != 0) begin
      scan_en = line_scan_en;
      scan_in = line_scan_in;
    end
    if (stimulus_print)
      print_stimulus();
    watch_progress();
  endfunction

  // RESET CHECKS
  function automatic void check_reset_outputs();
    if (!sampled_rst_n) begin
      low_edges++;
      release_seen = 1'b0;
      bad_headers_taken = 0;
      error_seen = 1'b0;
      if (low_edges > UNJUDGED_EDGES)
        reset_judged = 1'b1;
      if (reset_judged) begin
        if (op_ready !== 1'b0)
          fail("op_ready not low during reset");
        if (res_valid !== 1'b0)
          fail("res_valid not low during reset");
        if (op_error !== 1'b0)
          fail("op_error not low during reset");
      end
      return;
    end

    if (!release_seen) begin
      release_seen = 1'b1;
      release_edge = cycle;
      low_edges = 0;
    end

    if (!reset_judged)
      return;

    if (cycle - release_edge < READY_DELAY && op_ready !== 1'b0)
      fail($sformatf("op_ready high %0d edges after reset release", cycle - release_edge));
    if (cycle - release_edge == READY_DELAY && op_ready !== 1'b1)
      fail($sformatf("op_ready not high %0d edges after reset release", READY_DELAY));
    if (cycle - release_edge <= READY_DELAY && res_valid !== 1'b0)
      fail("res_valid high before any data after reset");
    if ($isunknown({op_ready, res_valid, op_error}))
      fail("unknown value on op_ready, res_valid or op_error");
  endfunction

  // ERROR FLAG
  // The decoder may hold a header behind stalled payload for a long time, so
  // the rise of op_error is only required once the stream has drained.
  function automatic void check_error_flag();
    if (!sampled_rst_n || !reset_judged)
      return;
    if (op_error === 1'b1 && bad_headers_taken == 0)
      fail("op_error set with no malformed header");
    if (error_seen && op_error !== 1'b1)
      fail("op_error fell before reset");
    if (op_error === 1'b1)
      error_seen = 1'b1;
  endfunction

  // OPERAND DRIVER
  function automatic void drive_operands();
    bit held;
    held = op_valid && !op_taken && !op_flush && sampled_rst_n && reset_judged;
    if (op_taken || op_flush)
      op_valid = 1'b0;
    op_flush = 1'b0;

    if (!op_valid && op_queue.size() > 0) begin
      if (!rst_n || !sampled_rst_n || op_gap_percent == 0 || !chance(op_gap_percent)) begin
        op_valid = 1'b1;
        op_data = op_queue.pop_front();
        op_current_bad = op_bad_queue.pop_front();
      end
    end
    if (stimulus_file != 0) begin
      if (held && (line_op_valid !== 1'b1 || line_op_data !== op_data))
        fail("stimulus drops or changes a beat before op_ready takes it");
      op_valid = line_op_valid;
      op_data = line_op_data;
    end

    op_taken = op_valid && (op_ready === 1'b1) && rst_n && reset_judged;
    if (op_taken) begin
      op_beats_taken++;
      if (op_current_bad)
        bad_headers_taken++;
    end
  endfunction

  // RESULT MONITOR
  function automatic void monitor_results();
    if (res_stalled && sampled_rst_n) begin
      if (res_valid !== 1'b1)
        fail("res_valid dropped before the beat was taken");
      else if (res_data !== stalled_data || res_lane !== stalled_lane || res_last !== stalled_last)
        fail("result beat changed while res_ready was low");
    end

    if (res_hold_low || !reset_judged)
      res_ready = 1'b0;
    else if (res_ready_percent >= 100)
      res_ready = 1'b1;
    else
      res_ready = chance(res_ready_percent);
    if (stimulus_file != 0)
      res_ready = line_res_ready;

    res_taken = (res_valid === 1'b1) && res_ready && rst_n;
    res_stalled = (res_valid === 1'b1) && !res_ready && rst_n && reset_judged;
    stalled_data = res_data;
    stalled_lane = res_lane;
    stalled_last = res_last;

    if (res_taken)
      take_result_beat();
  endfunction

  function automatic void take_result_beat();
    int lane;
    int beat;
    int tile;
    int unsigned expected;
    int unsigned received;

    res_beats_taken++;
    if ($isunknown({res_lane, res_last}) || $isunknown(res_data)) begin
      fail("unknown value in a result beat");
      return;
    end
    add_to_digest({4'd0, res_lane, res_last, res_data});

    lane = int'(res_lane);
    if (expect_words[lane].size() == 0) begin
      fail($sformatf("result beat for lane %0d with no tile outstanding", lane));
      return;
    end

    beat = beat_in_tile[lane];
    tile = expect_tile[lane][0];
    for (int i = 0; i < 8; i++) begin
      expected = expect_words[lane].pop_front();
      received = res_data[32*i +: 32];
      if (received !== expected)
        fail($sformatf("lane %0d tile %0d row %0d column %0d: got %0d, expected %0d",
                       lane, tile, beat / 4, 8 * (beat % 4) + i, int'(received), int'(expected)));
    end

    if (res_last !== (beat == TILE_BEATS - 1))
      fail($sformatf("lane %0d tile %0d beat %0d: res_last is %0b", lane, tile, beat, res_last));

    if (beat == 0)
      tile_first_cycle[lane].push_back(cycle);
    if (beat == TILE_BEATS - 1) begin
      tile_last_cycle[lane].push_back(cycle);
      tiles_received[lane]++;
      void'(expect_tile[lane].pop_front());
      beat_in_tile[lane] = 0;
    end else begin
      beat_in_tile[lane] = beat + 1;
    end
  endfunction

  function automatic void add_to_digest(logic [263:0] beat);
    for (int i = 0; i < 33; i++) begin
      result_digest = result_digest ^ 64'(beat[8*i +: 8]);
      result_digest = result_digest * 64'h0000_0100_0000_01B3;
    end
  endfunction

  // STIMULUS FILE
  // A line holds the inputs driven at this falling edge, then the outputs as
  // the edge found them.
  function automatic void print_stimulus();
    $display("STIMULUS %0d %b %b %h %b %b %h %b %b %b %0d %b %h", cycle, rst_n, op_valid, op_data,
             res_ready, scan_en, scan_in, op_ready, op_error, res_valid, res_lane, res_last, res_data);
  endfunction

  function automatic bit read_line();
    string text;
    int fields;
    while ($fgets(text, stimulus_file) != 0) begin
      if (text.len() < 2 || text[0] == "#")
        continue;
      fields = $sscanf(text, "%d %b %b %h %b %b %h %b %b %b %d %b %h", line_cycle, line_rst_n,
                       line_op_valid, line_op_data, line_res_ready, line_scan_en, line_scan_in,
                       line_op_ready, line_op_error, line_res_valid, line_res_lane, line_res_last,
                       line_res_data);
      if (fields != 13)
        fail($sformatf("stimulus line %0d has %0d of 13 fields", stimulus_lines + 1, fields));
      stimulus_lines++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // The outputs are held to the file once reset has been judged, since
  // before that a four-state run and a two-state run differ.
  function automatic void replay_line();
    if (!read_line()) begin
      fail($sformatf("stimulus ended before cycle %0d", cycle));
      finish_run();
    end
    if (line_cycle != cycle)
      fail($sformatf("stimulus line %0d is for cycle %0d", stimulus_lines, line_cycle));
    if (!reset_judged)
      return;
    if (op_ready !== line_op_ready || op_error !== line_op_error || res_valid !== line_res_valid)
      fail($sformatf("op_ready, op_error and res_valid are %b%b%b, the stimulus has %b%b%b",
                     op_ready, op_error, res_valid, line_op_ready, line_op_error, line_res_valid));
    else if (res_valid === 1'b1 && {res_lane, res_last, res_data} !== {line_res_lane, line_res_last, line_res_data})
      fail("result beat differs from the stimulus");
  endfunction

  // WATCHDOG
  function automatic void watch_progress();
    if (cycle - test_start > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: test %s exceeded %0d cycles", test_running, CYCLE_LIMIT));
      finish_run();
    end

    if (op_taken || res_taken || res_hold_low || bounded_wait || !outstanding())
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > PROGRESS_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles with work outstanding", PROGRESS_LIMIT));
      finish_run();
    end
  endfunction

  function automatic bit sending();
    return tile_requests.size() > 0 || op_queue.size() > 0 || op_valid;
  endfunction

  function automatic bit outstanding();
    if (sending())
      return 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (expect_words[lane].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // HEADERS
  function automatic logic [255:0] header(logic [1:0] kind, logic [7:0] lanes,
                                         logic [15:0] count, logic [1:0] kc_minus_1);
    logic [255:0] beat;
    beat = '0;
    if (garbage_headers && chance(50)) begin
      // bits outside the fields must be ignored by the decoder
      beat = random_beat();
      beat[HDR_SYNC_LO +: 16] = '0;
      beat[HDR_COUNT_LO +: 16] = '0;
      beat[HDR_LANES_LO +: 8] = '0;
      beat[HDR_KIND_LO +: 2] = '0;
      if (kind == PKT_CFG)
        beat[HDR_KC_LO +: 2] = '0;
    end
    beat[HDR_KIND_LO +: 2] = kind;
    beat[HDR_LANES_LO +: 8] = lanes;
    beat[HDR_COUNT_LO +: 16] = count;
    if (kind == PKT_CFG)
      beat[HDR_KC_LO +: 2] = kc_minus_1;
    beat[HDR_SYNC_LO +: 16] = HDR_SYNC;
    return beat;
  endfunction

  function automatic logic [255:0] malformed_header();
    logic [255:0] beat;
    logic [1:0] kind;
    logic [7:0] lanes;
    logic [15:0] count;
    logic [15:0] sync;
    logic [1:0] kc_minus_1;

    kind = PKT_ACT;
    lanes = 8'hFF;
    count = 16'd256;
    sync = HDR_SYNC;
    kc_minus_1 = 2'd0;
    case (random_below(9))
      0: sync = HDR_SYNC ^ 16'(1 << random_below(16));
      1: kind = 2'd3;
      2: lanes = 8'h00;
      3: count = 16'd0;
      4: begin
        kind = PKT_WGT;
        count = 16'd0;
      end
      5: begin
        kind = PKT_CFG;
        count = 16'(1 + random_below(65535));
      end
      6: begin
        kind = PKT_CFG;
        count = 16'd0;
        sync = 16'h5AA5;
      end
      7: begin
        kind = PKT_CFG;
        lanes = 8'h00;
        count = 16'd0;
        kc_minus_1 = 2'd1;
      end
      default: begin
        kind = 2'(random_word());
        sync = 16'(random_word());
        if (sync == HDR_SYNC)
          sync = ~sync;
      end
    endcase
    beat = header(kind, lanes, count, kc_minus_1);
    beat[HDR_SYNC_LO +: 16] = sync;
    return beat;
  endfunction

  // PACKETS
  function automatic void push_beat(logic [255:0] beat, bit bad);
    op_queue.push_back(beat);
    op_bad_queue.push_back(bad);
  endfunction

  function automatic void push_header(logic [1:0] kind, logic [7:0] lanes,
                                      logic [15:0] count, logic [1:0] kc_minus_1);
    for (int i = 0; i < 2; i++)
      if (chance(bad_header_percent))
        push_beat(malformed_header(), 1'b1);
    push_beat(header(kind, lanes, count, kc_minus_1), 1'b0);
  endfunction

  function automatic void send_config(logic [7:0] lanes, int kc);
    push_header(PKT_CFG, lanes, 16'd0, 2'(kc - 1));
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        take_configuration(lane, kc);
  endfunction

  function automatic void send_activations(logic [7:0] lanes, int chunk);
    int named [$];
    int lane;
    int share;

    for (int i = 0; i < LANES; i++)
      if (lanes[i])
        named.push_back(i);
    push_header(PKT_ACT, lanes, 16'(32 * named.size()), 2'd0);

    for (int i = 0; i < 32 * named.size(); i++) begin
      lane = named[i % named.size()];
      share = i / named.size();
      push_beat(activation_beat(lane, share, chunk), 1'b0);
    end
  endfunction

  function automatic void send_weights(logic [7:0] lanes, int chunk);
    logic [8:0][255:0] beats;
    push_header(PKT_WGT, lanes, 16'd8, 2'd0);
    for (int group = 0; group < 8; group++) begin
      beats = weight_group(chunk, group, pad_garbage);
      for (int j = 0; j < 9; j++)
        push_beat(beats[j], 1'b0);
    end
  endfunction

  // Each lane of a tile gets exactly one activation packet and one weight
  // packet per chunk, so packets are split by lane subsets.
  function automatic void send_chunk(logic [7:0] lanes, int chunk);
    logic [8:0] packets [$];               // weights flag and lane mask
    logic [7:0] first_part;
    int style;

    style = vary_packets ? random_below(3) : 0;
    first_part = lanes & 8'(random_word());
    if (style == 2 && (first_part == 0 || first_part == lanes))
      style = 0;

    case (style)
      0: packets.push_back({1'b0, lanes});
      1: begin
        for (int lane = 0; lane < LANES; lane++)
          if (lanes[lane])
            packets.push_back({1'b0, 8'(1 << lane)});
      end
      default: begin
        packets.push_back({1'b0, first_part});
        packets.push_back({1'b0, lanes & ~first_part});
      end
    endcase
    if (vary_packets && chance(50))
      packets.push_front({1'b1, lanes});
    else
      packets.push_back({1'b1, lanes});

    foreach (packets[i]) begin
      if (packets[i][8])
        send_weights(packets[i][7:0], chunk);
      else
        send_activations(packets[i][7:0], chunk);
    end
  endfunction

  // Lanes whose next tile would run at another K get a configuration first,
  // unless the tile must run at the K that the configuration rules give.
  function automatic void send_tile(logic [7:0] lanes, int kc, int inner_kc, bit keep_config);
    logic [7:0] stale;
    int tile_kc;

    stale = '0;
    for (int i = 0; i < LANES; i++)
      if (lanes[i] && next_tile_kc(i) != kc)
        stale[i] = 1'b1;
    if (stale != 0 && !keep_config)
      send_config(stale, kc);

    for (int chunk = 0; chunk < kc; chunk++) begin
      for (int i = 0; i < LANES; i++) begin
        if (!lanes[i])
          continue;
        tile_kc = start_chunk(i);
        if (chunk == 0 && tile_kc != kc)
          fail($sformatf("tile %0d lane %0d: by the configuration rules the tile has K = %0d, the run expects K = %0d",
                         tile_serial, i, CHUNK_K * tile_kc, CHUNK_K * kc));
      end
      send_chunk(lanes, chunk);
      if (chunk == 0 && inner_kc != 0)
        send_config(lanes, inner_kc);
    end
    expect_results(lanes, kc);
  endfunction

  function automatic void expect_results(logic [7:0] lanes, int kc);
    int lane;
    int row;
    int column;
    longint pairs;

    for (int index = 0; index < LANES * TILE_WORDS; index++) begin
      lane = index / TILE_WORDS;
      row = (index / COLS) % ROWS;
      column = index % COLS;
      if (!lanes[lane])
        continue;
      if (index % TILE_WORDS == 0)
        pairs = 0;
      pairs += matched_pairs(lane, row, column, kc);
      expect_words[lane].push_back(dot_product(lane, row, column, kc));
      if (index % TILE_WORDS == TILE_WORDS - 1) begin
        expect_tile[lane].push_back(tile_serial);
        tile_pairs[lane].push_back(pairs);
      end
    end
    tile_serial++;
  endfunction

  // TILE DATA
  function automatic void fill_random(int act_zero_percent, int wgt_zero_percent);
    for (int index = 0; index < LANES * ROWS * K_MAX; index++)
      act_values[index / (ROWS * K_MAX)][(index / K_MAX) % ROWS][index % K_MAX] = sparse_value(act_zero_percent);
    for (int index = 0; index < COLS * K_MAX; index++)
      wgt_values[index / K_MAX][index % K_MAX] = sparse_value(wgt_zero_percent);
  endfunction

  // Each 8-value block splits its positions into two random halves, the same
  // for every row and column. Activation zeros fall in one half and weight
  // zeros in the other, a fixed count a block, so every row meets every column
  // in exactly 8 - act_zeros - wgt_zeros positions a block. The four groups
  // then have equal work on every column and never drift apart, while the
  // bitmaps, and with them the match masks, change from block to block.
  function automatic void fill_virus(int act_zeros, int wgt_zeros);
    int order [8];
    int place;
    int held;
    for (int block = 0; block < K_MAX / 8; block++) begin
      for (int e = 0; e < 8; e++)
        order[e] = e;
      for (int e = 7; e > 0; e--) begin
        place = random_below(e + 1);
        held = order[e];
        order[e] = order[place];
        order[place] = held;
      end

      for (int line = 0; line < LANES * ROWS; line++) begin
        logic [3:0] zeros;
        zeros = zero_slots(act_zeros);
        for (int e = 0; e < 8; e++)
          act_values[line / ROWS][line % ROWS][8 * block + order[e]] =
            (e < 4 && zeros[e]) ? 8'sd0 : nonzero_value();
      end

      for (int column = 0; column < COLS; column++) begin
        logic [3:0] zeros;
        zeros = zero_slots(wgt_zeros);
        for (int e = 0; e < 8; e++)
          wgt_values[column][8 * block + order[e]] =
            (e >= 4 && zeros[e - 4]) ? 8'sd0 : nonzero_value();
      end
    end
  endfunction

  function automatic logic [3:0] zero_slots(int count);
    logic [3:0] slots;
    slots = '0;
    while ($countones(slots) < count && slots != 4'hF)
      slots[random_below(4)] = 1'b1;
    return slots;
  endfunction

  // Row r belongs to dot-product group r % 4, so one density per group makes
  // the groups run at different rates.
  function automatic void skew_rows();
    int group_zero_percent [4] = '{45, 70, 85, 95};
    int lane;
    int row;
    for (int index = 0; index < LANES * ROWS * K_MAX; index++) begin
      lane = index / (ROWS * K_MAX);
      row = (index / K_MAX) % ROWS;
      act_values[lane][row][index % K_MAX] = sparse_value(group_zero_percent[(row + lane) % 4]);
    end
  endfunction

  // Only the first row of each pass in one group of each lane keeps its
  // activations. The other groups pass the first columns without a partial sum
  // while that group waits at the tile gate, and every group queues 65 outputs
  // a tile (one a column and pass, plus the tile end), so the output queue head
  // of each group moves on by one slot from tile to tile.
  function automatic void keep_one_group(int group);
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < ROWS; row++)
        if (row % 4 != (lane + group) % 4 || (row / 4) % 2 == 1)
          clear_row(lane, row);
  endfunction

  // Rows with m[2] clear hold MULTS + 1 activations in block 5 and the other
  // rows one in block 0, over dense weights. Each window that finishes a
  // block-5 output takes the whole next output as its spill, so a group leaves
  // its next output already spent in every third cycle.
  function automatic void spill_rows();
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < ROWS; row++) begin
        clear_row(lane, row);
        for (int chunk = 0; chunk < KC_MAX; chunk++)
          if ((row / 4) % 2 == 0)
            for (int e = 0; e < MULTS + 1; e++)
              act_values[lane][row][CHUNK_K * chunk + 8 * SPILL_BLOCK + e] = nonzero_value();
          else
            act_values[lane][row][CHUNK_K * chunk + random_below(8)] = nonzero_value();
      end
  endfunction

  function automatic void clear_row(int lane, int row);
    for (int k = 0; k < K_MAX; k++)
      act_values[lane][row][k] = 8'sd0;
  endfunction

  function automatic void clear_column(int column);
    for (int k = 0; k < K_MAX; k++)
      wgt_values[column][k] = 8'sd0;
  endfunction

  // The activation row keeps even K indices and the weight column odd ones,
  // so their bitmaps never meet.
  function automatic void make_disjoint(int lane, int row, int column);
    for (int k = 0; k < K_MAX; k++) begin
      if (k % 2 == 0) begin
        if (act_values[lane][row][k] == 0)
          act_values[lane][row][k] = nonzero_value();
        wgt_values[column][k] = 8'sd0;
      end else begin
        act_values[lane][row][k] = 8'sd0;
      end
    end
  endfunction

  function automatic byte extreme_value(int pattern, int k);
    case (pattern % 4)
      0: return MIN_VALUE;
      1: return MAX_VALUE;
      2: return (k % 2 == 0) ? MIN_VALUE : MAX_VALUE;
      default: return (k % 2 == 0) ? MAX_VALUE : MIN_VALUE;
    endcase
  endfunction

  function automatic void fill_extreme_random(int zero_percent);
    for (int index = 0; index < LANES * ROWS * K_MAX; index++)
      act_values[index / (ROWS * K_MAX)][(index / K_MAX) % ROWS][index % K_MAX] =
        chance(zero_percent) ? 8'sd0 : (chance(50) ? MIN_VALUE : MAX_VALUE);
    for (int index = 0; index < COLS * K_MAX; index++)
      wgt_values[index / K_MAX][index % K_MAX] =
        chance(zero_percent) ? 8'sd0 : (chance(50) ? MIN_VALUE : MAX_VALUE);
  endfunction

  // Rows 0, 5, 10 and 15 (one per dot-product group) are dense over every
  // column, so each extreme product sum over K = 256 appears without the cost
  // of a dense tile.
  function automatic void set_extreme_lines();
    int lane;
    int row;
    for (int index = 0; index < LANES * 4 * K_MAX; index++) begin
      lane = index / (4 * K_MAX);
      row = 5 * ((index / K_MAX) % 4);
      act_values[lane][row][index % K_MAX] = extreme_value(row / 5 + lane, index % K_MAX);
    end
    for (int index = 0; index < COLS * K_MAX; index++)
      wgt_values[index / K_MAX][index % K_MAX] = extreme_value(index / K_MAX / 4, index % K_MAX);
  endfunction

  function automatic void build_tile(tile_request_t request);
    bad_header_percent = int'(request.bad_headers);
    if (request.kind == TILE_CONFIG) begin
      send_config(request.lanes, int'(request.kc));
      return;
    end

    if (request.kind == TILE_EXTREME || request.kind == TILE_EXTREME_RANDOM)
      fill_extreme_random(int'(request.act_zero));
    else if (request.kind == TILE_VIRUS)
      fill_virus(int'(request.act_zero) * 8 / 100, int'(request.wgt_zero) * 8 / 100);
    else
      fill_random(int'(request.act_zero), int'(request.wgt_zero));

    case (request.kind)
      TILE_SKEWED: skew_rows();
      TILE_EXTREME: set_extreme_lines();
      TILE_ZERO_LINES: begin
        for (int lane = 0; lane < LANES; lane++) begin
          clear_row(lane, lane);
          make_disjoint(lane, (lane + 5) % ROWS, 7);
          make_disjoint(lane, (lane + 9) % ROWS, 20);
          clear_row(lane, (lane + 3 + random_below(ROWS - 3)) % ROWS);
        end
        clear_column(3);
      end
      TILE_EMPTY_GROUP: begin
        // group 0 gets no partial sum, every group ends on an unmatched output
        for (int index = 0; index < LANES * 4; index++)
          clear_row(index / 4, 4 * (index % 4));
        clear_column(COLS - 1);
      end
      TILE_DISJOINT: begin
        for (int index = 0; index < LANES * ROWS; index++)
          make_disjoint(index / ROWS, index % ROWS, (index % ROWS + index / ROWS) % COLS);
      end
      TILE_NO_WEIGHTS: begin
        for (int column = 0; column < COLS; column++)
          clear_column(column);
      end
      TILE_LONE_GROUP: keep_one_group(int'(request.group));
      TILE_SPILL: spill_rows();
      default: ;
    endcase

    send_tile(request.lanes, int'(request.kc), int'(request.inner_kc), request.keep_config);
    bad_header_percent = 0;
  endfunction

  // SEQUENCING
  function automatic void tile(tile_kind_t kind, logic [7:0] lanes, int kc,
                               int act_zero = 50, int wgt_zero = 50, int bad_headers = 0,
                               int group = 0, int inner_kc = 0, bit keep_config = 1'b0);
    tile_request_t request;
    request.kind = kind;
    request.lanes = lanes;
    request.kc = 3'(kc);
    request.act_zero = 7'(act_zero);
    request.wgt_zero = 7'(wgt_zero);
    request.bad_headers = 7'(bad_headers);
    request.group = 2'(group);
    request.inner_kc = 3'(inner_kc);
    request.keep_config = keep_config;
    tile_requests.push_back(request);
  endfunction

  function automatic void configure(logic [7:0] lanes, int kc);
    tile(TILE_CONFIG, lanes, kc);
  endfunction

  // Drops everything not yet taken, since reset loses all traffic in flight.
  // Tiles requested right after this call are offered on the port through the
  // reset, so the first header meets the first cycle of op_ready.
  function automatic void reset_design(int hold_cycles);
    tile_requests.delete();
    op_queue.delete();
    op_bad_queue.delete();
    op_flush = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_words[lane].delete();
      expect_tile[lane].delete();
      beat_in_tile[lane] = 0;
    end
    clear_configuration();
    reset_request = hold_cycles;
  endfunction

  task automatic wait_done(string step);
    while (outstanding())
      @(posedge clk);

    wait_cycles(QUIET_CYCLES);
    if (res_valid === 1'b1)
      fail($sformatf("%s: result beat after every tile was received", step));
    if (bad_headers_taken > 0 && op_error !== 1'b1)
      fail($sformatf("%s: op_error not set after %0d malformed headers", step, bad_headers_taken));
  endtask

  task automatic wait_results(int lane, int tiles);
    while (tiles_received[lane] < tiles)
      @(posedge clk);
  endtask

  task automatic wait_sent();
    while (sending())
      @(posedge clk);
  endtask

  // Waits for every beat to be taken, or with sent_only clear for every result
  // too, and gives up after limit cycles. With hold_results set, res_ready is
  // held low for HOLD_LOW cycles of every HOLD_PERIOD while it waits.
  task automatic wait_within(string step, int limit, bit sent_only, bit hold_results);
    int start;
    int lane;
    int held;
    start = cycle;
    held = 0;
    bounded_wait = 1'b1;
    while (sent_only ? sending() : outstanding()) begin
      if (cycle - start >= limit) begin
        lane = 0;
        while (lane < LANES - 1 && expect_words[lane].size() == 0)
          lane++;
        if (sent_only || expect_words[lane].size() == 0)
          give_up($sformatf("%s: %0d cycles without the operand port taking every beat, %0d beats left",
                            step, limit, op_queue.size() + op_valid));
        else
          give_up($sformatf("%s: %0d cycles without lane %0d returning tile %0d (beat %0d of %0d taken), %0d operand beats left",
                            step, limit, lane, expect_tile[lane][0], beat_in_tile[lane], TILE_BEATS,
                            op_queue.size() + op_valid));
      end
      if (hold_results)
        res_hold_low = (cycle - start) % HOLD_PERIOD < HOLD_LOW;
      @(posedge clk);
      if (res_hold_low && res_stalled)
        held++;
    end
    res_hold_low = 1'b0;
    bounded_wait = 1'b0;
    if (hold_results) begin
      $display("INFO %s: a result beat was held back in %0d cycles", step, held);
      if (held == 0)
        fail($sformatf("%s: res_ready was never low with a result beat offered", step));
    end
  endtask

  // Waits until a result is held at the port and the operand port has refused
  // the stream for a while, so every buffer between them is full.
  task automatic wait_backed_up(int cycles);
    int blocked;
    blocked = 0;
    while (blocked < cycles) begin
      @(posedge clk);
      blocked = (op_ready === 1'b0 && op_valid && res_valid === 1'b1) ? blocked + 1 : 0;
    end
  endtask

  // MEASUREMENTS
  // Steady-state cycles per tile of one lane, from the spacing of its res_last
  // beats. The first tile is left out, since it includes the pipeline fill.
  function automatic int steady_tile_cycles(int lane);
    int count;
    count = tile_last_cycle[lane].size();
    if (count < 3)
      return 0;
    return (tile_last_cycle[lane][count-1] - tile_last_cycle[lane][1] + count - 3) / (count - 2);
  endfunction

  // Returns the longest drain of the lane, first to last result beat of a tile.
  function automatic int check_drain(int lane, int tile_cycles);
    int drain;
    int longest;
    longest = 0;
    for (int tile = 0; tile < tile_first_cycle[lane].size(); tile++) begin
      drain = tile_last_cycle[lane][tile] - tile_first_cycle[lane][tile] + 1;
      if (drain > longest)
        longest = drain;
      if (10 * drain > 6 * tile_cycles)
        fail($sformatf("lane %0d tile %0d drained in %0d cycles, over 60%% of %0d",
                       lane, tile, drain, tile_cycles));
    end
    return longest;
  endfunction

  function automatic int max_of(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic void check_tile_count(int tiles);
    for (int lane = 0; lane < LANES; lane++)
      if (tiles_received[lane] != tiles)
        fail($sformatf("lane %0d returned %0d tiles, expected %0d", lane, tiles_received[lane], tiles));
  endfunction

  // RUNS
  task automatic run_sustained();
    int tiles = 5;
    int worst;
    int lane_cycles;
    int drain;

    for (int i = 0; i < tiles; i++)
      tile(TILE_RANDOM, 8'hFF, KC_MAX);
    wait_done("sustained");
    check_tile_count(tiles);

    worst = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_cycles = steady_tile_cycles(lane);
      $display("INFO lane %0d steady tile cycles %0d", lane, lane_cycles);
      if (lane_cycles > worst)
        worst = lane_cycles;
    end
    drain = 0;
    for (int lane = 0; lane < LANES; lane++)
      drain = max_of(drain, check_drain(lane, worst));
    $display("INFO longest drain %0d cycles against a tile of %0d", drain, worst);

    $display("FIGURE tile_cycles %0d", worst);
    $display("FIGURE pairs %0d", PAIRS);
    if (worst == 0 || worst * PAIRS > TILE_PAIR_LIMIT)
      fail($sformatf("tile_cycles %0d x pairs %0d exceeds %0d", worst, PAIRS, TILE_PAIR_LIMIT));
  endtask

  // A tile drains in about 512 cycles on the shared result port, within 60% of
  // the tile, so a match unit of more than 16 pairs takes two chunks a tile.
  task automatic run_virus();
    int tiles = 13;
    int kc = (PAIRS > 16) ? 2 : 1;
    int zero_percent = 25;
    longint ideal;
    longint shortest = 0;
    longint pairs;
    int spacing;
    int span;
    int steady;
    int drain;

    void'($value$plusargs("virus_tiles=%d", tiles));
    void'($value$plusargs("virus_kc=%d", kc));
    void'($value$plusargs("virus_zero=%d", zero_percent));
    pad_garbage = 1'b1;
    for (int i = 0; i < tiles; i++)
      tile(TILE_VIRUS, 8'hFF, kc, zero_percent, zero_percent);
    wait_done("virus");
    check_tile_count(tiles);

    drain = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      pairs = 0;
      for (int i = 1; i < tile_last_cycle[lane].size(); i++) begin
        spacing = tile_last_cycle[lane][i] - tile_last_cycle[lane][i-1];
        ideal = (tile_pairs[lane][i] + PAIRS - 1) / PAIRS;
        pairs += tile_pairs[lane][i];
        $display("INFO lane %0d tile %0d cycles %0d, %0d matched pairs at %0d a cycle give %0d",
                 lane, i, spacing, tile_pairs[lane][i], PAIRS, ideal);
        if (100 * spacing > 103 * ideal || 100 * spacing < 97 * ideal)
          fail($sformatf("lane %0d tile %0d took %0d cycles, not within 3%% of %0d",
                         lane, i, spacing, ideal));
        if (i == 1 || ideal < shortest)
          shortest = ideal;
      end
      drain = max_of(drain, check_drain(lane, int'(shortest)));

      // Every window holds at least MULTS matches and the groups have equal
      // work on every column, and no bubble is allowed between chunks, so the
      // steady tiles must issue PAIRS matched pairs every cycle. The 0.1%
      // margin covers the result port interleave.
      steady = tile_last_cycle[lane].size() - 1;
      if (steady < 1)
        continue;
      span = tile_last_cycle[lane][steady] - tile_last_cycle[lane][0];
      if (longint'(1000) * span * PAIRS > longint'(1000 + DENSE_MARGIN_PERMILLE) * pairs)
        fail($sformatf("lane %0d took %0d cycles for %0d matched pairs, more than %0d per mille over full rate",
                       lane, span, pairs, DENSE_MARGIN_PERMILLE));
    end
    $display("INFO longest drain %0d cycles against a tile of %0d", drain, shortest);
    if (cycle > VIRUS_CYCLE_LIMIT)
      fail($sformatf("power-virus run took %0d cycles", cycle));
  endtask

  task automatic run_reset();
    op_gap_percent = 10;
    res_ready_percent = 80;
    vary_packets = 1'b1;

    // traffic before the reset, with the error flag set
    configure(8'hFF, 2);
    tile(TILE_RANDOM, 8'hFF, 2, 50, 50, 100);
    res_hold_low = 1'b1;
    for (int i = 0; i < 5; i++)
      tile(TILE_RANDOM, 8'hFF, 2);
    wait_backed_up(200);

    // the lanes are back at K = 256, with no configuration sent
    res_hold_low = 1'b0;
    reset_design(RESET_CYCLES);
    tile(TILE_RANDOM, 8'hFF, KC_MAX);
    wait_done("first tile after reset");

    tile(TILE_RANDOM, 8'h3D, 1, 60, 40);
    tile(TILE_RANDOM, 8'hFF, 1, 40, 60);
    wait_done("reset");
  endtask

  task automatic run_stall();
    op_gap_percent = 20;
    res_ready_percent = 90;
    vary_packets = 1'b1;
    for (int i = 0; i < 6; i++)
      tile(TILE_RANDOM, 8'hFF, (i % 2 == 0) ? 1 : 2);
    wait_results(0, 1);
    res_hold_low = 1'b1;
    wait_cycles(5000);
    res_hold_low = 1'b0;
    wait_done("stall");
  endtask

  task automatic run_short();
    for (int i = 0; i < 8; i++)
      tile(TILE_SKEWED, 8'hFF, 1, 0, 75);
    wait_done("short back to back");

    res_ready_percent = 60;
    op_gap_percent = 10;
    for (int i = 0; i < 4; i++)
      tile(TILE_SKEWED, 8'hFF, 1, 0, 75);
    wait_done("short");
  endtask

  task automatic run_zeros();
    res_ready_percent = 85;
    pad_garbage = 1'b1;

    // nonzero sums left in both tile buffers
    tile(TILE_RANDOM, 8'hFF, 1, 30, 30);
    tile(TILE_RANDOM, 8'hFF, 1, 30, 30);
    wait_done("zeros warm-up");

    reset_design(RESET_CYCLES);
    tile(TILE_RANDOM, 8'hFF, 1, 100, 100);
    tile(TILE_ZERO_LINES, 8'hFF, 1);
    tile(TILE_RANDOM, 8'hFF, 1);
    tile(TILE_EMPTY_GROUP, 8'hFF, 1, 40, 40);
    tile(TILE_RANDOM, 8'hFF, 2, 100, 100);
    tile(TILE_DISJOINT, 8'hFF, 1, 30, 30);
    tile(TILE_NO_WEIGHTS, 8'hFF, 1, 0, 0);
    tile(TILE_EMPTY_GROUP, 8'hFF, 2, 20, 20);
    wait_done("zeros");
  endtask

  task automatic run_config();
    op_gap_percent = 10;
    res_ready_percent = 90;
    vary_packets = 1'b1;

    // A and B at K = 64, then C at K = 192, all in flight together
    configure(8'hFF, 1);
    tile(TILE_RANDOM, 8'hFF, 1);
    tile(TILE_RANDOM, 8'hFF, 1);
    configure(8'hFF, 3);
    tile(TILE_RANDOM, 8'hFF, 3);

    // lane sets and K changed on part of the lanes
    configure(8'hF0, 1);
    tile(TILE_RANDOM, 8'h0F, 3, 60, 60);
    tile(TILE_RANDOM, 8'hF1, 1, 60, 60);
    tile(TILE_RANDOM, 8'h25, 2, 60, 60);
    wait_done("configuration in flight");

    // two settings with no chunk between them, the second one counts
    configure(8'hFF, 3);
    configure(8'hFF, 1);
    tile(TILE_RANDOM, 8'hFF, 1);
    wait_done("configuration replaced");

    // later tiles loaded ahead of their start while results are held back
    res_hold_low = 1'b1;
    configure(8'hFF, 2);
    for (int i = 0; i < 3; i++)
      tile(TILE_RANDOM, 8'hFF, 2);
    configure(8'hFF, 1);
    tile(TILE_RANDOM, 8'hFF, 1);
    tile(TILE_RANDOM, 8'h81, 4);
    wait_cycles(3000);
    res_hold_low = 1'b0;
    wait_done("configuration");
  endtask

  task automatic run_malformed();
    op_gap_percent = 10;
    res_ready_percent = 90;
    vary_packets = 1'b1;
    garbage_headers = 1'b1;

    // clean traffic first, with op_error low throughout
    tile(TILE_RANDOM, 8'hFF, 2);
    wait_done("malformed clean start");

    for (int i = 0; i < 4; i++)
      tile(TILE_RANDOM, (i % 2 == 0) ? 8'hFF : 8'h93, 2, 50, 50, 30);
    wait_done("malformed");

    reset_design(RESET_CYCLES);
    tile(TILE_RANDOM, 8'hFF, 1);
    wait_done("after malformed");
  endtask

  // Results drain slowly, so every tile from the third on waits at the tile
  // gate. The lone group holds the oldest column in one queue slot while the
  // other groups have already released it. Each group of each lane takes that
  // role once for every slot of its output queue.
  task automatic run_gate();
    int lone_tiles = 16;
    res_ready_percent = 50;
    tile(TILE_RANDOM, 8'hFF, 1);
    tile(TILE_RANDOM, 8'hFF, 1);
    for (int i = 0; i < lone_tiles; i++)
      tile(TILE_LONE_GROUP, 8'hFF, 1, 40, 40, 0, i + i / 4);
    wait_done("tile gate");
    check_tile_count(lone_tiles + 2);
  endtask

  // Resets land while lane 0 computes the spill pattern, at three phases of
  // its three-cycle window sequence, and once halfway through a drain of lane 0.
  task automatic run_midreset();
    for (int round = 0; round < 3; round++) begin
      tile(TILE_SPILL, 8'h01, KC_MAX, 0, 0);
      wait_sent();
      wait_cycles(40 + round);
      reset_design(RESET_CYCLES);
      tile(TILE_RANDOM, 8'hFF, 1);
      wait_done($sformatf("first tile after reset %0d in compute", round));
    end

    tile(TILE_RANDOM, 8'hFF, 1, 30, 30);
    while (beat_in_tile[0] < TILE_BEATS / 2)
      @(posedge clk);
    reset_design(RESET_CYCLES);
    tile(TILE_RANDOM, 8'hFF, KC_MAX);
    wait_done("first tile after reset in drain");
    if (tiles_received[0] != 4)
      fail($sformatf("lane 0 returned %0d tiles across the resets, expected 4", tiles_received[0]));
  endtask

  // Lane 0 alone fills its first chunk while compute is idle, so every line
  // write finds the memory port free and the lane takes beats as fast as its
  // credits return. A near lane has a credit loop under the 8 cycles of a far
  // one, so 104 beats must pass in 104 * 7 / 4 cycles. The two headers travel
  // in the first credit round and need no allowance.
  task automatic run_fill();
    int base;
    int first;
    int span;
    int limit;

    base = op_beats_taken;
    tile(TILE_RANDOM, 8'h01, KC_MAX, 70, 70);
    while (op_beats_taken == base)
      @(posedge clk);
    first = cycle;
    while (op_beats_taken < base + CHUNK_LANE_BEATS + 2)
      @(posedge clk);
    span = cycle - first;
    limit = CHUNK_LANE_BEATS * NEAR_CREDIT_LOOP / 4;
    $display("INFO lane 0 took its first chunk in %0d cycles, limit %0d", span, limit);
    if (span > limit)
      fail($sformatf("lane 0 took %0d cycles for %0d beats with compute idle, over %0d",
                     span, CHUNK_LANE_BEATS, limit));
    wait_done("fill");
  endtask

  task automatic run_extreme();
    tile(TILE_EXTREME, 8'hFF, KC_MAX, 90);
    tile(TILE_EXTREME_RANDOM, 8'hFF, 1, 40);
    wait_done("extreme");
  endtask

  // Each case sends a K = 128 tile with a configuration after its first chunk
  // and, on the closing lanes, a second one after its last chunk. Two tiles
  // per lane follow with no configuration of their own. The K = 128 tile keeps
  // its K, and the later tiles run at the last configuration each lane took.
  task automatic config_case(string name, int inner_kc, logic [7:0] closing_lanes, int closing_kc,
                             int pause_cycles, bit hold_results);
    string step;
    int start;
    step = $sformatf("cfgtile, %s", name);
    start = cycle;

    tile(TILE_RANDOM, 8'hFF, 2, CONFIG_ZERO_PERCENT, CONFIG_ZERO_PERCENT, .inner_kc(inner_kc));
    if (closing_lanes != 0)
      configure(closing_lanes, closing_kc);
    if (pause_cycles > 0) begin
      wait_within(step, CONFIG_CASE_LIMIT, 1'b1, 1'b0);
      wait_cycles(pause_cycles);
    end

    for (int i = 0; i < 2; i++) begin
      if (closing_lanes != 0)
        tile(TILE_RANDOM, closing_lanes, closing_kc, CONFIG_ZERO_PERCENT, CONFIG_ZERO_PERCENT, .keep_config(1'b1));
      if (closing_lanes != 8'hFF)
        tile(TILE_RANDOM, ~closing_lanes, inner_kc, CONFIG_ZERO_PERCENT, CONFIG_ZERO_PERCENT, .keep_config(1'b1));
    end
    wait_within(step, CONFIG_CASE_LIMIT, 1'b0, hold_results);
    $display("INFO %s took %0d cycles", step, cycle - start);
    wait_done(step);
  endtask

  // The first case is a single configuration inside a tile. In the others a
  // second configuration follows before the next tile, once as the last beat
  // before that tile's first header, once with results held back and once
  // with the operand port idle before the next tile.
  task automatic run_cfgtile();
    op_gap_percent = 10;
    res_ready_percent = 90;
    vary_packets = 1'b1;

    config_case("K = 64 inside", 1, 8'h00, 0, 0, 1'b0);
    config_case("K = 64 inside, K = 256 after", 1, 8'hFF, 4, 0, 1'b0);
    config_case("K = 256 inside, K = 64 after, results held", 4, 8'hFF, 1, 0, 1'b1);
    config_case("K = 192 inside, K = 128 after, port idle", 3, 8'hFF, 2, 500, 1'b0);
    config_case("K = 64 inside, K = 256 after on lanes 0 to 3", 1, 8'h0F, 4, 0, 1'b0);
  endtask

  // CONFIGURATION CASES
  // These cases build their packets in the run itself rather than through tile
  // requests, because configurations go between the packets of a chunk or
  // wait on the port. Every case starts its tile with a configuration of its
  // own K and ends with a tile that sends none and must run at the K that the
  // configuration rules give.
  function automatic void open_tile(logic [7:0] lanes, int kc);
    fill_random(CONFIG_ZERO_PERCENT, CONFIG_ZERO_PERCENT);
    expect_results(lanes, kc);
    send_config(lanes, kc);
  endfunction

  // With between_kc set, a configuration goes between the chunk's two packets.
  function automatic void send_parts(logic [7:0] lanes, int kc, int chunk, bit weights_first = 1'b0,
                                     int between_kc = 0);
    int tile_kc;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane])
        continue;
      tile_kc = start_chunk(lane);
      if (chunk == 0 && tile_kc != kc)
        fail($sformatf("tile %0d lane %0d: by the configuration rules the tile has K = %0d, the run expects K = %0d",
                       tile_serial - 1, lane, CHUNK_K * tile_kc, CHUNK_K * kc));
    end

    if (weights_first)
      send_weights(lanes, chunk);
    else
      send_activations(lanes, chunk);
    if (between_kc != 0)
      send_config(lanes, between_kc);
    if (weights_first)
      send_activations(lanes, chunk);
    else
      send_weights(lanes, chunk);
  endfunction

  function automatic void send_chunks(logic [7:0] lanes, int kc, int first, int last);
    for (int chunk = first; chunk <= last; chunk++)
      send_parts(lanes, kc, chunk);
  endfunction

  function automatic void send_configs(logic [7:0] lanes, int kcs [$]);
    foreach (kcs[i])
      send_config(lanes, kcs[i]);
  endfunction

  function automatic void later_tile(logic [7:0] lanes, int kc);
    fill_random(CONFIG_ZERO_PERCENT, CONFIG_ZERO_PERCENT);
    send_tile(lanes, kc, 0, 1'b1);
  endfunction

  // Waits until the port has taken the last queued beat, then delay cycles
  // more, so a delay of 0 puts the next packet right behind it.
  task automatic wait_taken(string step, int delay);
    int start;
    start = cycle;
    bounded_wait = 1'b1;
    while (op_queue.size() > 0 || (op_valid && !op_taken)) begin
      if (cycle - start >= CONFIG_CASE_LIMIT)
        give_up($sformatf("%s: %0d cycles without the operand port taking every beat, %0d beats left",
                          step, CONFIG_CASE_LIMIT, op_queue.size() + op_valid));
      @(posedge clk);
    end
    bounded_wait = 1'b0;
    wait_cycles(delay);
  endtask

  task automatic close_case(string step, int start, bit hold_results = 1'b0);
    wait_within(step, CONFIG_CASE_LIMIT, 1'b0, hold_results);
    $display("INFO %s took %0d cycles", step, cycle - start);
    wait_done(step);
  endtask

  function automatic void config_options();
    op_gap_percent = 10;
    res_ready_percent = 90;
    vary_packets = 1'b0;
    pad_garbage = 1'b1;
    garbage_headers = 1'b0;
    bad_header_percent = 0;
  endfunction

  // The first configuration sets the tile's K. The second one comes inside the
  // tile's first chunk, so it binds to the second chunk and must wait for the
  // next tile start, even where the first chunk is the whole tile.
  task automatic chunk_case(logic [7:0] lanes, int first_kc, int second_kc, bit weights_first,
                            bit hold_results);
    string step;
    int start;
    step = $sformatf("cfgchunk, K = %0d then K = %0d between the %s packets on lanes %b%s",
                     CHUNK_K * first_kc, CHUNK_K * second_kc,
                     weights_first ? "weight and activation" : "activation and weight", lanes,
                     hold_results ? ", results held" : "");
    start = cycle;

    open_tile(lanes, first_kc);
    for (int chunk = 0; chunk < first_kc; chunk++)
      send_parts(lanes, first_kc, chunk, weights_first, (chunk == 0) ? second_kc : 0);
    later_tile(lanes, second_kc);
    close_case(step, start, hold_results);
  endtask

  // Each change between 64, 128 and 256 once, with the packet order
  // alternating, and each case changes the K of the case before.
  task automatic run_cfgchunk();
    config_options();
    chunk_case(8'hFF, 2, 1, 1'b0, 1'b0);
    chunk_case(8'hFF, 4, 2, 1'b1, 1'b1);
    chunk_case(8'h3C, 1, 4, 1'b0, 1'b0);
    chunk_case(8'h3C, 2, 4, 1'b1, 1'b0);
    chunk_case(8'hC3, 1, 2, 1'b0, 1'b0);
    chunk_case(8'hC3, 4, 1, 1'b1, 1'b0);
  endtask

  // Configurations back to back, where the last one must win. Release 1.0
  // takes every case but the last two, where one group binds inside a tile and
  // another follows before the next tile start.
  task automatic run_cfgpair();
    string step;
    int start;
    config_options();

    step = "cfgpair, K = 64 and 256 after reset";
    reset_design(RESET_CYCLES);
    start = cycle;
    send_configs(8'hFF, '{1, 4});
    later_tile(8'hFF, 4);
    close_case(step, start);

    step = "cfgpair, K = 256, 192, 64 and 128 after reset";
    reset_design(RESET_CYCLES);
    start = cycle;
    send_configs(8'hFF, '{4, 3, 1, 2});
    later_tile(8'hFF, 2);
    close_case(step, start);

    step = "cfgpair, K = 256, 64 and 192 after a K = 64 tile";
    start = cycle;
    open_tile(8'hFF, 1);
    send_chunks(8'hFF, 1, 0, 0);
    send_configs(8'hFF, '{4, 1, 3});
    later_tile(8'hFF, 3);
    close_case(step, start);

    step = "cfgpair, K = 128 and 256 after the first of three chunks, results held";
    start = cycle;
    open_tile(8'h0F, 3);
    send_chunks(8'h0F, 3, 0, 0);
    send_configs(8'h0F, '{2, 4});
    send_chunks(8'h0F, 3, 1, 2);
    later_tile(8'h0F, 4);
    close_case(step, start, 1'b1);

    step = "cfgpair, K = 64 and 192 before the last of four chunks";
    start = cycle;
    open_tile(8'hF0, 4);
    send_chunks(8'hF0, 4, 0, 2);
    send_configs(8'hF0, '{1, 3});
    send_chunks(8'hF0, 4, 3, 3);
    later_tile(8'hF0, 3);
    close_case(step, start);

    step = "cfgpair, pairs after the first and the third of four chunks";
    start = cycle;
    open_tile(8'h5A, 4);
    send_chunks(8'h5A, 4, 0, 0);
    send_configs(8'h5A, '{2, 1});
    send_chunks(8'h5A, 4, 1, 2);
    send_configs(8'h5A, '{4, 2});
    send_chunks(8'h5A, 4, 3, 3);
    later_tile(8'h5A, 2);
    close_case(step, start);

    step = "cfgpair, a pair inside a K = 128 tile and three after it";
    start = cycle;
    open_tile(8'hFF, 2);
    send_chunks(8'hFF, 2, 0, 0);
    send_configs(8'hFF, '{4, 1});
    send_chunks(8'hFF, 2, 1, 1);
    send_configs(8'hFF, '{3, 1, 4});
    later_tile(8'hFF, 4);
    close_case(step, start);
  endtask

  // Each round sends a K = 64 tile and then a K = 128 tile on lanes 0 and 3,
  // one near the top and one far from it. The K = 64 tile is followed by the
  // configuration of the K = 128 tile. The K = 128 tile is followed by a decoy
  // after its first chunk and by the configuration of the next K = 64 tile
  // after its last. Each configuration goes on the port delay cycles after the
  // chunk's last beat was taken, so over the sweep it is popped before, in and
  // after the cycle that closes the chunk. Every configuration but the decoy
  // takes effect at the next tile start. The decoy binds to the second chunk
  // and is replaced before that tile start.
  task automatic race_round(string step, logic [7:0] lanes, int delay, bit weights_first, int decoy_kc);
    fill_random(RACE_ZERO_PERCENT, RACE_ZERO_PERCENT);
    expect_results(lanes, 1);
    send_parts(lanes, 1, 0, weights_first);
    wait_taken(step, delay);
    send_config(lanes, 2);

    fill_random(RACE_ZERO_PERCENT, RACE_ZERO_PERCENT);
    expect_results(lanes, 2);
    send_parts(lanes, 2, 0, weights_first);
    wait_taken(step, delay);
    send_config(lanes, decoy_kc);
    send_parts(lanes, 2, 1, weights_first);
    wait_taken(step, delay);
    send_config(lanes, 1);
  endtask

  task automatic race_sweep(string step, int delay_step, bit hold_results);
    int start;
    start = cycle;
    if (hold_results) begin
      hold_from = cycle;
      held_cycles = 0;
    end

    send_config(8'h09, 1);
    for (int delay = 0; delay <= RACE_DELAY_MAX; delay += delay_step)
      race_round($sformatf("%s, delay %0d", step, delay), 8'h09, delay, (delay / delay_step) % 2 == 1,
                 (delay % 4 < 2) ? 3 : 4);
    later_tile(8'h09, 1);
    wait_within(step, CONFIG_CASE_LIMIT, 1'b0, 1'b0);

    if (hold_results) begin
      hold_from = 0;
      res_hold_low = 1'b0;
      $display("INFO %s: a result beat was held back in %0d cycles", step, held_cycles);
      if (held_cycles == 0)
        fail($sformatf("%s: res_ready was never low with a result beat offered", step));
    end
    $display("INFO %s took %0d cycles", step, cycle - start);
    wait_done(step);
  endtask

  task automatic run_cfgrace();
    config_options();
    op_gap_percent = 0;
    res_ready_percent = 100;
    race_sweep("cfgrace", 1, 1'b0);
    race_sweep("cfgrace, results held", 4, 1'b1);
  endtask

  // FINISH
  function automatic void finish_run(string reason = "testbench failed");
    $display("INFO test %s seed %0d cycles %0d operand beats %0d result beats %0d",
             test_name, seed, cycle, op_beats_taken, res_beats_taken);
    $display("INFO result digest %016h", result_digest);
    if (stimulus_file != 0) begin
      if (read_line())
        fail($sformatf("stimulus goes on after cycle %0d", cycle));
      $display("INFO stimulus lines %0d", stimulus_lines);
    end
    report_verdict(reason);
  endfunction

  // MAIN
  initial begin
    string remaining;
    string name;
    int comma;

    rst_n = 1'b0;
    op_valid = 1'b0;
    op_data = '0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    start_bench("sustained");
    op_current_bad = 1'b0;
    op_taken = 1'b0;
    op_flush = 1'b0;
    op_gap_percent = 0;
    op_beats_taken = 0;
    bad_header_percent = 0;
    bad_headers_taken = 0;
    error_seen = 1'b0;
    res_ready_percent = 100;
    res_hold_low = 1'b0;
    hold_from = 0;
    held_cycles = 0;
    res_taken = 1'b0;
    res_stalled = 1'b0;
    stalled_data = '0;
    stalled_lane = '0;
    stalled_last = 1'b0;
    res_beats_taken = 0;
    reset_request = POWER_UP_CYCLES;
    sampled_rst_n = 1'b0;
    reset_judged = 1'b0;
    low_edges = 0;
    release_edge = 0;
    release_seen = 1'b0;
    tile_serial = 0;
    idle_cycles = 0;
    bounded_wait = 1'b0;
    test_start = 0;
    test_running = test_name;
    pad_garbage = 1'b0;
    vary_packets = 1'b0;
    garbage_headers = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_in_tile[lane] = 0;
      tiles_received[lane] = 0;
    end
    clear_configuration();

    result_digest = 64'hCBF2_9CE4_8422_2325;
    stimulus_lines = 0;
    stimulus_file = 0;
    stimulus_print = $test$plusargs("stimulus_out");
    if (stimulus_print) begin
      $display("STIMULUS # stc_tb +test=%s +seed=%0d", test_name, seed);
      $display("STIMULUS # cycle rst_n op_valid op_data res_ready scan_en scan_in op_ready op_error res_valid res_lane res_last res_data");
    end
    if ($value$plusargs("stimulus_in=%s", stimulus_name)) begin
      stimulus_file = $fopen(stimulus_name, "r");
      if (stimulus_file == 0) begin
        fail($sformatf("cannot read stimulus %s", stimulus_name));
        finish_run();
      end
    end
    bench_ready = 1'b1;

    wait_cycles(POWER_UP_CYCLES + 1);

    // A list of tests separated by commas runs them in turn, because the
    // sign-off bench takes at most twelve runs.
    remaining = test_name;
    do begin
      comma = 0;
      while (comma < remaining.len() && remaining[comma] != ",")
        comma++;
      name = remaining.substr(0, comma - 1);
      remaining = remaining.substr(comma + 1, remaining.len() - 1);
      test_start = cycle;
      test_running = name;
      case (name)
        "sustained": run_sustained();
        "virus": run_virus();
        "reset": run_reset();
        "stall": run_stall();
        "short": run_short();
        "zeros": run_zeros();
        "config": run_config();
        "cfgtile": run_cfgtile();
        "cfgchunk": run_cfgchunk();
        "cfgpair": run_cfgpair();
        "cfgrace": run_cfgrace();
        "malformed": run_malformed();
        "extreme": run_extreme();
        "gate": run_gate();
        "midreset": run_midreset();
        "fill": run_fill();
        default: fail($sformatf("unknown test %s", name));
      endcase
    end while (remaining.len() > 0);

    finish_run();
  end

endmodule
