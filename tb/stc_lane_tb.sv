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
  localparam int CONFIG_CASE_LIMIT = 10000;   // cycles, over twice the longest case
  localparam int HOLD_PERIOD = 1000;          // cycles of a drain hold pattern
  localparam int HOLD_LOW = 400;              // cycles of each period with no drain credit returned
  localparam int RACE_DELAY_MAX = 40;         // cycles from a chunk's last beat to the configuration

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
  bit drain_hold;                          // credits are kept back while set
  int hold_from;                           // cycle that starts a hold pattern for a whole case, 0 for none
  int held_cycles;                         // cycles of that pattern with the lane out of credits
  bit tile_done;
  int idle_cycles;
  bit bounded_wait;                        // a wait with its own limit stands in for the watchdog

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
    if (hold_from > 0) begin
      drain_hold = (cycle - hold_from) % HOLD_PERIOD < HOLD_LOW;
      if (drain_hold && lane_credits == 0)
        held_cycles++;
    end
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
      words_taken = 0;
      credits_owed = 0;
      lane_credits = DRN_CREDITS;
      return;
    end

    if (credits_owed > 0 && !drain_hold) begin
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
    if (drn_last !== (words_taken % TILE_WORDS == TILE_WORDS - 1))
      fail($sformatf("drain word %0d: drn_last is %b", words_taken, drn_last));
    words_taken++;
    if (words_taken % TILE_WORDS == 0)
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
    if (drn_valid === 1'b1 || spn_valid || bounded_wait || expect_words.size() == 0)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > PROGRESS_LIMIT) begin
      fail($sformatf("no drain word for %0d cycles with a tile outstanding", PROGRESS_LIMIT));
      finish_run();
    end
  endfunction

  // TILES
  // A tile in the lane's spine format: a configuration beat unless keep_config
  // is set, then per chunk the activation rows and eight weight groups. With
  // inner_kc set, a second configuration follows the first chunk.
  function automatic void push_beat(logic [1:0] kind, logic last, logic [255:0] data);
    beat_queue.push_back({kind, last, data});
  endfunction

  function automatic void send_config(int kc);
    push_beat(KIND_CFG, 1'b1, 256'(kc - 1));
    take_configuration(0, kc);
  endfunction

  function automatic void send_activations(int chunk);
    for (int line = 0; line < 2 * ROWS; line++)
      push_beat(KIND_ACT, line == 2 * ROWS - 1, activation_beat(0, line, chunk));
  endfunction

  function automatic void send_weights(int chunk);
    logic [8:0][255:0] beats;
    for (int group = 0; group < 8; group++) begin
      beats = weight_group(chunk, group, 1'b0);
      push_beat(KIND_WMAP, 1'b0, beats[0]);
      for (int j = 0; j < 8; j++)
        push_beat(KIND_WVAL, group == 7 && j == 7, beats[j + 1]);
    end
  endfunction

  // With between_kc set, a configuration goes between the chunk's two packets.
  function automatic void send_chunk(int chunk, bit weights_first = 1'b0, int between_kc = 0);
    if (weights_first)
      send_weights(chunk);
    else
      send_activations(chunk);
    if (between_kc != 0)
      send_config(between_kc);
    if (weights_first)
      send_activations(chunk);
    else
      send_weights(chunk);
  endfunction

  // Holds the tile that a chunk starts to the K that the run expects.
  function automatic void open_chunk(int kc, int chunk);
    int tile_kc;
    tile_kc = start_chunk(0);
    if (chunk == 0 && tile_kc != kc)
      fail($sformatf("by the configuration rules the tile has K = %0d, the run expects K = %0d",
                     CHUNK_K * tile_kc, CHUNK_K * kc));
  endfunction

  function automatic void fill_tile(int kc);
    for (int row = 0; row < ROWS; row++)
      for (int k = 0; k < CHUNK_K * kc; k++)
        act_values[0][row][k] = sparse_value(ZERO_PERCENT);
    for (int column = 0; column < COLS; column++)
      for (int k = 0; k < CHUNK_K * kc; k++)
        wgt_values[column][k] = sparse_value(ZERO_PERCENT);
  endfunction

  function automatic void expect_tile(int kc);
    for (int word = 0; word < TILE_WORDS; word++)
      expect_words.push_back({dot_product(0, word / 16, 2 * (word % 16) + 1, kc),
                              dot_product(0, word / 16, 2 * (word % 16), kc)});
    tile_done = 1'b0;
  endfunction

  function automatic void send_tile(int kc, int inner_kc = 0, bit keep_config = 1'b0);
    fill_tile(kc);
    if (!keep_config)
      send_config(kc);
    for (int chunk = 0; chunk < kc; chunk++) begin
      open_chunk(kc, chunk);
      send_chunk(chunk);
      if (chunk == 0 && inner_kc != 0)
        send_config(inner_kc);
    end
    expect_tile(kc);
  endfunction

  // Waits for every beat to go out, or with sent_only clear for every drain
  // word too, and gives up after limit cycles. With hold_drain set, credits
  // are kept back for HOLD_LOW cycles of every HOLD_PERIOD while it waits.
  task automatic wait_within(string step, int limit, bit sent_only, bit hold_drain);
    int start;
    int held;
    start = cycle;
    held = 0;
    bounded_wait = 1'b1;
    while (beat_queue.size() > 0 || (!sent_only && expect_words.size() > 0)) begin
      if (cycle - start >= limit) begin
        if (sent_only || expect_words.size() == 0)
          give_up($sformatf("%s: %0d cycles without the lane taking every spine beat, %0d beats left",
                            step, limit, beat_queue.size()));
        else
          give_up($sformatf("%s: %0d cycles without drain word %0d of tile %0d, %0d words and %0d spine beats left",
                            step, limit, words_taken % TILE_WORDS, words_taken / TILE_WORDS,
                            expect_words.size(), beat_queue.size()));
      end
      if (hold_drain)
        drain_hold = (cycle - start) % HOLD_PERIOD < HOLD_LOW;
      @(posedge clk);
      if (drain_hold && lane_credits == 0)
        held++;
    end
    drain_hold = 1'b0;
    bounded_wait = 1'b0;
    if (hold_drain) begin
      $display("INFO %s: the lane had no drain credit in %0d cycles", step, held);
      if (held == 0)
        fail($sformatf("%s: the drain never ran out of credits while they were held", step));
    end
  endtask

  task automatic wait_running();
    do
      @(posedge clk);
    while (reset_request > 0 || !rst_n || lane_in_reset || !judged);
  endtask

  task automatic reset_lane();
    reset_request = RESET_CYCLES;
    clear_configuration();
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
      send_tile(1);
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

    send_tile(1);
    while (!tile_done)
      @(posedge clk);
    wait_cycles(20);
    if (drn_valid === 1'b1)
      fail("drain word after the tile ended");
  endtask

  // Each case sends a K = 128 tile with a configuration after its first chunk
  // and, unless closing_kc is 0, a second one after its last chunk. Two tiles
  // follow with no configuration of their own. The K = 128 tile keeps its K,
  // and the later tiles run at the last configuration that the lane took.
  task automatic config_case(string name, int inner_kc, int closing_kc, int pause_cycles, bit hold_drain);
    string step;
    int start;
    int later_kc;
    step = $sformatf("cfgtile, %s", name);
    start = cycle;
    later_kc = (closing_kc != 0) ? closing_kc : inner_kc;

    send_tile(2, inner_kc);
    if (closing_kc != 0)
      send_config(closing_kc);
    if (pause_cycles > 0) begin
      wait_within(step, CONFIG_CASE_LIMIT, 1'b1, 1'b0);
      wait_cycles(pause_cycles);
    end

    for (int i = 0; i < 2; i++)
      send_tile(later_kc, 0, 1'b1);
    wait_within(step, CONFIG_CASE_LIMIT, 1'b0, hold_drain);
    $display("INFO %s took %0d cycles", step, cycle - start);
    wait_cycles(20);
    if (drn_valid === 1'b1)
      fail($sformatf("%s: drain word after the last tile ended", step));
  endtask

  // The first case is a single configuration inside a tile. In the others a
  // second configuration follows before the next tile, once as the last beat
  // before that tile's first beat, once with the drain held back and once
  // with the spine idle before the next tile.
  task automatic run_cfgtile();
    wait_running();
    config_case("K = 64 inside", 1, 0, 0, 1'b0);
    config_case("K = 64 inside, K = 256 after", 1, 4, 0, 1'b0);
    config_case("K = 256 inside, K = 64 after, drain held", 4, 1, 0, 1'b1);
    config_case("K = 192 inside, K = 128 after, spine idle", 3, 2, 500, 1'b0);
  endtask

  // CONFIGURATION CASES
  // Every case starts its tile with a configuration of its own K, sends the
  // configurations under test between chunks or packets, and ends with a tile
  // that sends none and must run at the K that the configuration rules give.
  function automatic void open_tile(int kc);
    fill_tile(kc);
    expect_tile(kc);
    send_config(kc);
  endfunction

  function automatic void send_chunks(int kc, int first, int last);
    for (int chunk = first; chunk <= last; chunk++) begin
      open_chunk(kc, chunk);
      send_chunk(chunk);
    end
  endfunction

  function automatic void send_configs(int kcs [$]);
    foreach (kcs[i])
      send_config(kcs[i]);
  endfunction

  task automatic wait_sent(string step, int delay = 0);
    wait_within(step, CONFIG_CASE_LIMIT, 1'b1, 1'b0);
    wait_cycles(delay);
  endtask

  // Waits until the lane has returned the credit of every beat sent, so its
  // input buffer is empty.
  task automatic wait_taken(string step, int delay);
    int start;
    wait_sent(step);
    start = cycle;
    bounded_wait = 1'b1;
    while (spine_credits < SPN_BUF) begin
      if (cycle - start >= CONFIG_CASE_LIMIT)
        give_up($sformatf("%s: %0d cycles without the lane popping its last %0d beats",
                          step, CONFIG_CASE_LIMIT, SPN_BUF - spine_credits));
      @(posedge clk);
    end
    bounded_wait = 1'b0;
    wait_cycles(delay);
  endtask

  task automatic close_case(string step, int start, bit hold_drain = 1'b0);
    wait_within(step, CONFIG_CASE_LIMIT, 1'b0, hold_drain);
    $display("INFO %s took %0d cycles", step, cycle - start);
    wait_cycles(20);
    if (drn_valid === 1'b1)
      fail($sformatf("%s: drain word after the last tile ended", step));
  endtask

  // The first configuration sets the tile's K. The second one comes inside the
  // tile's first chunk, so it binds to the second chunk and must wait for the
  // next tile start, even where the first chunk is the whole tile.
  task automatic chunk_case(int first_kc, int second_kc, bit weights_first, bit hold_drain);
    string step;
    int start;
    step = $sformatf("cfgchunk, K = %0d then K = %0d between the %s packets%s",
                     CHUNK_K * first_kc, CHUNK_K * second_kc,
                     weights_first ? "weight and activation" : "activation and weight",
                     hold_drain ? ", drain held" : "");
    start = cycle;

    open_tile(first_kc);
    for (int chunk = 0; chunk < first_kc; chunk++) begin
      open_chunk(first_kc, chunk);
      send_chunk(chunk, weights_first, (chunk == 0) ? second_kc : 0);
    end
    send_tile(second_kc, 0, 1'b1);
    close_case(step, start, hold_drain);
  endtask

  // Each order of packets meets every change between 64, 128 and 256, and
  // every case changes the K of the case before.
  task automatic run_cfgchunk();
    wait_running();
    for (int weights_first = 0; weights_first < 2; weights_first++) begin
      chunk_case(2, 1, weights_first, 1'b0);
      chunk_case(4, 2, weights_first, 1'b0);
      chunk_case(1, 4, weights_first, weights_first == 1);
      chunk_case(2, 4, weights_first, 1'b0);
      chunk_case(1, 2, weights_first, 1'b0);
      chunk_case(4, 1, weights_first, 1'b0);
    end
  endtask

  // Configurations back to back, where the last one must win. Release 1.0
  // takes every case but the last two, where one group binds inside a tile and
  // another follows before the next tile start.
  task automatic run_cfgpair();
    string step;
    int start;
    wait_running();

    step = "cfgpair, K = 64 and 256 after reset";
    reset_lane();
    start = cycle;
    send_configs('{1, 4});
    send_tile(4, 0, 1'b1);
    close_case(step, start);

    step = "cfgpair, K = 256, 192, 64 and 128 after reset";
    reset_lane();
    start = cycle;
    send_configs('{4, 3, 1, 2});
    send_tile(2, 0, 1'b1);
    close_case(step, start);

    step = "cfgpair, K = 256, 64 and 192 after a K = 64 tile";
    start = cycle;
    send_tile(1);
    send_configs('{4, 1, 3});
    send_tile(3, 0, 1'b1);
    close_case(step, start);

    step = "cfgpair, K = 128 and 256 after the first of three chunks, drain held";
    start = cycle;
    open_tile(3);
    send_chunks(3, 0, 0);
    send_configs('{2, 4});
    send_chunks(3, 1, 2);
    send_tile(4, 0, 1'b1);
    close_case(step, start, 1'b1);

    step = "cfgpair, K = 64 and 192 before the last of four chunks";
    start = cycle;
    open_tile(4);
    send_chunks(4, 0, 2);
    send_configs('{1, 3});
    send_chunks(4, 3, 3);
    send_tile(3, 0, 1'b1);
    close_case(step, start);

    step = "cfgpair, pairs after the first and the third of four chunks";
    start = cycle;
    open_tile(4);
    send_chunks(4, 0, 0);
    send_configs('{2, 1});
    send_chunks(4, 1, 2);
    send_configs('{4, 2});
    send_chunks(4, 3, 3);
    send_tile(2, 0, 1'b1);
    close_case(step, start);

    step = "cfgpair, a pair inside a K = 128 tile and three after it";
    start = cycle;
    open_tile(2);
    send_chunks(2, 0, 0);
    send_configs('{4, 1});
    send_chunks(2, 1, 1);
    send_configs('{3, 1, 4});
    send_tile(4, 0, 1'b1);
    close_case(step, start);
  endtask

  // Each round sends a K = 64 tile and then a K = 128 tile. The K = 64 tile
  // is followed by the configuration of the K = 128 tile. The K = 128 tile is
  // followed by a decoy after its first chunk and by the configuration of the
  // next K = 64 tile after its last. Each configuration goes out delay cycles
  // after the chunk's last beat went out or, with from_credit set, after the
  // lane returned that beat's credit, so over a sweep it is popped before, in
  // and after the cycle that closes the chunk. Every configuration but the
  // decoy takes effect at the next tile start. The decoy binds to the second
  // chunk and is replaced before that tile start.
  task automatic race_gap(string step, int delay, bit from_credit);
    if (from_credit)
      wait_taken(step, delay);
    else
      wait_sent(step, delay);
  endtask

  task automatic race_round(string step, int delay, bit from_credit, bit weights_first, int decoy_kc);
    fill_tile(1);
    expect_tile(1);
    open_chunk(1, 0);
    send_chunk(0, weights_first);
    race_gap(step, delay, from_credit);
    send_config(2);

    fill_tile(2);
    expect_tile(2);
    open_chunk(2, 0);
    send_chunk(0, weights_first);
    race_gap(step, delay, from_credit);
    send_config(decoy_kc);
    open_chunk(2, 1);
    send_chunk(1, weights_first);
    race_gap(step, delay, from_credit);
    send_config(1);
  endtask

  task automatic race_sweep(string step, int last_delay, bit from_credit, bit hold_drain);
    int start;
    start = cycle;
    if (hold_drain) begin
      hold_from = cycle;
      held_cycles = 0;
    end

    send_config(1);
    for (int delay = 0; delay <= last_delay; delay++)
      race_round($sformatf("%s, delay %0d", step, delay), delay, from_credit, delay % 2 == 1,
                 (delay % 4 < 2) ? 3 : 4);
    send_tile(1, 0, 1'b1);
    close_case(step, start);

    if (hold_drain) begin
      hold_from = 0;
      drain_hold = 1'b0;
      $display("INFO %s: the lane had no drain credit in %0d cycles", step, held_cycles);
      if (held_cycles == 0)
        fail($sformatf("%s: the drain never ran out of credits while they were held", step));
    end
  endtask

  task automatic run_cfgrace();
    wait_running();
    race_sweep("cfgrace from the last beat", RACE_DELAY_MAX, 1'b0, 1'b0);
    race_sweep("cfgrace from its credit, drain held", RACE_DELAY_MAX / 2, 1'b1, 1'b1);
  endtask

  // FINISH
  function automatic void finish_run(string reason = "testbench failed");
    $display("INFO test %s seed %0d cycles %0d", test_name, seed, cycle);
    report_verdict(reason);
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
    drain_hold = 1'b0;
    hold_from = 0;
    held_cycles = 0;
    tile_done = 1'b0;
    idle_cycles = 0;
    bounded_wait = 1'b0;
    clear_configuration();

    bench_ready = 1'b1;

    wait_cycles(POWER_UP_CYCLES + 1);

    case (test_name)
      "lastword": run_lastword();
      "cfgtile": run_cfgtile();
      "cfgchunk": run_cfgchunk();
      "cfgpair": run_cfgpair();
      "cfgrace": run_cfgrace();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
