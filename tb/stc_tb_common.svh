  // SIZES
  localparam int K_MAX = CHUNK_K * KC_MAX;
  localparam int POWER_UP_CYCLES = 20;
  localparam int MESSAGE_LIMIT = 20;

  // CLOCK
  real period_ns;
  real high_ns;

  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // TEST STATE
  bit bench_ready = 1'b0;                  // set once the bench state is initialized
  string test_name;
  int seed;
  int errors;
  int cycle;
  longint unsigned rng_state;

  // TILE DATA
  byte act_values [LANES][ROWS][K_MAX];
  byte wgt_values [COLS][K_MAX];

  // BENCH CYCLE
  // Every pin is driven and sampled at the falling edge, half a cycle away from
  // the edge that registers it, so RTL and netlist runs see the same order.
  // A four-state run takes clk from x to 0 at time 0, which is not a falling
  // edge of the clock and must not count as a bench cycle.
  always @(negedge clk)
    if (bench_ready && $realtime > 0)
      bench_cycle();

  // RANDOM NUMBERS
  // A local xorshift generator keeps the stimulus identical in every simulator
  // for a given +seed.
  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = random_word();
    return beat;
  endfunction

  function automatic byte nonzero_value();
    int value;
    value = random_below(255) - 128;
    if (value >= 0)
      value++;
    return byte'(value);
  endfunction

  function automatic byte sparse_value(int zero_percent);
    if (chance(zero_percent))
      return 8'sd0;
    return nonzero_value();
  endfunction

  // FAILURES
  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
  endfunction

  // Ends the run at once, with the reason in the $error message.
  function automatic void give_up(string message);
    fail(message);
    finish_run(message);
  endfunction

  function automatic void check_cycle_limit(int limit);
    if (cycle > limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", limit));
      finish_run();
    end
  endfunction

  // START AND VERDICT
  function automatic void start_bench(string default_test);
    errors = 0;
    cycle = 0;
    test_name = default_test;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0)
      rng_state = 64'd1;
  endfunction

  function automatic void report_verdict(string reason);
    if (errors > MESSAGE_LIMIT)
      $display("INFO %0d failures not printed", errors - MESSAGE_LIMIT);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%s", reason);
    end
    $finish;
  endfunction

  // PAYLOAD BEATS
  // Line 2m + h of a chunk is row m, half h, in the order the lane takes it.
  function automatic logic [255:0] activation_beat(int lane, int line, int chunk);
    logic [255:0] beat;
    for (int j = 0; j < 32; j++)
      beat[8*j +: 8] = act_values[lane][line / 2][CHUNK_K * chunk + 32 * (line % 2) + j];
    return beat;
  endfunction

  // Beat 0 of the group is the bitmap beat and beats 1 to 8 the value beats.
  // With pad set, slot bytes above the packed values are random, which the
  // lane must ignore.
  function automatic logic [8:0][255:0] weight_group(int chunk, int group, bit pad);
    logic [8:0][255:0] beats;
    int beat;
    int slot;
    int element;
    int column;
    int block;
    int packed_bytes;
    byte value;

    beats[0] = '0;
    for (int j = 0; j < 8; j++)
      beats[j + 1] = pad ? random_beat() : '0;

    packed_bytes = 0;
    for (int position = 0; position < 256; position++) begin
      beat = position / 32;
      slot = (position / 8) % 4;
      element = position % 8;
      column = (8 * group + beat) / 2;
      block = 4 * ((8 * group + beat) % 2) + slot;
      if (element == 0)
        packed_bytes = 0;
      value = wgt_values[column][CHUNK_K * chunk + 8 * block + element];
      if (value != 0) begin
        beats[0][8 * (4 * beat + slot) + element] = 1'b1;
        beats[beat + 1][64 * slot + 8 * packed_bytes +: 8] = value;
        packed_bytes++;
      end
    end
    return beats;
  endfunction

  // REFERENCE
  function automatic int dot_product(int lane, int row, int column, int kc);
    int sum;
    sum = 0;
    for (int k = 0; k < CHUNK_K * kc; k++)
      sum += int'(act_values[lane][row][k]) * int'(wgt_values[column][k]);
    return sum;
  endfunction

  function automatic longint matched_pairs(int lane, int row, int column, int kc);
    longint pairs;
    pairs = 0;
    for (int k = 0; k < CHUNK_K * kc; k++)
      if (act_values[lane][row][k] != 0 && wgt_values[column][k] != 0)
        pairs++;
    return pairs;
  endfunction

  // CONFIGURATION MODEL
  // A configuration waits in pending_kc for the first tile start on or after
  // the next chunk, and a later one replaces it there. A tile is kc chunks with
  // the kc that is active at its first chunk.
  int active_kc [LANES];
  int pending_kc [LANES];                  // 0 for none
  int chunks_left [LANES];                 // chunks still to come in the lane's current tile

  function automatic void clear_configuration();
    for (int lane = 0; lane < LANES; lane++) begin
      active_kc[lane] = KC_MAX;
      pending_kc[lane] = 0;
      chunks_left[lane] = 0;
    end
  endfunction

  function automatic void take_configuration(int lane, int kc);
    pending_kc[lane] = kc;
  endfunction

  function automatic int next_tile_kc(int lane);
    return (pending_kc[lane] != 0) ? pending_kc[lane] : active_kc[lane];
  endfunction

  // Called as a lane's chunk is queued. Returns the kc of the tile that the
  // chunk starts, or 0 for a chunk inside a tile.
  function automatic int start_chunk(int lane);
    int tile_kc;
    tile_kc = 0;
    if (chunks_left[lane] == 0) begin
      if (pending_kc[lane] != 0)
        active_kc[lane] = pending_kc[lane];
      pending_kc[lane] = 0;
      chunks_left[lane] = active_kc[lane];
      tile_kc = active_kc[lane];
    end
    chunks_left[lane]--;
    return tile_kc;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask
