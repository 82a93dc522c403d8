module stc_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import stc_pkg::*;

  localparam int TILE_WORDS = ROWS * COLS / 2;
  localparam int RESET_CYCLES = READY_DELAY;
  localparam int START_DELAY = READY_DELAY;   // cycles after release before the first beat
  localparam int TRIGGER_WORD = TILE_WORDS - 16;
  localparam int PHASES = 32;                 // reset offsets swept past the trigger word
  localparam int ZERO_PERCENT = 70;
  localparam int CYCLE_LIMIT = 100000;
  localparam int PROGRESS_LIMIT = 5000;

  // DESIGN PORTS
  logic                   clk;
  logic                   rst_n;
  logic                   spn_valid;
  logic [1:0]             spn_kind;
  logic                   spn_last;
  logic [255:0]           spn_data;
  logic                   spn_credit;
  logic                   drn_valid;
  logic                   drn_last;
  logic [63:0]            drn_data;
  logic                   drn_credit;
  logic                   scan_en;
  logic [LANE_CHAINS-1:0] scan_in;
  logic [LANE_CHAINS-1:0] scan_out;

  stc_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .spn_valid(spn_valid),
    .spn_kind(spn_kind),
    .spn_last(spn_last),
    .spn_data(spn_data),
    .spn_credit(spn_credit),
    .drn_valid(drn_valid),
    .drn_last(drn_last),
    .drn_data(drn_data),
    .drn_credit(drn_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "stc_tb_common.svh"

  // BENCH STATE
  // reset
  int reset_request;
  logic [2:0] sampled_rst_n;               // rst_n at the last three edges, newest in bit 0
  bit lane_in_reset;
  bit judged;
  int run_cycles;                          // cycles since the lane's reset released

  // spine driver
  logic [258:0] beat_queue [$];            // kind, last and data
  int spine_credits;

  // drain monitor
  logic [63:0] expect_words [$];
  int words_taken;
  int credits_owed;
  int lane_credits;
  bit tile_done;
  int idle_cycles;

  // BENCH CYCLE
  function automatic void bench_cycle();
    cycle++;
    sampled_rst_n = {sampled_rst_n[1:0], rst_n};

    if (reset_request > 0) begin
      rst_n = 1'b0;
      reset_request--;
    end else begin
      rst_n = 1'b1;
    end

    check_reset_outputs();
    monitor_drain();
    drive_spine();
    watch_progress();
  endfunction

  // RESET CHECKS
  // The lane registers rst_n at its pin and once more before use, so its
  // outputs are judged low from the second edge that samples rst_n low until
  // that reset has left the second register.
  function automatic void check_reset_outputs();
    lane_in_reset = !sampled_rst_n[2];
    if (lane_in_reset)
      judged = 1'b1;
    if (!judged)
      return;

    if (lane_in_reset) begin
      run_cycles = 0;
      if (drn_valid !== 1'b0)
        fail("drn_valid not low while the lane is in reset");
      if (drn_last !== 1'b0)
        fail("drn_last not low while the lane is in reset");
      if (spn_credit !== 1'b0)
        fail("spn_credit not low while the lane is in reset");
    end else begin
      run_cycles++;
      if ($isunknown({drn_valid, drn_last, spn_credit}))
        fail("unknown value on drn_valid, drn_last or spn_credit");
    end
  endfunction

  // DRAIN MONITOR
  // Words and credits in flight when rst_n falls belong to the abandoned tile.
  function automatic void monitor_drain();
    drn_credit = 1'b0;
    if (!judged || lane_in_reset || !rst_n || !sampled_rst_n[0] || !sampled_rst_n[1]) begin
      expect_words.delete();
      credits_owed = 0;
      lane_credits = DRN_CREDITS;
      return;
    end

    if (credits_owed > 0) begin
      drn_credit = 1'b1;
      credits_owed--;
      lane_credits++;
    end

    if (drn_valid !== 1'b1)
      return;
    if (lane_credits == 0)
      fail("drain word sent without a credit");
    lane_credits--;
    credits_owed++;
    if (expect_words.size() == 0) begin
      fail("drain word with no tile outstanding");
      return;
    end
    if (drn_data !== expect_words[0])
      fail($sformatf("drain word %0d: got %h, expected %h", words_taken, drn_data, expect_words[0]));
    void'(expect_words.pop_front());
    if (drn_last !== (words_taken == TILE_WORDS - 1))
      fail($sformatf("drain word %0d: drn_last is %b", words_taken, drn_last));
    words_taken++;
    if (words_taken == TILE_WORDS)
      tile_done = 1'b1;
  endfunction

  // SPINE DRIVER
  // Beats go out against the lane's four credits, and none while the lane is
  // in reset or in the cycles after it that the top also keeps quiet.
  function automatic void drive_spine();
    logic [258:0] beat;

    spn_valid = 1'b0;
    if (!judged || lane_in_reset || !rst_n || !sampled_rst_n[0] || !sampled_rst_n[1]) begin
      beat_queue.delete();
      spine_credits = SPN_BUF;
      return;
    end

    if (spn_credit === 1'b1)
      spine_credits++;
    if (spine_credits > SPN_BUF)
      fail("spine credit returned for no beat");

    if (run_cycles > START_DELAY && spine_credits > 0 && beat_queue.size() > 0) begin
      beat = beat_queue.pop_front();
      spn_valid = 1'b1;
      {spn_kind, spn_last, spn_data} = beat;
      spine_credits--;
    end
  endfunction

  // WATCHDOG
  function automatic void watch_progress();
    check_cycle_limit(CYCLE_LIMIT);
    if (drn_valid === 1'b1 || spn_valid || expect_words.size() == 0)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > PROGRESS_LIMIT) begin
      fail($sformatf("no drain word for %0d cycles with a tile outstanding", PROGRESS_LIMIT));
      finish_run();
    end
  endfunction

  // TILE
  // One chunk at K = 64: a configuration beat, the activation rows and eight
  // weight groups, in the lane's spine format.
  function automatic void push_beat(logic [1:0] kind, logic last, logic [255:0] data);
    beat_queue.push_back({kind, last, data});
  endfunction

  function automatic void send_tile();
    logic [8:0][255:0] beats;

    for (int row = 0; row < ROWS; row++)
      for (int k = 0; k < CHUNK_K; k++)
        act_values[0][row][k] = sparse_value(ZERO_PERCENT);
    for (int column = 0; column < COLS; column++)
      for (int k = 0; k < CHUNK_K; k++)
        wgt_values[column][k] = sparse_value(ZERO_PERCENT);

    push_beat(KIND_CFG, 1'b1, 256'd0);

    for (int line = 0; line < 2 * ROWS; line++)
      push_beat(KIND_ACT, line == 2 * ROWS - 1, activation_beat(0, line, 0));

    for (int group = 0; group < 8; group++) begin
      beats = weight_group(0, group, 1'b0);
      push_beat(KIND_WMAP, 1'b0, beats[0]);
      for (int j = 0; j < 8; j++)
        push_beat(KIND_WVAL, group == 7 && j == 7, beats[j + 1]);
    end

    for (int word = 0; word < TILE_WORDS; word++)
      expect_words.push_back({dot_product(0, word / 16, 2 * (word % 16) + 1, 1),
                              dot_product(0, word / 16, 2 * (word % 16), 1)});
    words_taken = 0;
    tile_done = 1'b0;
  endfunction

  task automatic wait_running();
    do
      @(posedge clk);
    while (reset_request > 0 || !rst_n || lane_in_reset || !judged);
  endtask

  task automatic reset_lane();
    reset_request = RESET_CYCLES;
    wait_running();
  endtask

  // RUNS
  // Resets land at every offset from sixteen words before the end of a drain
  // until after its last word, so one of them meets the last word as the
  // lane's reset takes effect. Each round starts a new tile after the reset,
  // and the last one drains whole.
  task automatic run_lastword();
    int cut;
    int whole;

    cut = 0;
    whole = 0;
    wait_running();
    for (int phase = 0; phase < PHASES; phase++) begin
      send_tile();
      while (words_taken < TRIGGER_WORD)
        @(posedge clk);
      wait_cycles(phase);
      reset_lane();
      if (tile_done)
        whole++;
      else
        cut++;
    end
    $display("INFO %0d tiles cut by the reset, %0d drained before it", cut, whole);
    if (cut == 0 || whole == 0)
      fail("the resets did not straddle the last drain word");

    send_tile();
    while (!tile_done)
      @(posedge clk);
    wait_cycles(20);
    if (drn_valid === 1'b1)
      fail("drain word after the tile ended");
  endtask

  // FINISH
  function automatic void finish_run();
    $display("INFO test %s seed %0d cycles %0d", test_name, seed, cycle);
    report_verdict();
  endfunction

  // MAIN
  initial begin
    rst_n = 1'b0;
    spn_valid = 1'b0;
    spn_kind = KIND_ACT;
    spn_last = 1'b0;
    spn_data = '0;
    drn_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    start_bench("lastword");
    reset_request = POWER_UP_CYCLES;
    sampled_rst_n = '1;
    lane_in_reset = 1'b1;
    judged = 1'b0;
    run_cycles = 0;
    spine_credits = SPN_BUF;
    words_taken = 0;
    credits_owed = 0;
    lane_credits = DRN_CREDITS;
    tile_done = 1'b0;
    idle_cycles = 0;

    bench_ready = 1'b1;

    wait_cycles(POWER_UP_CYCLES + 1);

    case (test_name)
      "lastword": run_lastword();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
