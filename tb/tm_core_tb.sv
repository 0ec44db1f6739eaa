// ============================================================================
// tm_core_tb.sv - self-checking testbench of the track matcher core
// ============================================================================

module tm_core_tb;

  import tm_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Design and agents
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;

  logic         seed_valid;
  logic         seed_ready;
  logic         seed_last;
  logic         seed_empty;
  logic [3:0]   seed_event;
  logic [95:0]  seed_data;

  logic         hit_valid;
  logic         hit_ready;
  logic         hit_last;
  logic [3:0]   hit_event;
  logic [127:0] hit_data;

  logic         result_valid;
  logic         result_ready;
  logic [63:0]  result_data;

  logic         ring_in_valid;
  logic         ring_in_ready;
  logic         ring_in_first;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic         ring_out_first;
  logic [7:0]   ring_out_data;

  logic         scan_en;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;

  tm_core dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .seed_valid     (seed_valid),
    .seed_ready     (seed_ready),
    .seed_last      (seed_last),
    .seed_empty     (seed_empty),
    .seed_event     (seed_event),
    .seed_data      (seed_data),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_last       (hit_last),
    .hit_event      (hit_event),
    .hit_data       (hit_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tm_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  tm_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Run control and failures
  // ==========================================================================

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_ERRORS      = 20;

  string test_name;
  int    seed;
  bit    verbose;
  int    errors;
  real   run_limit_ns;

  function automatic int total_errors();
    return errors + u_tap.errors + u_ring.errors;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", total_errors(), test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic fatal(input string text);
    fail(text);
    finish_run();
  endtask


  // ==========================================================================
  // Clocks
  // ==========================================================================

  // core_clk takes its period from +period_ns. The three clocks start at
  // unrelated phases. The bench reads the handshakes in the time step of the
  // rising edge, before it raises the clock, and changes its inputs at the
  // falling edge, so that each cycle costs the simulator two time steps only.
  real    core_period;
  real    core_phase;
  real    ring_phase;
  real    tck_phase;
  longint core_cycle;
  event   core_sample;

  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    tck      = 1'b0;
    core_cycle = 0;
    tck_stretch_ns = 0.0;
  end

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  task automatic run_core_clock();
    real edge_time;
    longint k;
    k = 0;
    forever begin
      edge_time = core_phase + real'(k) * core_period;
      wait_until(edge_time);
      sample_core();
      ->core_sample;
      core_clk = 1'b1;
      core_cycle++;
      wait_until(edge_time + core_period / 2.0);
      core_clk = 1'b0;
      drive_core();
      k++;
    end
  endtask

  task automatic run_ring_clock();
    wait_until(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  endtask

  // tck_stretch_ns lengthens the next low phase once, which IEEE 1149.1 allows
  real tck_stretch_ns;

  task automatic run_tck();
    real low;
    wait_until(tck_phase);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      low = TCK_PERIOD_NS / 2.0 + tck_stretch_ns;
      tck_stretch_ns = 0.0;
      #(low);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(core_sample);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  string        case_root;
  string        case_name;
  logic [31:0]  case_counts   [0:7];
  logic [31:0]  case_frames   [0:MAX_FRAMES-1];
  logic [103:0] case_seeds    [0:MAX_SEEDS-1];
  logic [135:0] case_hits     [0:MAX_HITS-1];
  logic [63:0]  case_expected [0:MAX_SEEDS-1];
  logic [15:0]  case_tracks   [0:MAX_SEEDS-1];

  int n_frames;
  int n_seeds;
  int n_hits;
  int n_results;
  int case_flags;

  // Result index of each seed beat (-1 for an empty-event beat), and the
  // seed beat of each result
  int result_of_seed [0:MAX_SEEDS-1];
  int seed_of_result [0:MAX_SEEDS-1];
  int result_by_tag  [logic [15:0]];

  // Seed events in stream order, counted from 0, for the hits-first rule
  int seed_ordinal [0:MAX_SEEDS-1];

  function automatic bit beat_empty(input int i);  return case_seeds[i][101];     endfunction
  function automatic bit beat_last(input int i);   return case_seeds[i][100];     endfunction
  function automatic logic [3:0] beat_event(input int i); return case_seeds[i][99:96]; endfunction
  function automatic logic [15:0] beat_tag(input int i);  return case_seeds[i][95:80]; endfunction

  task automatic load_case(input string name);
    string folder;
    int r;
    int ordinal;
    case_name = name;
    folder = {case_root, "/", name};
    for (int i = 0; i < 8; i++) begin
      case_counts[i] = '0;
    end
    $readmemh({folder, "/counts.hex"}, case_counts);
    n_frames   = int'(case_counts[0]);
    n_seeds    = int'(case_counts[1]);
    n_hits     = int'(case_counts[2]);
    n_results  = int'(case_counts[3]);
    case_flags = int'(case_counts[4]);
    if (n_seeds == 0 || n_hits == 0 || n_seeds > MAX_SEEDS || n_hits > MAX_HITS ||
        n_frames > MAX_FRAMES || n_results > n_seeds) begin
      fatal($sformatf("case %s: counts %0d frames, %0d seeds, %0d hits, %0d results cannot be used",
                      folder, n_frames, n_seeds, n_hits, n_results));
    end
    $readmemh({folder, "/config.hex"},   case_frames);
    $readmemh({folder, "/seeds.hex"},    case_seeds);
    $readmemh({folder, "/hits.hex"},     case_hits);
    $readmemh({folder, "/expected.hex"}, case_expected);
    $readmemh({folder, "/tracks.hex"},   case_tracks);

    // Every seed beat but an empty one has a result, in seed order
    result_by_tag.delete();
    r = 0;
    ordinal = 0;
    for (int i = 0; i < n_seeds; i++) begin
      if (i > 0 && beat_event(i) != beat_event(i - 1) && !beat_last(i - 1) && !beat_empty(i - 1)) begin
        ordinal++;
      end
      seed_ordinal[i] = ordinal;
      if (beat_last(i) || beat_empty(i)) begin
        ordinal++;
      end
      if (beat_empty(i)) begin
        result_of_seed[i] = -1;
      end else begin
        if (r >= n_results || case_expected[r][15:0] !== beat_tag(i)) begin
          fatal($sformatf("case %s: seed %0d (tag %04h) has no result in expected.hex", name, i, beat_tag(i)));
        end
        if (result_by_tag.exists(beat_tag(i))) begin
          fatal($sformatf("case %s: tag %04h used twice", name, beat_tag(i)));
        end
        result_of_seed[i] = r;
        seed_of_result[r] = i;
        result_by_tag[beat_tag(i)] = r;
        r++;
      end
    end
    if (r != n_results) begin
      fatal($sformatf("case %s: %0d results for %0d seeds", name, n_results, r));
    end
    $display("case %s: %0d frames, %0d seed beats, %0d hit beats, %0d results, flags %0h",
             name, n_frames, n_seeds, n_hits, n_results, case_flags);
  endtask

  // A tag mask that maps no tag of the case onto another, so that a result
  // left over from an earlier pass of the same case is told apart
  function automatic logic [15:0] pick_tag_flip();
    logic [15:0] flip;
    bit clash;
    for (int b = 15; b >= 0; b--) begin
      flip = 16'(1) << b;
      clash = 1'b0;
      foreach (result_by_tag[tag]) begin
        if (result_by_tag.exists(tag ^ flip)) begin
          clash = 1'b1;
        end
      end
      if (!clash) begin
        return flip;
      end
    end
    return 16'h0000;
  endfunction

  // ==========================================================================
  // Seed and hit streams, result scoreboard
  // ==========================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  // Stream drivers: each offers beats begin..end-1 of the case in order
  bit          seed_run;
  int          seed_first;
  int          seed_next;
  int          seed_end;
  bit          seed_held;
  int          seed_gap_pct;
  bit          seed_pause;
  bit          seed_pause_armed;
  bit          hit_run;
  int          hit_next;
  int          hit_end;
  bit          hit_held;
  int          hit_gap_pct;
  int          hit_closes;
  logic [15:0] tag_flip;

  // Newest event number accepted on each stream, and beat counts
  logic [3:0]  seed_event_taken;
  logic [3:0]  hit_event_taken;
  bit          hit_open;
  int          seeds_taken;
  int          hits_taken;

  // Scoreboard of the current pass
  bit          seed_taken  [0:MAX_SEEDS-1];
  bit          result_got  [0:MAX_SEEDS-1];
  int          results_due;
  int          results_got;
  int          results_total;
  int          outstanding;
  int          idle_cycles;
  longint      first_take_cycle;
  longint      first_result_cycle;
  longint      last_result_cycle;

  // Result port
  int          ready_mode;
  int          ready_stall_pct;
  bit          result_held;
  logic [63:0] result_held_data;
  bit          core_reset_seen;

  initial begin
    seed_run      = 1'b0;
    hit_run       = 1'b0;
    seed_held     = 1'b0;
    hit_held      = 1'b0;
    seed_gap_pct  = 0;
    seed_pause    = 1'b0;
    seed_pause_armed = 1'b0;
    hit_gap_pct   = 0;
    ready_mode    = READY_ALWAYS;
    ready_stall_pct = 0;
    result_held   = 1'b0;
    core_reset_seen = 1'b0;
    results_due   = 0;
    results_got   = 0;
    results_total = 0;
    outstanding   = 0;
    idle_cycles   = 0;
    seeds_taken   = 0;
    hits_taken    = 0;
    hit_open      = 1'b0;
    seed_event_taken = '0;
    hit_event_taken  = '0;
    tag_flip      = '0;
  end

  // A new pass over the case's seeds and hits. Beats already offered are
  // withdrawn, which is only done while the core is in reset or idle.
  task automatic start_range(input logic [15:0] flip, input int seed_begin, input int seed_stop,
                             input int hit_begin, input int hit_stop);
    tag_flip        = flip;
    seed_first      = seed_begin;
    seed_next       = seed_begin;
    seed_end        = seed_stop;
    hit_next        = hit_begin;
    hit_end         = hit_stop;
    hit_closes      = 0;
    seed_held       = 1'b0;
    hit_held        = 1'b0;
    results_due     = 0;
    results_got     = 0;
    outstanding     = 0;
    idle_cycles     = 0;
    first_take_cycle   = -1;
    first_result_cycle = -1;
    last_result_cycle  = -1;
    for (int i = 0; i < seed_stop; i++) begin
      seed_taken[i]   = 1'b0;
      result_got[i]   = 1'b0;
      if (i >= seed_begin && result_of_seed[i] >= 0) begin
        results_due++;
      end
    end
    seed_run = 1'b1;
    hit_run  = 1'b1;
  endtask

  task automatic start_pass(input logic [15:0] flip);
    start_range(flip, 0, n_seeds, 0, n_hits);
  endtask

  // Lets the running pass go on to later beats, with its scoreboard kept
  task automatic extend_range(input int seed_stop, input int hit_stop);
    for (int i = seed_end; i < seed_stop; i++) begin
      seed_taken[i] = 1'b0;
      result_got[i] = 1'b0;
      if (result_of_seed[i] >= 0) begin
        results_due++;
      end
    end
    seed_end = seed_stop;
    hit_end  = hit_stop;
  endtask

  // Results still owed when a core reset strikes are lost by definition
  function automatic void abandon_pass();
    seed_run    = 1'b0;
    hit_run     = 1'b0;
    seed_held   = 1'b0;
    hit_held    = 1'b0;
    results_due = results_got;
    outstanding = 0;
    hit_open    = 1'b0;
  endfunction

  // ---------------------------------------------------------------- checks on a result
  function automatic void take_result(input logic [63:0] result);
    logic [15:0] tag;
    logic [63:0] want;
    int r;
    int s;
    string diff;
    tag = result[15:0] ^ tag_flip;
    if (!result_by_tag.exists(tag)) begin
      fail($sformatf("result for no seed of this pass: %s", result_text(result)));
      return;
    end
    r = result_by_tag[tag];
    s = seed_of_result[r];
    if (!seed_taken[s]) begin
      fail($sformatf("result before its seed %0d was accepted: %s", s, result_text(result)));
      return;
    end
    if (result_got[s]) begin
      fail($sformatf("second result for seed %0d: %s", s, result_text(result)));
      return;
    end
    result_got[s]   = 1'b1;
    if (verbose) begin
      $display("cycle %0d: result of seed %0d: %s", core_cycle, s, result_text(result));
    end
    results_got++;
    results_total++;
    outstanding--;
    if (first_result_cycle < 0) begin
      first_result_cycle = core_cycle;
    end
    last_result_cycle = core_cycle;
    want = case_expected[r];
    want[15:0] = want[15:0] ^ tag_flip;
    diff = result_diff(result, want);
    if (diff != "") begin
      fail($sformatf("seed %0d result differs in%s\n    got      %s\n    expected %s", s, diff,
                     result_text(result), result_text(want)));
    end
  endfunction

  // ---------------------------------------------------------------- sampling, ahead of each edge
  function automatic void sample_core();
    bit progress;
    progress = 1'b0;
    if (total_errors() >= MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d errors", total_errors());
      $finish;
    end
    check_reset_transfer();
    check_bist_window();
    if (random_inputs) begin
      result_held = 1'b0;
      return;
    end

    if (seed_valid && seed_ready && seed_held) begin
      seed_held = 1'b0;
      progress  = 1'b1;
      seeds_taken++;
      seed_event_taken = seed_event;
      if (first_take_cycle < 0) begin
        first_take_cycle = core_cycle;
      end
      if (verbose) begin
        $display("cycle %0d: seed beat %0d taken, event %0d last %0b empty %0b", core_cycle, seed_next,
                 seed_event, seed_last, seed_empty);
      end
      seed_taken[seed_next] = 1'b1;
      if (result_of_seed[seed_next] >= 0) begin
        outstanding++;
      end
      seed_next++;

      // An armed pause stops the stream inside an event
      if (seed_pause_armed && seed_next < seed_end && !seed_last && !seed_empty &&
          beat_event(seed_next) == seed_event) begin
        seed_pause       = 1'b1;
        seed_pause_armed = 1'b0;
      end
    end

    if (hit_valid && hit_ready && hit_held) begin
      hit_held = 1'b0;
      progress = 1'b1;
      hits_taken++;
      if (hit_open && hit_event != hit_event_taken) begin
        hit_closes++;
      end
      if (verbose) begin
        $display("cycle %0d: hit beat %0d taken, event %0d last %0b", core_cycle, hit_next, hit_event,
                 hit_last);
      end
      hit_event_taken = hit_event;
      hit_open = !hit_last;
      if (hit_last) begin
        hit_closes++;
      end
      if (first_take_cycle < 0) begin
        first_take_cycle = core_cycle;
      end
      hit_next++;
    end

    if (result_valid && result_ready) begin
      progress = 1'b1;
      take_result(result_data);
    end

    // An offered result stays, unchanged, until it is taken
    if (result_held && core_rst_n && !core_reset_seen) begin
      if (!result_valid) begin
        fail("result_valid dropped before the result was taken");
      end else if (result_data != result_held_data) begin
        fail($sformatf("result changed before it was taken: %s became %s",
                       result_text(result_held_data), result_text(result_data)));
      end
    end
    result_held      = result_valid && !result_ready;
    result_held_data = result_data;
    core_reset_seen  = 1'b0;

    // Watchdog: results owed or beats waiting, and nothing moves
    if (progress) begin
      idle_cycles = 0;
    end else if (outstanding > 0 || (seed_run && seed_next < seed_end) ||
                 (hit_run && hit_next < hit_end)) begin
      idle_cycles++;
      if (idle_cycles == WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: nothing moved for %0d cycles, %0d results owed, seed beat %0d of %0d, hit beat %0d of %0d",
                       WATCHDOG_CYCLES, outstanding, seed_next, seed_end, hit_next, hit_end));
        $display("BENCH FAIL run %s stopped by the watchdog", test_name);
        $finish;
      end
    end else begin
      idle_cycles = 0;
    end
  endfunction

  // ---------------------------------------------------------------- driving, after each edge
  function automatic bit seed_may_go();
    if (!seed_run || seed_pause || seed_next >= seed_end) begin
      return 1'b0;
    end
    if (case_flags[FLAG_HITS_FIRST] && hit_closes <= seed_ordinal[seed_next]) begin
      return 1'b0;
    end
    return $urandom_range(99) >= ((forced_gap_pct >= 0) ? forced_gap_pct : seed_gap_pct);
  endfunction

  // +stall=PCT and +gaps=PCT override a run's own back-pressure and gaps
  int forced_stall_pct;
  int forced_gap_pct;

  function automatic bit result_ready_now();
    if (forced_stall_pct >= 0) begin
      return $urandom_range(99) >= forced_stall_pct;
    end
    case (ready_mode)
      READY_RANDOM: return $urandom_range(99) >= ready_stall_pct;
      READY_BURSTS: return (core_cycle % 600) < 450;
      default:      return 1'b1;
    endcase
  endfunction

  bit random_inputs;

  function automatic void drive_core();
    logic [103:0] beat;
    logic [135:0] hits;

    // Before the first reset every input is noise
    if (random_inputs) begin
      seed_valid   = 1'($urandom);
      seed_empty   = 1'($urandom);
      seed_last    = 1'($urandom);
      seed_event   = 4'($urandom);
      seed_data    = {$urandom, $urandom, $urandom};
      hit_valid    = 1'($urandom);
      hit_last     = 1'($urandom);
      hit_event    = 4'($urandom);
      hit_data     = {$urandom, $urandom, $urandom, $urandom};
      result_ready = 1'($urandom);
      scan_en      = 1'($urandom);
      scan_in      = {16'($urandom), $urandom};
      return;
    end

    if (!seed_held && seed_may_go()) begin
      seed_held = 1'b1;
    end
    if (seed_held) begin
      beat = case_seeds[seed_next];
      if (!beat[101]) begin
        beat[95:80] = beat[95:80] ^ tag_flip;
      end
      seed_valid = 1'b1;
      seed_empty = beat[101];
      seed_last  = beat[100];
      seed_event = beat[99:96];
      seed_data  = beat[95:0];
    end else begin
      seed_valid = 1'b0;
      seed_empty = 1'($urandom);
      seed_last  = 1'($urandom);
      seed_event = 4'($urandom);
      seed_data  = {$urandom, $urandom, $urandom};
    end

    if (!hit_held && hit_run && hit_next < hit_end &&
        $urandom_range(99) >= ((forced_gap_pct >= 0) ? forced_gap_pct : hit_gap_pct)) begin
      hit_held = 1'b1;
    end
    if (hit_held) begin
      hits = case_hits[hit_next];
      hit_valid = 1'b1;
      hit_last  = hits[132];
      hit_event = hits[131:128];
      hit_data  = hits[127:0];
    end else begin
      hit_valid = 1'b0;
      hit_last  = 1'($urandom);
      hit_event = 4'($urandom);
      hit_data  = {$urandom, $urandom, $urandom, $urandom};
    end

    result_ready = result_ready_now();
  endfunction

  initial begin
    seed_valid   = 1'b0;
    seed_empty   = 1'b0;
    seed_last    = 1'b0;
    seed_event   = '0;
    seed_data    = '0;
    hit_valid    = 1'b0;
    hit_last     = 1'b0;
    hit_event    = '0;
    hit_data     = '0;
    result_ready = 1'b0;
    random_inputs = 1'b0;
  end

  // Waits until every result of the pass is in, then for stray results
  task automatic finish_pass(input string what);
    while (results_got < results_due || seed_next != seed_end || hit_next != hit_end) begin
      @(core_sample);
    end
    seed_run = 1'b0;
    hit_run  = 1'b0;
    if (seed_next != seed_end || hit_next != hit_end) begin
      fail($sformatf("%s: %0d of %0d seed beats and %0d of %0d hit beats were taken", what,
                     seed_next, seed_end, hit_next, hit_end));
    end
    core_cycles(300);
    $display("%0.3f ns: %s: %0d results checked", $realtime, what, results_got);
  endtask

  // ==========================================================================
  // Ports behind a reset
  // ==========================================================================

  // From the assertion on, a port behind a reset neither accepts nor offers
  // a transfer, also between clock edges. The ring ports are behind both
  // resets, and core_rst_n reaches the ring side through a synchronizer, so
  // they are held to it after three ring periods.
  localparam real RESET_SETTLE_NS = 0.03;
  localparam real RING_FOLLOW_NS  = 3.0 * RING_PERIOD_NS + 1.0;

  bit  reset_checks;
  bit  test_mode_expected;
  real core_reset_time;

  initial begin
    reset_checks       = 1'b0;
    test_mode_expected = 1'b0;
    core_reset_time    = 0.0;
  end

  function automatic bit core_held();
    return $realtime > 0.0 && reset_checks && !core_rst_n && !test_mode_expected;
  endfunction

  function automatic bit ring_held();
    return $realtime > 0.0 && reset_checks && !test_mode_expected &&
           (!ring_rst_n || (!core_rst_n && $realtime - core_reset_time >= RING_FOLLOW_NS));
  endfunction

  function automatic void check_core_quiet(input string when);
    if (seed_ready || hit_ready || result_valid) begin
      fail($sformatf("%s: seed_ready %0b hit_ready %0b result_valid %0b", when, seed_ready,
                     hit_ready, result_valid));
    end
  endfunction

  function automatic void check_ring_quiet(input string when);
    if (ring_in_ready || ring_out_valid) begin
      fail($sformatf("%s: ring_in_ready %0b ring_out_valid %0b", when, ring_in_ready, ring_out_valid));
    end
  endfunction

  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    core_reset_seen = 1'b1;
    #(RESET_SETTLE_NS);
    if (core_held()) begin
      check_core_quiet("30 ps after core_rst_n asserted");
      if (verbose) begin
        $display("%0.3f ns: core ports checked quiet after core_rst_n", $realtime);
      end
    end
    #(RING_FOLLOW_NS - RESET_SETTLE_NS);
    if (ring_held()) begin
      check_ring_quiet("three ring periods after core_rst_n asserted");
    end
  end

  always @(negedge ring_rst_n) begin
    #(RESET_SETTLE_NS);
    if (ring_held()) begin
      check_ring_quiet("30 ps after ring_rst_n asserted");
      if (verbose) begin
        $display("%0.3f ns: ring ports checked quiet after ring_rst_n", $realtime);
      end
    end
  end

  always @(posedge seed_ready or posedge hit_ready or posedge result_valid) begin
    if (core_held()) begin
      check_core_quiet("core port raised during core_rst_n");
    end
  end

  always @(posedge ring_in_ready or posedge ring_out_valid) begin
    if (ring_held()) begin
      check_ring_quiet("ring port raised during reset");
    end
  end

  // Transfers that the port would take at this edge while held in reset
  function automatic void check_reset_transfer();
    if (core_held() && ((seed_valid && seed_ready) || (hit_valid && hit_ready) ||
                        (result_valid && result_ready))) begin
      fail("a core port transfer during core_rst_n");
    end
  endfunction

  // ==========================================================================
  // Resets and set-up
  // ==========================================================================

  task automatic wait_ring_ready(input string what);
    real limit;
    limit = $realtime + 40.0 * RING_PERIOD_NS;
    while (!ring_in_ready && $realtime < limit) begin
      @(posedge ring_clk);
    end
    if (!ring_in_ready) begin
      fail($sformatf("%s: ring_in_ready still low 40 ring periods after the release", what));
    end
  endtask

  // A checked release is placed 50 ps after a rising edge of its own clock, and
  // the ports behind it must open exactly as many rising edges later as the
  // interface document states, counted from the first edge after the release.
  localparam int CORE_RELEASE_EDGES = 3;
  localparam int RING_RELEASE_EDGES = 7;

  // After core_rst_n alone the ring FIFOs reopen through a crossing, so the
  // count of ring_clk edges depends on the phase of the two clocks
  localparam int RING_AFTER_CORE_MIN = 3;
  localparam int RING_AFTER_CORE_MAX = 4;

  real core_release_time;

  task automatic release_core(input string what);
    int seed_edges;
    int hit_edges;
    int edges;
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    seed_edges = -1;
    hit_edges  = -1;
    edges      = 0;
    while ((seed_edges < 0 || hit_edges < 0) && edges <= 200) begin
      @(core_sample);
      if (seed_ready && seed_edges < 0) seed_edges = edges;
      if (hit_ready && hit_edges < 0)   hit_edges  = edges;
      edges++;
    end
    if (seed_edges != CORE_RELEASE_EDGES || hit_edges != CORE_RELEASE_EDGES) begin
      fail($sformatf("%s: seed_ready rose %0d and hit_ready %0d core_clk edges after the release, expected %0d (-1: not in 200)",
                     what, seed_edges, hit_edges, CORE_RELEASE_EDGES));
    end else if (verbose) begin
      $display("%0.3f ns: %s: seed_ready and hit_ready rose %0d core_clk edges after the release", $realtime,
               what, seed_edges);
    end
  endtask

  // ring_in_ready is read at the falling edge after each rising edge
  task automatic release_ring(input string what);
    int edges;
    @(posedge ring_clk);
    #0.05;
    ring_rst_n = 1'b1;
    edges = 0;
    while (edges <= 40) begin
      @(posedge ring_clk);
      edges++;
      @(negedge ring_clk);
      if (ring_in_ready) break;
    end
    if (edges != RING_RELEASE_EDGES) begin
      fail($sformatf("%s: ring_in_ready rose %0d ring_clk edges after the release, expected %0d", what, edges,
                     RING_RELEASE_EDGES));
    end else if (verbose) begin
      $display("%0.3f ns: %s: ring_in_ready rose %0d ring_clk edges after the release", $realtime, what, edges);
    end
  endtask

  // Rising edges of ring_clk from the last core release until ring_in_ready is
  // seen high at a falling edge, with ring_rst_n high throughout
  task automatic check_ring_after_core(input string what);
    int edges;
    edges = 0;
    while (edges <= 40) begin
      @(posedge ring_clk);
      if ($realtime > core_release_time) begin
        edges++;
      end
      @(negedge ring_clk);
      if (ring_in_ready && $realtime > core_release_time) break;
    end
    if (edges < RING_AFTER_CORE_MIN || edges > RING_AFTER_CORE_MAX) begin
      fail($sformatf("%s: ring_in_ready rose %0d ring_clk edges after the release of core_rst_n, expected %0d or %0d",
                     what, edges, RING_AFTER_CORE_MIN, RING_AFTER_CORE_MAX));
    end else if (verbose) begin
      $display("%0.3f ns: %s: ring_in_ready rose %0d ring_clk edges after the release of core_rst_n", $realtime,
               what, edges);
    end
  endtask

  // Asserts core_rst_n now and releases it after its minimum length
  task automatic pulse_core_reset(input string what);
    real start;
    start = $realtime;
    core_rst_n = 1'b0;
    wait_until(start + CORE_RESET_NS);
    core_release_time = 1.0e9;
    fork
      release_core(what);
      check_ring_after_core(what);
    join
  endtask

  // All three resets from the start, released at unrelated times. The ports
  // are judged once the reset has reached every synchronizer, which takes
  // the first edges of each clock when the flops start in a random state.
  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    wait_until(2.0 * TCK_PERIOD_NS + 5.0);
    reset_checks = 1'b1;
    u_tap.checking = 1'b1;
    wait_until(CORE_RESET_NS + 11.17);
    trst_n = 1'b1;
    wait_until(CORE_RESET_NS + 12.31);
    ring_rst_n = 1'b1;
    wait_until(CORE_RESET_NS + 13.43);
    release_core("power-on reset");
    wait_ring_ready("power-on reset");
  endtask

  // Asserts the chosen resets now and releases them after their minimum length
  task automatic pulse_resets(input bit core, input bit ring, input bit tap);
    real start;
    start = $realtime;
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    if (tap)  trst_n     = 1'b0;
    if (tap && !core && !ring) begin
      wait_until(start + TAP_RESET_NS);
    end else begin
      wait_until(start + CORE_RESET_NS);
    end
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n     = 1'b1;
  endtask

  // Value of a register after the case's configuration frames
  function automatic logic [15:0] config_value(input logic [3:0] node, input logic [7:0] address);
    logic [15:0] value;
    value = reset_value(node, address);
    for (int i = 0; i < n_frames; i++) begin
      if (frame_op(case_frames[i]) == OP_WRITE && frame_address(case_frames[i]) == address &&
          (frame_node(case_frames[i]) == node ||
           (node != NODE_TOP && frame_node(case_frames[i]) == NODE_ALL))) begin
        value = frame_data(case_frames[i]);
      end
    end
    return value;
  endfunction

  task automatic configure();
    for (int i = 0; i < n_frames; i++) begin
      void'(u_ring.send(case_frames[i]));
    end
    u_ring.wait_idle(real'(n_frames) * 200.0 + 20000.0);
  endtask

  // Writes the case's tables again, without the commit
  task automatic rewrite_tables();
    for (int i = 0; i < n_frames; i++) begin
      if (frame_op(case_frames[i]) == OP_WRITE) begin
        void'(u_ring.send(case_frames[i]));
      end
    end
  endtask

  function automatic int expected_errors();
    int count;
    count = 0;
    for (int r = 0; r < n_results; r++) begin
      count += int'(case_expected[r][19]);
    end
    return count;
  endfunction

  // Status and error count after one pass from reset
  task automatic check_status_registers();
    int count;
    count = expected_errors();
    u_ring.read_check(NODE_TOP, REG_ERRORS, 16'(count), "errors register");
    u_ring.read_check(NODE_TOP, REG_STATUS, (count > 0) ? 16'h0002 : 16'h0000, "status register");
    u_ring.read_check(4'd1, REG_BUSY, 16'h0000, "tile 0 status when idle");
    u_ring.read_check(4'd8, REG_BUSY, 16'h0000, "tile 7 status when idle");
  endtask

  task automatic wait_results(input int count);
    while (results_got < count && results_got < results_due) begin
      @(core_sample);
    end
  endtask

  // Counted over every pass, for runs with passes in a loop
  task automatic wait_total_results(input int count);
    while (results_total < count) begin
      @(core_sample);
    end
  endtask

  // Passes over the case, one after another, while the flag is set
  bit traffic_loop;
  bit traffic_busy;

  task automatic run_traffic_loop(input logic [15:0] flip);
    int pass;
    pass = 0;
    traffic_busy = 1'b1;
    while (traffic_loop) begin
      start_pass((pass % 2 == 0) ? 16'h0000 : flip);
      finish_pass($sformatf("%s pass %0d", case_name, pass));
      pass++;
    end
    traffic_busy = 1'b0;
  endtask

  task automatic start_traffic_loop(input logic [15:0] flip);
    traffic_loop = 1'b1;
    traffic_busy = 1'b1;
    fork
      run_traffic_loop(flip);
    join_none
  endtask

  task automatic stop_traffic_loop();
    traffic_loop = 1'b0;
    while (traffic_busy) begin
      @(core_sample);
    end
  endtask

  // Read frames now and then, whose replies are only required to come back
  bit ring_chatter;

  task automatic start_ring_chatter();
    ring_chatter = 1'b1;
    fork
      while (ring_chatter) begin
        void'(u_ring.send(frame(OP_READ, NODE_TOP, REG_ZL, 16'h0000)));
        #(7.0 * RING_PERIOD_NS + 0.31);
      end
    join_none
  endtask

  // ==========================================================================
  // Runs: traffic
  // ==========================================================================

  // Reset values, a shadow write read back, unknown addresses and nodes
  task automatic check_ring_registers();
    int id;
    logic [31:0] word;
    u_ring.read_check(NODE_TOP, REG_ZL, reset_value(NODE_TOP, REG_ZL), "top zl[0] after reset");
    u_ring.read_check(NODE_TOP, REG_TANL + 8'd2, reset_value(NODE_TOP, REG_TANL + 8'd2), "top tanl[2] after reset");
    u_ring.read_check(4'd1, REG_CHI2MAX, RESET_CHI2MAX, "tile 0 chi2max after reset");
    u_ring.read_check(4'd8, REG_KQ, RESET_KQ, "tile 7 kq after reset");
    u_ring.send_headless(frame(OP_WRITE, NODE_TOP, REG_WIN + 8'h25, 16'hDEAD));
    u_ring.send_headless(frame(OP_WRITE, NODE_ALL, REG_KQ, 16'hDEAD));
    u_ring.read_check(NODE_TOP, REG_WIN + 8'h25, RESET_WIN, "top win[2][5] after a write without first flag");
    u_ring.read_check(4'd8, REG_KQ, RESET_KQ, "tile 7 kq after a write without first flag");
    void'(u_ring.send(frame(OP_WRITE, NODE_TOP, REG_WIN + 8'h25, 16'h0123)));
    u_ring.read_check(NODE_TOP, REG_WIN + 8'h25, 16'h0123, "top win[2][5] after a write");
    void'(u_ring.send(frame(OP_WRITE, 4'd4, REG_F1, 16'hBEEF)));
    u_ring.read_check(4'd4, REG_F1, 16'hBEEF, "tile 3 f1 after a write to tile 3");
    u_ring.read_check(4'd5, REG_F1, RESET_F1, "tile 4 f1 after a write to tile 3");
    u_ring.read_check(NODE_TOP, 8'h90, 16'h0000, "top unknown address");
    u_ring.read_check(4'd2, 8'h30, 16'h0000, "tile 1 unknown address");
    id = u_ring.send(frame(OP_READ, NODE_ALL, REG_F1, 16'h0000));
    u_ring.wait_returned(id, 20000.0, word);
    id = u_ring.send(frame(OP_READ, 4'd12, REG_F1, 16'h0000));
    u_ring.wait_returned(id, 20000.0, word);
    void'(u_ring.send(frame(OP_WRITE, NODE_TOP, REG_WIN + 8'h25, RESET_WIN)));
    void'(u_ring.send(frame(OP_WRITE, 4'd4, REG_F1, RESET_F1)));
    u_ring.wait_idle(20000.0);
    check_node_decode();
    check_ring_capacity();
  endtask

  // A value written to each tile in turn, then one to the top at the same
  // address, must each read back from its own node only
  task automatic check_node_decode();
    for (int node = 1; node <= 8; node++) begin
      void'(u_ring.send(frame(OP_WRITE, 4'(node), REG_KQ, 16'h5A00 + 16'(node))));
    end
    void'(u_ring.send(frame(OP_WRITE, NODE_TOP, REG_KQ, 16'h0A5A)));
    for (int node = 0; node <= 8; node++) begin
      void'(u_ring.send(frame(OP_READ, 4'(node), REG_KQ, 16'h0000), 1'b1,
                        (node == 0) ? 16'h0A5A : 16'h5A00 + 16'(node)));
    end
    void'(u_ring.send(frame(OP_WRITE, NODE_ALL, REG_KQ, config_value(4'd1, REG_KQ))));
    void'(u_ring.send(frame(OP_WRITE, NODE_TOP, REG_KQ, config_value(NODE_TOP, REG_KQ))));
    u_ring.wait_idle(20000.0);
  endtask

  // With ring_out held low from an empty ring, ring_in takes exactly what the
  // input FIFO (8 bytes), the return FIFO (16) and the ring_out register hold.
  // Every frame must come back in order once ring_out is read again.
  localparam int RING_CAPACITY = 25;

  task automatic check_ring_capacity();
    int bytes_before;
    int taken;
    u_ring.out_hold = 1'b1;
    bytes_before = u_ring.bytes_in;
    for (int node = 1; node <= 8; node++) begin
      void'(u_ring.send(frame(OP_READ, 4'(node), REG_F1, 16'h0000), 1'b1, config_value(4'(node), REG_F1)));
    end
    #(100.0 * RING_PERIOD_NS);
    taken = u_ring.bytes_in - bytes_before;
    if (taken != RING_CAPACITY || ring_in_ready) begin
      fail($sformatf("ring_out held: ring_in took %0d bytes, ring_in_ready %0b, expected %0d and low",
                     taken, ring_in_ready, RING_CAPACITY));
    end
    u_ring.out_hold = 1'b0;
    u_ring.wait_idle(20000.0);
  endtask

  // Sustained full-window workload: steady-state tracks a million cycles
  // between the first and the last result
  task automatic run_workload();
    longint span;
    longint rate;
    power_on();
    load_case("workload");
    configure();
    start_pass(16'h0000);
    finish_pass("workload");
    span = last_result_cycle - first_result_cycle;
    rate = (span > 0) ? (longint'(results_got - 1) * 1000000) / span : 0;
    $display("FIGURE tracks_per_mcycle %0d", rate);
    $display("FIGURE cycles %0d", last_result_cycle - first_take_cycle);
    $display("workload: %0d results in %0d cycles from the first to the last result", results_got, span);
    $display("workload: %0d hit beats for %0d seed beats, %0.3f beats a seed", n_hits, n_seeds,
             real'(n_hits) / real'(n_seeds));
    if (rate < 613333) begin
      $display("workload: below the 613,333 tracks a million cycles of the full-window rate");
    end
    check_status_registers();
  endtask

  // Upper bound on the cycles from the first beat to the last result of a
  // well-formed case. Each event is loaded at one beat a cycle into the
  // buffer that the event two before it has left, and matched after its
  // load and the previous event's matching, with each track taking
  // max(enumeration cycles, load slots) on the first free tile of eight.
  localparam int EVENT_OVERHEAD = 32;
  localparam int PIPELINE_DEPTH = 64;

  function automatic longint mixed_bound(output string note);
    int     hit_beats [$];
    int     intervals [$];
    longint makespan  [$];
    longint tile_free [0:7];
    longint load_end;
    longint match_end [$];
    longint load_start;
    longint match_start;
    longint finish;
    int     beats;
    int     t;

    // Hit beats of each event in stream order
    beats = 0;
    for (int i = 0; i < n_hits; i++) begin
      if (i > 0 && case_hits[i][131:128] != case_hits[i - 1][131:128] && !case_hits[i - 1][132]) begin
        hit_beats.push_back(beats);
        beats = 0;
      end
      beats++;
      if (case_hits[i][132]) begin
        hit_beats.push_back(beats);
        beats = 0;
      end
    end
    if (beats != 0) begin
      hit_beats.push_back(beats);
    end

    // Matching time of each seed event on eight tiles
    for (int e = 0; e <= seed_ordinal[n_seeds - 1]; e++) begin
      for (int k = 0; k < 8; k++) begin
        tile_free[k] = 0;
      end
      for (int i = 0; i < n_seeds; i++) begin
        if (seed_ordinal[i] == e && result_of_seed[i] >= 0) begin
          t = 0;
          for (int k = 1; k < 8; k++) begin
            if (tile_free[k] < tile_free[t]) t = k;
          end
          tile_free[t] += longint'(track_interval(result_of_seed[i]));
        end
      end
      makespan.push_back(0);
      for (int k = 0; k < 8; k++) begin
        if (tile_free[k] > makespan[e]) makespan[e] = tile_free[k];
      end
    end

    if (hit_beats.size() != makespan.size()) begin
      note = $sformatf("%0d hit events against %0d seed events", hit_beats.size(), makespan.size());
      return -1;
    end

    load_end = 0;
    for (int e = 0; e < hit_beats.size(); e++) begin
      load_start  = load_end;
      if (e >= 2 && match_end[e - 2] > load_start) load_start = match_end[e - 2];
      load_end    = load_start + hit_beats[e];
      match_start = load_end;
      if (e >= 1 && match_end[e - 1] > match_start) match_start = match_end[e - 1];
      match_end.push_back(match_start + EVENT_OVERHEAD + makespan[e]);
    end
    finish = match_end[hit_beats.size() - 1] + PIPELINE_DEPTH;
    note = $sformatf("%0d events", hit_beats.size());
    return finish;
  endfunction

  function automatic int track_interval(input int r);
    int cycles;
    int slots;
    cycles = int'(case_tracks[r][7:0]);
    slots  = int'(case_tracks[r][15:8]);
    return (cycles > slots) ? cycles : ((slots > 0) ? slots : 1);
  endfunction

  // Mixed windows, checked against the start-interval rule over the whole run
  task automatic run_mixed();
    longint bound;
    longint took;
    string note;
    power_on();
    load_case("mixed");
    configure();
    start_pass(16'h0000);
    finish_pass("mixed");
    took  = last_result_cycle - first_take_cycle;
    bound = mixed_bound(note);
    if (forced_stall_pct > 0 || forced_gap_pct > 0) begin
      $display("mixed: %0d cycles, time bound not checked with +stall or +gaps", took);
    end else if (bound < 0) begin
      fail($sformatf("mixed: time bound cannot be formed: %s", note));
    end else begin
      $display("mixed: %0d cycles from the first beat to the last result, bound %0d (%s)", took,
               bound, note);
      if (took > bound) begin
        fail($sformatf("mixed: %0d cycles, over the bound of %0d from the start intervals", took, bound));
      end
    end
    check_status_registers();

    // Arithmetic corners on tables of their own, then a commit, which waits
    // for every tile to have all its buffers back
    load_case("corners");
    configure();
    start_pass(16'h0000);
    finish_pass("corners");
    check_status_registers();
    commit_tables("commit after the corners");
  endtask

  // Event-number faults, with gaps on both streams and result back-pressure
  task automatic run_events();
    power_on();
    load_case("events");
    configure();
    seed_gap_pct    = 20;
    hit_gap_pct     = 20;
    ready_mode      = READY_RANDOM;
    ready_stall_pct = 40;
    start_pass(16'h0000);
    finish_pass("events");
    ready_mode = READY_ALWAYS;
    check_status_registers();
    hit_overflow_event();
    full_layer_case();
  endtask

  // Layer 0 offered 1,040 hits and layer 3 exactly 1,024, with seeds whose
  // windows start at hit 1,024 of either layer, hold the dropped hits, load
  // the last stored word or find their layer-0 hit in word 0
  task automatic full_layer_case();
    logic [15:0] status;
    status = (expected_errors() > 0) ? 16'h0006 : 16'h0004;
    load_case("full_layer");
    configure();
    start_pass(16'h0000);
    finish_pass("full_layer");
    u_ring.read_check(NODE_TOP, REG_STATUS, status, "status register after the full_layer case");
  endtask

  // An event of 1,040 layer-0 hits closed by an empty seed beat. The hits
  // beyond 1,024 are dropped, which sets status bit 2 and nothing else.
  task automatic hit_overflow_event();
    logic [3:0]  number;
    logic [3:0]  last_seed;
    logic [3:0]  last_hit;
    logic [31:0] hit;
    int beats;
    beats     = 260;
    last_seed = case_seeds[n_seeds - 1][99:96];
    last_hit  = case_hits[n_hits - 1][131:128];
    number    = (event_ahead(last_seed, last_hit) inside {[1:7]}) ? last_hit + 4'd1 : last_seed + 4'd1;
    for (int b = 0; b < beats; b++) begin
      case_hits[n_hits + b] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        hit = {1'b1, 2'd0, 13'd0, 16'(4 * b + slot - 520)};
        case_hits[n_hits + b][32 * slot +: 32] = hit;
      end
      case_hits[n_hits + b][131:128] = number;
      case_hits[n_hits + b][132]     = (b == beats - 1);
    end
    case_seeds[n_seeds] = {2'b00, 1'b1, 1'b0, number, 96'h0};
    result_of_seed[n_seeds] = -1;
    start_range(16'h0000, n_seeds, n_seeds + 1, n_hits, n_hits + beats);
    finish_pass("event of 1,040 hits in one layer");
    u_ring.read_check(NODE_TOP, REG_STATUS, (expected_errors() > 0) ? 16'h0006 : 16'h0004,
                      "status register after more than 1,024 hits in a layer");
    n_hits  += beats;
    n_seeds += 1;
    pairless_events(number + 4'd1);
  endtask

  // ==========================================================================
  // Events made by the bench
  // ==========================================================================

  // Windows that hold no hit give found 0, chi2 4095 and nothing else. A
  // hit at x = 0 in every layer gives the straight track through them, with
  // chi2 0, q/p 0 and every rank 0.
  function automatic logic [63:0] empty_result(input logic [15:0] tag, input logic [3:0] number,
                                               input bit error);
    return {number, 12'd0, 12'hFFF, 16'd0, error, 3'b000, tag};
  endfunction

  function automatic logic [63:0] straight_result(input logic [15:0] tag, input logic [3:0] number);
    return {number, 12'd0, 12'd0, 16'd0, 4'b0001, tag};
  endfunction

  function automatic logic [31:0] hit_slot(input logic [1:0] layer, input logic [15:0] x);
    return {1'b1, layer, 13'd0, x};
  endfunction

  function automatic void add_hit_beat(input logic [3:0] number, input bit last, input logic [127:0] data);
    case_hits[n_hits] = {3'b000, last, number, data};
    n_hits++;
  endfunction

  // A seed at the origin with the given tag, heading straight along z
  function automatic void add_seed_beat(input logic [3:0] number, input bit last, input bit empty,
                                        input logic [15:0] tag, input bit error, input bit found = 1'b0);
    case_seeds[n_seeds]   = {2'b00, empty, last, number, tag, 80'h0};
    seed_ordinal[n_seeds] = 0;
    if (empty) begin
      result_of_seed[n_seeds] = -1;
    end else begin
      case_expected[n_results] = found ? straight_result(tag, number) : empty_result(tag, number, error);
      result_of_seed[n_seeds]  = n_results;
      seed_of_result[n_results] = n_seeds;
      result_by_tag[tag]       = n_results;
      n_results++;
    end
    n_seeds++;
  endfunction

  // One hit a layer, each in a word with three empty slots. The seeds'
  // windows around x = 0 hold the hits of three layers but miss that of the
  // outer layer given, so no seed has a pair. An empty slot that reached a
  // tile as a hit at x = 0 would give them one. With no far layer (-1) every
  // seed finds the straight track.
  function automatic void add_pairless_event(input logic [3:0] number, input int far_layer, input int seeds,
                                             input logic [15:0] first_tag, input bit close = 1'b1,
                                             input bit hit_close = 1'b1);
    for (int layer = 0; layer < 4; layer++) begin
      add_hit_beat(number, hit_close && layer == 3,
                   {96'h0, hit_slot(2'(layer), (layer == far_layer) ? 16'd30000 : 16'd0)});
    end
    for (int i = 0; i < seeds; i++) begin
      add_seed_beat(number, close && i == seeds - 1, 1'b0, first_tag + 16'(i), 1'b0, far_layer < 0);
    end
  endfunction

  // Events without pairs: eight seeds each with no layer-0 hit and with no
  // layer-3 hit in the windows. Then, with gaps in the seed stream, an event
  // of one seed, one of seven whose last beat has no seed_last, and one whose
  // seeds find the straight track. The seed queue holds eight entries, so the
  // first beat of that event lands where the closing beat of the first one
  // stood, and must still close the open event.
  task automatic pairless_events(input logic [3:0] number);
    int seed_begin;
    int hit_begin;
    seed_begin = n_seeds;
    hit_begin  = n_hits;
    add_pairless_event(number, 0, 8, 16'hE000);
    add_pairless_event(number + 4'd1, 3, 8, 16'hE010);
    start_range(16'h0000, seed_begin, n_seeds, hit_begin, n_hits);
    finish_pass("events with no pair in any window");

    seed_begin = n_seeds;
    hit_begin  = n_hits;
    add_pairless_event(number + 4'd2, 0, 1, 16'hE020);
    add_pairless_event(number + 4'd3, 0, 7, 16'hE030, 1'b0);
    add_pairless_event(number + 4'd4, -1, 4, 16'hE040);
    add_pairless_event(number + 4'd5, 0, 2, 16'hE050);
    seed_gap_pct = 75;
    start_range(16'h0000, seed_begin, n_seeds, hit_begin, n_hits);
    finish_pass("event closed by the next event's first seed");
  endtask

  // ==========================================================================
  // Runs: resets
  // ==========================================================================

  // core_rst_n alone in mid-traffic, then the small case on the reset tables
  // with every port offered a transfer from the first cycle after the release
  task automatic run_reset_core();
    real start;
    int  id;
    logic [31:0] word;
    power_on();
    load_case("workload");
    configure();
    ready_mode      = READY_RANDOM;
    ready_stall_pct = 20;
    u_tap.load_ir(IR_BYPASS);
    start_pass(16'h0000);
    start_ring_chatter();
    wait_results(120);

    @(core_sample);
    #0.213;
    start = $realtime;
    core_rst_n = 1'b0;
    abandon_pass();
    ring_chatter = 1'b0;
    $display("%0.3f ns: core_rst_n asserted after %0d results", $realtime, results_got);

    load_case("small");
    start_pass(pick_tag_flip());
    #0.01;
    id = u_ring.send(frame(OP_READ, 4'd1, REG_CHI2MAX, 16'h0000), 1'b1, RESET_CHI2MAX);
    wait_until(start + CORE_RESET_NS);
    core_release_time = 1.0e9;
    fork
      release_core("core_rst_n in mid-traffic");
      check_ring_after_core("core_rst_n in mid-traffic");
    join
    finish_pass("small after core_rst_n");
    u_ring.wait_returned(id, 20000.0, word);
    u_ring.wait_idle(20000.0);
    check_status_registers();

    // The TAP kept its instruction
    u_tap.check_bypass("BYPASS kept through core_rst_n");
  endtask

  // ring_rst_n alone, swept over every core cycle of a write frame's way in
  // and out, with traffic running. A frame cut short applies nothing, so the
  // register reads its old or its new value, and the new one if the frame
  // came back.
  task automatic run_reset_ring();
    logic [15:0] previous;
    logic [15:0] value;
    logic [15:0] data;
    logic [31:0] word;
    real offsets [$];
    real start;
    int  steps;
    int  id;
    int  read_id;
    bit  came_back;
    int  applied;

    power_on();
    load_case("small");
    configure();
    u_ring.out_stall_pct = 20;
    seed_gap_pct = 30;
    hit_gap_pct  = 30;
    start_traffic_loop(pick_tag_flip());

    // Offsets from the first byte's handshake: under a core period apart
    // while the bytes enter and cross into core_clk, then a third of a ring
    // period apart while the frame returns
    offsets.delete();
    for (real t = 0.0371; t < 40.0; t += 0.93 * core_period) begin
      offsets.push_back(t);
    end
    for (real t = 40.0; t < 110.0; t += 2.91) begin
      offsets.push_back(t);
    end

    steps    = offsets.size();
    previous = config_value(NODE_TOP, REG_WIN + 8'h3F);
    applied  = 0;
    for (int k = 0; k < steps; k++) begin
      value = 16'hA000 + 16'(k);
      id = u_ring.send(frame(OP_WRITE, NODE_TOP, REG_WIN + 8'h3F, value));
      while (u_ring.started_id != id) begin
        @(posedge ring_clk);
      end
      #(offsets[k]);
      start = $realtime;
      ring_rst_n = 1'b0;
      #0.01;
      came_back = u_ring.returned.exists(id);
      read_id = u_ring.send(frame(OP_READ, NODE_TOP, REG_WIN + 8'h3F, 16'h0000));
      wait_until(start + RING_RESET_NS);
      release_ring($sformatf("ring_rst_n %0d", k));
      u_ring.wait_returned(read_id, 20000.0, word);
      data = frame_data(word);
      came_back = came_back || u_ring.returned.exists(id);
      if (data != value && data != previous) begin
        fail($sformatf("reset %0d: register read %04h after a write of %04h cut by ring_rst_n, held %04h before",
                       k, data, value, previous));
      end else if (came_back && data != value) begin
        fail($sformatf("reset %0d: write of %04h came back on ring_out but reads %04h", k, value, data));
      end
      applied += int'(data == value);
      previous = data;
    end
    $display("ring_rst_n: %0d resets, %0d of the cut writes applied, %0d partial frames seen",
             steps, applied, u_ring.partial_frames);

    stop_traffic_loop();
    u_ring.wait_idle(20000.0);
    u_ring.read_check(4'd2, REG_CHI2MAX, config_value(4'd2, REG_CHI2MAX), "tile 1 chi2max after ring resets");
  endtask

  // Shift into the data register to its middle, then trst_n for two tck periods
  task automatic cut_idcode_shift();
    logic [31:0] bits;
    logic unused;
    u_tap.step(1'b1, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, unused);
    for (int i = 0; i < 10; i++) begin
      u_tap.step(1'b0, 1'b0, bits[i]);
    end
    if (bits[9:0] != IDCODE[9:0]) begin
      fail($sformatf("first IDCODE bits %03h, expected %03h", bits[9:0], IDCODE[9:0]));
    end
  endtask

  task automatic cut_bist_ctrl_shift();
    logic unused;
    u_tap.step(1'b1, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, unused);
    u_tap.step(1'b0, 1'b1, unused);
    u_tap.step(1'b0, 1'b1, unused);
  endtask

  task automatic pulse_trst();
    @(posedge tck);
    #7.3;
    u_tap.tms = 1'b1;
    pulse_resets(1'b0, 1'b0, 1'b1);
  endtask

  task automatic wait_bist_done(input int polls, output logic [15:0] status);
    int count;
    count = 0;
    u_tap.bist_status(status);
    while (!status[BIST_DONE] && count < polls) begin
      u_tap.bist_status(status);
      count++;
    end
    if (!status[BIST_DONE]) begin
      fail($sformatf("BIST not done after %0d status reads, status %04h", polls, status));
    end
  endtask

  task automatic check_bist_pass(input logic [15:0] status, input string what);
    if (!status[BIST_DONE] || status[BIST_FAIL] || status[BIST_RUNNING] || status[15]) begin
      fail($sformatf("%s: BIST status %04h, expected done and no failure", what, status));
    end
  endtask

  // trst_n alone: in a data shift, in SCAN_MODE and during a BIST run
  task automatic run_reset_tap();
    logic [15:0] status;
    logic [15:0] flip;
    power_on();
    load_case("small");
    configure();
    seed_gap_pct = 50;
    hit_gap_pct  = 50;
    flip = pick_tag_flip();
    start_traffic_loop(flip);

    u_tap.idle(1);
    cut_idcode_shift();
    pulse_trst();
    u_tap.check_idcode();

    u_tap.load_ir(IR_SCAN_MODE);
    pulse_trst();
    u_tap.check_idcode();

    // A 1 shifted into BIST_CTRL and cut by trst_n before Update-DR starts nothing
    u_tap.load_ir(IR_BIST_CTRL);
    cut_bist_ctrl_shift();
    pulse_trst();
    u_tap.bist_status(status);
    if (status != 16'h0000) begin
      fail($sformatf("BIST status %04h after a BIST_CTRL shift cut by trst_n, expected 0000", status));
    end

    u_tap.bist_start();
    u_tap.bist_status(status);
    while (!status[BIST_RUNNING] && !status[BIST_DONE]) begin
      u_tap.bist_status(status);
    end
    pulse_trst();
    wait_bist_done(40, status);
    check_bist_pass(status, "BIST cut by trst_n");

    // Test mode has ended, so core_rst_n acts on the ports again
    stop_traffic_loop();
    @(core_sample);
    #0.29;
    pulse_core_reset("core_rst_n after trst_n");
    start_pass(flip);
    finish_pass("small after trst_n and core_rst_n");
  endtask

  // All three resets together in mid-traffic, mid-frame and mid-shift
  bit stop_shift;

  task automatic run_reset_all();
    real start;
    int  id;
    logic [31:0] word;
    logic unused;
    power_on();
    load_case("workload");
    configure();
    ready_mode      = READY_RANDOM;
    ready_stall_pct = 30;
    start_pass(16'h0000);
    start_ring_chatter();

    stop_shift = 1'b0;
    fork
      begin
        u_tap.load_ir(IR_BIST_STATUS);
        u_tap.step(1'b1, 1'b0, unused);
        u_tap.step(1'b0, 1'b0, unused);
        while (!stop_shift) begin
          u_tap.step(1'b0, 1'b0, unused);
        end
      end
    join_none
    wait_results(100);

    @(core_sample);
    #0.371;
    start = $realtime;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    stop_shift = 1'b1;
    abandon_pass();
    ring_chatter = 1'b0;
    $display("%0.3f ns: every reset asserted after %0d results", $realtime, results_got);

    load_case("small");
    start_pass(pick_tag_flip());
    #0.01;
    id = u_ring.send(frame(OP_READ, 4'd8, REG_CHI2MAX, 16'h0000), 1'b1, RESET_CHI2MAX);
    #(TCK_PERIOD_NS + 1.0);
    u_tap.tms = 1'b1;
    wait_until(start + CORE_RESET_NS);
    trst_n = 1'b1;

    fork
      u_tap.check_idcode();
      release_core("every reset, core_rst_n");
      release_ring("every reset, ring_rst_n");
    join
    finish_pass("small after every reset");
    u_ring.wait_returned(id, 20000.0, word);
    u_ring.wait_idle(20000.0);
    check_status_registers();
  endtask

  // Every input random with random resets before the first full reset
  task automatic run_random_start();
    real start;
    reset_checks   = 1'b0;
    u_tap.checking = 1'b0;
    random_inputs       = 1'b1;
    u_ring.random_inputs = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n     = 1'b1;
    fork
      u_tap.random_cycles(16);
    join_none
    repeat (60) begin
      #($urandom_range(9000, 1000) / 1000.0);
      case ($urandom_range(2))
        0: core_rst_n = 1'($urandom);
        1: ring_rst_n = 1'($urandom);
        default: trst_n = 1'($urandom);
      endcase
    end
    wait_until(340.0);

    // Judged from the assertion on
    start = $realtime;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    reset_checks   = 1'b1;
    u_tap.checking = 1'b1;
    #30.0;
    random_inputs        = 1'b0;
    u_ring.random_inputs = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    u_tap.tms = 1'b1;
    u_ring.flush();
    abandon_pass();
    wait_until(start + CORE_RESET_NS + 0.77);
    trst_n = 1'b1;
    #1.13;
    ring_rst_n = 1'b1;
    #2.71;
    release_core("reset after a random start");
    wait_ring_ready("reset after a random start");

    load_case("small");
    start_pass(16'h0000);
    finish_pass("small after a random start");
    check_status_registers();
    u_ring.read_check(NODE_TOP, REG_WIN + 8'h11, RESET_WIN, "top win[1][1] after a random start");
    u_tap.check_idcode();
  endtask

  // ==========================================================================
  // Runs: configuration, TAP and BIST
  // ==========================================================================

  task automatic commit_tables(input string what);
    int id;
    logic [31:0] word;
    longint sent;
    rewrite_tables();
    id = u_ring.send(frame(OP_COMMIT, NODE_TOP, 8'h00, 16'h0000));
    sent = core_cycle;
    u_ring.wait_returned(id, 50000.0, word);
    $display("%0.3f ns: %s: commit back on ring_out %0d cycles after it was queued, %0d results so far",
             $realtime, what, core_cycle - sent, results_total);
  endtask

  // Shadow writes in mid-run change nothing until a commit. The case has one
  // table set, so the tables are written again and committed, and every
  // result must stay as expected.
  task automatic run_commit();
    power_on();
    load_case("workload");
    configure();
    ready_mode           = READY_BURSTS;
    u_ring.out_stall_pct = 30;
    u_ring.in_gap_pct    = 25;
    seed_gap_pct         = 10;
    start_traffic_loop(pick_tag_flip());
    wait_total_results(60);

    void'(u_ring.send(frame(OP_WRITE, NODE_ALL, REG_CHI2MAX, 16'h0000)));
    void'(u_ring.send(frame(OP_WRITE, NODE_ALL, REG_KQ, 16'h7777)));
    void'(u_ring.send(frame(OP_WRITE, NODE_TOP, REG_WIN, 16'h0003)));
    void'(u_ring.send(frame(OP_WRITE, NODE_TOP, REG_ZL + 8'd1, 16'h1111)));
    u_ring.read_check(4'd3, REG_CHI2MAX, 16'h0000, "tile 2 chi2max after a broadcast write");
    u_ring.read_check(4'd7, REG_KQ, 16'h7777, "tile 6 kq after a broadcast write");
    u_ring.read_check(NODE_TOP, REG_WIN, 16'h0003, "top win[0][0] after a write");
    u_ring.read_check(NODE_TOP, REG_ZL + 8'd1, 16'h1111, "top zl[1] after a write");
    wait_total_results(results_total + 150);

    commit_tables("first commit");
    u_ring.read_check(4'd6, REG_CHI2MAX, config_value(4'd6, REG_CHI2MAX), "tile 5 chi2max after the commit");
    u_ring.read_check(NODE_TOP, REG_ZL + 8'd1, config_value(NODE_TOP, REG_ZL + 8'd1), "top zl[1] after the commit");
    wait_total_results(results_total + 100);
    commit_in_open_event("second commit");
    stop_traffic_loop();
    u_ring.wait_idle(20000.0);
    commit_behind_seed();
    commit_at_number_change();
  endtask

  // Seed and hit beats of the seed event with the given ordinal
  function automatic void event_range(input int ordinal, output int seed_begin, output int seed_stop,
                                      output int hit_begin, output int hit_stop);
    int number;
    seed_begin = -1;
    seed_stop  = -1;
    for (int i = 0; i < n_seeds; i++) begin
      if (seed_ordinal[i] == ordinal) begin
        if (seed_begin < 0) seed_begin = i;
        seed_stop = i + 1;
      end
    end
    hit_begin = -1;
    hit_stop  = -1;
    number    = 0;
    for (int i = 0; i < n_hits; i++) begin
      if (i > 0 && case_hits[i][131:128] != case_hits[i - 1][131:128] && !case_hits[i - 1][132]) begin
        number++;
      end
      if (number == ordinal) begin
        if (hit_begin < 0) hit_begin = i;
        hit_stop = i + 1;
      end
      if (case_hits[i][132]) begin
        number++;
      end
    end
  endfunction

  // An event whose last seed has no seed_last closes only when the first
  // seed of the next event is taken. A commit held over that boundary must
  // apply to the whole next event, the seed that closed the event included.
  // kq 0 in the shadows gives every found track q/p 0 and charge 0, so the
  // next event's results are known exactly.
  task automatic commit_at_number_change();
    int          ordinal;
    int          seed_begin;
    int          seed_stop;
    int          hit_begin;
    int          hit_stop;
    int          next_begin;
    int          next_stop;
    int          next_hit_begin;
    int          next_hit_stop;
    int          id;
    int          changed;
    logic        closing;
    logic [31:0] word;
    logic [63:0] want;
    logic [63:0] saved [$];

    // An event followed by one whose first seed is found with q/p other than 0
    ordinal = -1;
    for (int e = 0; e + 1 <= seed_ordinal[n_seeds - 1] && ordinal < 0; e++) begin
      event_range(e + 1, next_begin, next_stop, next_hit_begin, next_hit_stop);
      if (result_of_seed[next_begin] >= 0) begin
        want = case_expected[result_of_seed[next_begin]];
        if (want[16] && want[35:20] != 16'd0) begin
          ordinal = e;
        end
      end
    end
    if (ordinal < 0) begin
      fatal("commit at an event number change: no event is followed by a found seed with q/p other than 0");
    end
    event_range(ordinal, seed_begin, seed_stop, hit_begin, hit_stop);
    closing = case_seeds[seed_stop - 1][100];
    case_seeds[seed_stop - 1][100] = 1'b0;

    // Results of the next event on the new tables
    changed = 0;
    for (int i = next_begin; i < next_stop; i++) begin
      want = (result_of_seed[i] >= 0) ? case_expected[result_of_seed[i]] : '0;
      saved.push_back(want);
      if (want[16] && want[35:20] != 16'd0) begin
        want[35:20] = 16'd0;
        want[18]    = 1'b0;
        case_expected[result_of_seed[i]] = want;
        changed++;
      end
    end

    void'(u_ring.send(frame(OP_WRITE, NODE_ALL, REG_KQ, 16'h0000)));
    u_ring.wait_idle(20000.0);

    // The event's seeds and both events' hits, then the commit, which must
    // wait while the event is open
    start_range(16'h0000, seed_begin, seed_stop, hit_begin, next_hit_stop);
    while (seed_next != seed_end) begin
      @(core_sample);
    end
    id = u_ring.send(frame(OP_COMMIT, NODE_TOP, 8'h00, 16'h0000));
    core_cycles(OPEN_EVENT_CYCLES);
    if (u_ring.returned.exists(id)) begin
      fail("commit at an event number change: the commit came back while the event had no closing seed");
    end

    // The next event's first seed closes the event
    extend_range(next_stop, next_hit_stop);
    u_ring.wait_returned(id, 50000.0, word);
    finish_pass("commit at an event number change");
    $display("%0.3f ns: commit at an event number change: %0d of %0d results of the next event changed by the commit",
             $realtime, changed, next_stop - next_begin);

    // Tables and case as before
    void'(u_ring.send(frame(OP_WRITE, NODE_ALL, REG_KQ, config_value(4'd1, REG_KQ))));
    void'(u_ring.send(frame(OP_COMMIT, NODE_TOP, 8'h00, 16'h0000)));
    u_ring.wait_idle(20000.0);
    case_seeds[seed_stop - 1][100] = closing;
    for (int i = next_begin; i < next_stop; i++) begin
      if (result_of_seed[i] >= 0) begin
        case_expected[result_of_seed[i]] = saved[i - next_begin];
      end
    end
  endtask

  // The seed stream stops inside an event, and the commit must stay at the
  // top until the bench sends the beat that closes the event
  localparam int OPEN_EVENT_CYCLES = 1500;

  task automatic commit_in_open_event(input string what);
    int id;
    logic [31:0] word;
    rewrite_tables();
    u_ring.wait_idle(50000.0);
    seed_pause_armed = 1'b1;
    while (!seed_pause) begin
      @(core_sample);
    end
    id = u_ring.send(frame(OP_COMMIT, NODE_TOP, 8'h00, 16'h0000));
    core_cycles(OPEN_EVENT_CYCLES);
    if (u_ring.returned.exists(id)) begin
      fail($sformatf("%s: the commit came back while seed beat %0d, inside its event, was held back", what,
                     seed_next));
    end
    seed_pause = 1'b0;
    u_ring.wait_returned(id, 50000.0, word);
    $display("%0.3f ns: %s: commit held %0d cycles inside a seed event, back on ring_out after it closed, %0d results so far",
             $realtime, what, OPEN_EVENT_CYCLES, results_total);
  endtask

  // A seed that enters the idle core just ahead of a commit is still in the
  // extrapolation when the commit reaches the top. It must be matched on the
  // tables from before the commit, here with kq negated in the shadows, so the
  // commit may only go once its result has left the tiles.
  task automatic commit_behind_seed();
    int  chosen;
    int  first_seed;
    int  first_hit;
    int  end_hit;
    int  ordinal;
    int  id;
    real edge_time;
    logic [31:0] word;
    logic [63:0] want;

    // The closing beat of an event whose result is found with q/p other than 0
    chosen = -1;
    for (int i = 0; i < n_seeds && chosen < 0; i++) begin
      want = (result_of_seed[i] >= 0) ? case_expected[result_of_seed[i]] : '0;
      if (beat_last(i) && result_of_seed[i] >= 0 && want[16] && want[35:20] != 16'd0) begin
        chosen = i;
      end
    end
    if (chosen < 0) begin
      fatal("commit behind a seed: the case has no closing seed with q/p other than 0");
    end
    first_seed = chosen;
    while (first_seed > 0 && beat_event(first_seed - 1) == beat_event(chosen) &&
           !beat_last(first_seed - 1) && !beat_empty(first_seed - 1)) begin
      first_seed--;
    end
    first_hit = -1;
    end_hit   = -1;
    ordinal   = 0;
    for (int i = 0; i < n_hits; i++) begin
      if (i > 0 && case_hits[i][131:128] != case_hits[i - 1][131:128] && !case_hits[i - 1][132]) begin
        ordinal++;
      end
      if (ordinal == seed_ordinal[chosen]) begin
        if (first_hit < 0) first_hit = i;
        end_hit = i + 1;
      end
      if (case_hits[i][132]) begin
        ordinal++;
      end
    end

    // The event up to the chosen seed, to an idle core
    u_ring.in_gap_pct    = 0;
    u_ring.out_stall_pct = 0;
    ready_mode           = READY_ALWAYS;
    void'(u_ring.send(frame(OP_WRITE, NODE_ALL, REG_KQ, 16'(-config_value(4'd1, REG_KQ)))));
    u_ring.wait_idle(20000.0);
    start_range(16'h0000, first_seed, chosen, first_hit, end_hit);
    finish_pass("event ahead of the commit");

    // The commit's first byte is taken at the next ring edge, and the seed
    // about two core cycles before it
    seed_pause = 1'b1;
    start_range(16'h0000, chosen, chosen + 1, end_hit, end_hit);
    @(posedge ring_clk);
    edge_time = $realtime;
    id = u_ring.send(frame(OP_COMMIT, NODE_TOP, 8'h00, 16'h0000));
    wait_until(edge_time + RING_PERIOD_NS - 2.2);
    seed_pause = 1'b0;
    finish_pass("seed just ahead of a commit");
    u_ring.wait_returned(id, 50000.0, word);

    // Tables as configured again
    void'(u_ring.send(frame(OP_WRITE, NODE_ALL, REG_KQ, config_value(4'd1, REG_KQ))));
    void'(u_ring.send(frame(OP_COMMIT, NODE_TOP, 8'h00, 16'h0000)));
    u_ring.wait_idle(20000.0);
  endtask

  // BYPASS, IDCODE, SCAN_MODE and a BIST run through the TAP
  task automatic run_tap();
    logic [15:0] status;
    logic [15:0] data;
    int  reads;
    bit  owned;
    power_on();
    load_case("small");
    configure();

    u_tap.idle(2);
    u_tap.check_idcode();
    u_tap.load_ir(IR_BYPASS);
    u_tap.check_bypass("BYPASS");
    u_tap.load_ir(4'b0110);
    u_tap.check_bypass("unused code 0110");
    u_tap.load_ir(IR_IDCODE);
    u_tap.check_idcode();
    u_tap.load_ir(IR_BYPASS);
    u_tap.check_paused_scans();
    u_tap.load_ir(IR_BYPASS);
    u_tap.reset_by_tms();
    u_tap.check_idcode();

    // In scan mode the synchronized resets are held inactive
    u_tap.load_ir(IR_SCAN_MODE);
    u_tap.check_bypass("SCAN_MODE");
    test_mode_expected = 1'b1;
    @(core_sample);
    #0.19;
    core_rst_n = 1'b0;
    repeat (100) begin
      @(core_sample);
      if (!seed_ready || !hit_ready) begin
        fail($sformatf("SCAN_MODE: core_rst_n reached the ports, seed_ready %0b hit_ready %0b",
                       seed_ready, hit_ready));
        break;
      end
    end
    core_rst_n = 1'b1;
    core_cycles(10);
    test_mode_expected = 1'b0;
    u_tap.load_ir(IR_BYPASS);
    @(core_sample);
    #0.23;
    pulse_core_reset("core_rst_n after SCAN_MODE");

    // Capture straight to Update: the IR takes 0101, which acts as BYPASS,
    // and BIST_CTRL updated with its captured 0 starts nothing
    u_tap.scan_empty(1'b1);
    u_tap.check_bypass("IR updated from its capture");
    u_tap.load_ir(IR_BIST_CTRL);
    u_tap.scan_empty(1'b0);
    u_tap.bist_status(status);
    if (status != 16'h0000) begin
      fail($sformatf("BIST status %04h after BIST_CTRL was updated without a shift, expected 0000", status));
    end

    // BIST on the idle core
    u_tap.bist_start();
    u_tap.bist_status(status);
    if (!status[BIST_RUNNING] || status[BIST_DONE]) begin
      fail($sformatf("BIST status %04h right after the request, expected running", status));
    end
    u_tap.bist_start();

    // Beats wait at the ports through the run and go in the first cycle after it
    start_pass(16'h0000);
    owned = 1'b0;
    reads = 0;
    while (!owned && reads < 20) begin
      u_ring.read(NODE_TOP, REG_STATUS, data);
      owned = data[STATUS_BIST];
      reads++;
    end
    if (!owned) begin
      fail("status bit 3 never read 1 during the BIST run");
    end
    wait_bist_done(40, status);
    check_bist_pass(status, "BIST through the TAP");

    // Traffic after the run, with the status kept until a core reset
    finish_pass("small after BIST");
    u_tap.bist_status(status);
    check_bist_pass(status, "BIST status read again");
    @(core_sample);
    #0.31;
    pulse_core_reset("core_rst_n after BIST");
    u_tap.bist_status(status);
    if (status != 16'h0000) begin
      fail($sformatf("BIST status %04h after core_rst_n, expected 0000", status));
    end
    u_tap.load_ir(IR_IDCODE);
    u_tap.check_idcode();
  endtask

  // BIST requested twice in mid-stream, with BIST_CTRL already in the
  // instruction register. Each stream may go on only to the close of the
  // newest event started on either stream, then both ports stay quiet for at
  // least the 2,560 operations of March C-, and every accepted seed must still
  // get its result.
  localparam int MARCH_CYCLES = 10 * 256;

  bit         bist_window;
  logic [3:0] bist_newest;
  int         bist_quiet;
  int         bist_longest_quiet;
  int         bist_seed_stop;
  int         bist_hit_stop;

  function automatic void check_bist_window();
    bit seed_beyond;
    bit hit_beyond;
    if (bist_window) begin
      if ((seed_valid && seed_ready) || (hit_valid && hit_ready)) begin
        bist_quiet = 0;
      end else begin
        bist_quiet++;
        if (bist_quiet > bist_longest_quiet) begin
          bist_longest_quiet = bist_quiet;
        end
        if (bist_quiet == MARCH_CYCLES && bist_seed_stop < 0) begin
          bist_seed_stop = seed_next;
          bist_hit_stop  = hit_next;
        end
      end
      seed_beyond = seed_valid && seed_ready && event_ahead(bist_newest, seed_event) inside {[2:8]};
      hit_beyond  = hit_valid && hit_ready && event_ahead(bist_newest, hit_event) inside {[2:8]};
      if (bist_longest_quiet < MARCH_CYCLES && (seed_beyond || hit_beyond)) begin
        fail($sformatf("%s of event %0d taken after a BIST request at event %0d, before the run",
                       seed_beyond ? "seed" : "hit beat", seed_beyond ? seed_event : hit_event,
                       bist_newest));
      end
    end
  endfunction

  // Select-DR, Capture-DR, Shift-DR, a 1 into Exit1-DR, then Update-DR,
  // which requests the run at the next falling edge
  task automatic request_bist();
    logic bit_out;
    u_tap.step(1'b1, 1'b0, bit_out);
    u_tap.step(1'b0, 1'b0, bit_out);
    u_tap.step(1'b0, 1'b0, bit_out);
    u_tap.step(1'b1, 1'b1, bit_out);
    u_tap.step(1'b1, 1'b0, bit_out);
    u_tap.step(1'b0, 1'b0, bit_out);
  endtask

  task automatic bist_in_stream(input string what);
    logic [15:0] status;
    int seeds_before;
    int hits_before;

    request_bist();
    bist_newest = (event_ahead(seed_event_taken, hit_event_taken) inside {[1:7]}) ? hit_event_taken
                                                                                   : seed_event_taken;
    seeds_before = seeds_taken;
    hits_before  = hits_taken;
    bist_quiet   = 0;
    bist_longest_quiet = 0;
    bist_seed_stop = -1;
    bist_hit_stop  = -1;
    bist_window  = 1'b1;
    $display("cycle %0d: %s: BIST requested, newest event %0d (seeds at %0d, hits at %0d)", core_cycle,
             what, bist_newest, seed_event_taken, hit_event_taken);
    wait_bist_done(60, status);
    bist_window = 1'b0;
    check_bist_pass(status, what);
    if (bist_longest_quiet < MARCH_CYCLES) begin
      fail($sformatf("%s: the ports were never quiet for a whole March C- run, %0d cycles at most",
                     what, bist_longest_quiet));
    end

    // No seed event may have beats on both sides of the run
    if (bist_seed_stop > seed_first && bist_seed_stop < seed_end &&
        beat_event(bist_seed_stop) == beat_event(bist_seed_stop - 1) &&
        !beat_last(bist_seed_stop - 1) && !beat_empty(bist_seed_stop - 1)) begin
      fail($sformatf("%s: seed beats %0d and %0d of event %0d were taken on either side of the BIST run",
                     what, bist_seed_stop - 1, bist_seed_stop, beat_event(bist_seed_stop)));
    end
    u_tap.load_ir(IR_BIST_CTRL);
    $display("%0.3f ns: %s: BIST done, %0d seed and %0d hit beats taken after the request, ports quiet for %0d cycles from seed beat %0d and hit beat %0d, %0d results so far",
             $realtime, what, seeds_taken - seeds_before, hits_taken - hits_before, bist_longest_quiet,
             bist_seed_stop, bist_hit_stop, results_got);
  endtask

  task automatic run_bist_midstream();
    power_on();
    load_case("workload");
    configure();
    ready_mode      = READY_RANDOM;
    // At 40 % the result port takes about as many results as the tiles give,
    // so a tile's next result often meets the take of the one before it
    ready_stall_pct = 40;
    bist_window     = 1'b0;
    u_tap.load_ir(IR_BIST_CTRL);
    start_pass(16'h0000);
    wait_results(80);
    bist_in_stream("BIST after 80 results");
    finish_pass("workload around a BIST run");

    start_pass(pick_tag_flip());
    wait_results(5);
    bist_in_stream("BIST early in the second pass");
    finish_pass("workload around a second BIST run");
    stop_in_open_events();
  endtask

  // A seed beat of a new event also closes the open one. After a BIST
  // request it waits at the port through the run, so the seed port takes no
  // beat of the new event before it. One trial for each event number, with no
  // hits, each ended by a core reset.
  task automatic stop_in_open_events();
    int         seed_begin;
    int         taken;
    logic [3:0] open_event;
    for (int number = 0; number < 16; number++) begin
      open_event = 4'(number - ((number == 0) ? 2 : 1));
      seed_begin = n_seeds;
      add_seed_beat(open_event, 1'b0, 1'b0, 16'hD000 + 16'(8 * number), 1'b0);
      add_seed_beat(open_event, 1'b0, 1'b0, 16'hD001 + 16'(8 * number), 1'b0);
      add_seed_beat(4'(number), 1'b0, 1'b0, 16'hD002 + 16'(8 * number), 1'b0);
      add_seed_beat(4'(number), 1'b0, 1'b0, 16'hD003 + 16'(8 * number), 1'b0);
      add_seed_beat(4'(number), 1'b1, 1'b0, 16'hD004 + 16'(8 * number), 1'b0);
      start_range(16'h0000, seed_begin, seed_begin + 2, n_hits, n_hits);
      while (seed_next != seed_end) begin
        @(core_sample);
      end
      request_bist();
      core_cycles(60);
      start_range(16'h0000, seed_begin + 2, seed_begin + 5, n_hits, n_hits);
      core_cycles(40);
      taken = seed_next - (seed_begin + 2);
      if (taken != 0) begin
        fail($sformatf("BIST requested in open seed event %0d: %0d beats of event %0d taken, expected none",
                       open_event, taken, number));
      end
      abandon_pass();
      @(core_sample);
      #0.29;
      pulse_core_reset($sformatf("core_rst_n after a BIST stop at event %0d", open_event));
    end
  endtask

  // Events closed only by a changed event number on both streams. The
  // closing flags are dropped from every event but the last of the case. A
  // missing flag is no error, so the expected results stand.
  task automatic drop_closing_flags();
    for (int i = 0; i + 1 < n_seeds; i++) begin
      if (beat_last(i) && beat_event(i + 1) != beat_event(i)) begin
        case_seeds[i][100] = 1'b0;
      end
    end
    for (int i = 0; i + 1 < n_hits; i++) begin
      if (case_hits[i][132] && case_hits[i + 1][131:128] != case_hits[i][131:128]) begin
        case_hits[i][132] = 1'b0;
      end
    end
  endtask

  // BIST in mid-stream where an event closes only when the next event's
  // first beat arrives. That beat must wait at the port through the run and
  // then open its event, so no seed is lost or answered with an error.
  task automatic run_bist_midstream_nolast();
    power_on();
    load_case("workload");
    drop_closing_flags();
    configure();
    ready_mode      = READY_RANDOM;
    ready_stall_pct = 40;
    bist_window     = 1'b0;
    u_tap.load_ir(IR_BIST_CTRL);
    start_pass(16'h0000);
    wait_results(80);
    bist_in_stream("BIST after 80 results, no closing flags");
    finish_pass("workload without closing flags around a BIST run");

    start_pass(pick_tag_flip());
    wait_results(5);
    bist_in_stream("BIST early in the second pass, no closing flags");
    finish_pass("workload without closing flags around a second BIST run");
    ready_mode = READY_ALWAYS;
    stop_at_number_change(4'd8, 1'b0, 1'b1);
    stop_at_number_change(4'd10, 1'b1, 1'b0);
    stop_at_number_change(4'd12, 1'b0, 1'b0);
    stop_at_number_change(4'd15, 1'b0, 1'b0);
  endtask

  // Every beat of an event, with its closing flags as given, then a BIST
  // request, then a three-seed event that closes it. Each seed finds the
  // straight track.
  task automatic stop_at_number_change(input logic [3:0] number, input bit seed_close, input bit hit_close);
    int seed_begin;
    int hit_begin;
    int seed_split;
    int hit_split;
    string what;
    what       = $sformatf("BIST stop in event %0d, seed_last %0b, hit_last %0b", number, seed_close, hit_close);
    seed_begin = n_seeds;
    hit_begin  = n_hits;
    add_pairless_event(number, -1, 2, 16'hC000 + 16'(16 * number), seed_close, hit_close);
    seed_split = n_seeds;
    hit_split  = n_hits;
    add_pairless_event(number + 4'd1, -1, 3, 16'hC008 + 16'(16 * number));
    bist_stop_trial(what, seed_begin, hit_begin, seed_split, hit_split);
  endtask

  // ==========================================================================
  // Runs: BIST stop against a skipped or older event number
  // ==========================================================================

  int skip_errors;

  function automatic void check_waiting_beat(input string what, input string port, input logic [3:0] number,
                                             input int results_before);
    if (bist_longest_quiet < MARCH_CYCLES) begin
      fail($sformatf("%s: %s beat of event %0d taken before the BIST run, ports quiet for %0d cycles at most",
                     what, port, number, bist_longest_quiet));
    end else if (results_got < results_before) begin
      fail($sformatf("%s: %s beat of event %0d taken with %0d of %0d earlier results still owed", what, port,
                     number, results_before - results_got, results_before));
    end else if (verbose) begin
      $display("cycle %0d: %s: waiting %s beat of event %0d taken after the run", core_cycle, what, port,
               number);
    end
  endfunction

  // The first beat of each stream after the split may go only once the
  // ports have been quiet for a whole March C- run and every result of the
  // events before it has left
  task automatic watch_waiting_beats(input string what, input int seed_split, input int hit_split,
                                     input int results_before);
    bit seed_seen;
    bit hit_seen;
    seed_seen = 1'b0;
    hit_seen  = 1'b0;
    while (!seed_seen || !hit_seen) begin
      @(core_sample);
      if (!seed_seen && seed_next > seed_split) begin
        seed_seen = 1'b1;
        check_waiting_beat(what, "seed", beat_event(seed_split), results_before);
      end
      if (!hit_seen && hit_next > hit_split) begin
        hit_seen = 1'b1;
        check_waiting_beat(what, "hit", case_hits[hit_split][131:128], results_before);
      end
    end
  endtask

  // The beats before the split are taken, then BIST is requested, and 60
  // cycles later the next event is offered on both streams
  task automatic bist_stop_trial(input string what, input int seed_begin, input int hit_begin,
                                 input int seed_split, input int hit_split);
    start_range(16'h0000, seed_begin, seed_split, hit_begin, hit_split);
    while (seed_next != seed_end || hit_next != hit_end) begin
      @(core_sample);
    end
    fork
      bist_in_stream(what);
      begin
        while (!bist_window) begin
          @(core_sample);
        end
        core_cycles(60);
        extend_range(n_seeds, n_hits);
      end
      watch_waiting_beats(what, seed_split, hit_split, results_due);
    join
    finish_pass(what);
  endtask

  // Hits of the stop event never come, and the next hit beat is numbered
  // ahead of it. That beat waits at the port and closes the hit event left
  // open before the stop event, if there is one. The stop event's two seeds
  // get event_error.
  task automatic hits_skip_stop_event(input logic [3:0] number, input int ahead, input bit older_open,
                                      input bit seed_close, input logic [15:0] tag);
    int         seed_begin;
    int         hit_begin;
    int         seed_split;
    int         hit_split;
    logic [3:0] next_number;
    string      what;
    next_number = number + 4'(ahead);
    what        = $sformatf("hits skip stop event %0d for %0d, seed_last %0b, %s", number, next_number,
                            seed_close, older_open ? "older hit event open" : "no hit event open");
    seed_begin  = n_seeds;
    hit_begin   = n_hits;
    if (older_open) begin
      add_pairless_event(number - 4'd1, -1, 2, tag, 1'b1, 1'b0);
    end
    add_seed_beat(number, 1'b0, 1'b0, tag + 16'd2, 1'b1);
    add_seed_beat(number, seed_close, 1'b0, tag + 16'd3, 1'b1);
    skip_errors += 2;
    seed_split = n_seeds;
    hit_split  = n_hits;
    add_pairless_event(next_number, -1, 3, tag + 16'd4);
    bist_stop_trial(what, seed_begin, hit_begin, seed_split, hit_split);
  endtask

  // The next event is numbered 9 to 15 after the stop event, which is older
  // in modulo-16 terms. While the stop event is open on a stream, that
  // stream's beat of the next event must still wait at the port and close
  // the stop event there.
  task automatic older_number_in_stop_event(input logic [3:0] number, input int after, input bit seed_close,
                                            input bit hit_close, input logic [15:0] tag);
    int         seed_begin;
    int         hit_begin;
    int         seed_split;
    int         hit_split;
    logic [3:0] next_number;
    string      what;
    next_number = number + 4'(after);
    what        = $sformatf("event %0d after open stop event %0d, seed_last %0b, hit_last %0b", next_number,
                            number, seed_close, hit_close);
    seed_begin  = n_seeds;
    hit_begin   = n_hits;
    add_pairless_event(number, -1, 2, tag, seed_close, hit_close);
    seed_split = n_seeds;
    hit_split  = n_hits;
    add_pairless_event(next_number, -1, 3, tag + 16'd4);
    bist_stop_trial(what, seed_begin, hit_begin, seed_split, hit_split);
  endtask

  // Event numbers rise from trial to trial, as a sender's would, so that the
  // newest event at each request is the one that the trial has just opened
  task automatic run_bist_skip();
    power_on();
    load_case("workload");
    configure();
    ready_mode  = READY_ALWAYS;
    bist_window = 1'b0;
    skip_errors = 0;
    u_tap.load_ir(IR_BIST_CTRL);

    // Hits skip the stop event
    hits_skip_stop_event(4'd1, 1, 1'b0, 1'b1, 16'hB000);
    hits_skip_stop_event(4'd4, 3, 1'b1, 1'b0, 16'hB010);
    hits_skip_stop_event(4'd8, 8, 1'b0, 1'b0, 16'hB020);
    hits_skip_stop_event(4'd2, 5, 1'b1, 1'b1, 16'hB030);

    // Next event 9 to 15 after the open stop event
    older_number_in_stop_event(4'd8, 9, 1'b0, 1'b1, 16'hB040);
    older_number_in_stop_event(4'd3, 12, 1'b1, 1'b0, 16'hB050);
    older_number_in_stop_event(4'd0, 15, 1'b0, 1'b0, 16'hB060);
    older_number_in_stop_event(4'd2, 10, 1'b0, 1'b0, 16'hB070);

    u_ring.read_check(NODE_TOP, REG_ERRORS, 16'(skip_errors), "errors register");
    u_ring.read_check(NODE_TOP, REG_STATUS, 16'h0002, "status register");
  endtask

  // ==========================================================================
  // Runs: BIST with stuck SRAM bits
  // ==========================================================================

  // First failure of March C- for the +sram_fault list. A bit stuck at 1 fails
  // the read of 0 in up(r0,w1) and a bit stuck at 0 the read of 1 in
  // up(r1,w0), both at the fault's address, so the earliest read wins, then
  // the lowest SRAM number {buffer, copy, layer}. Bank b holds copy b / 4 of
  // layer b % 4, and its g_sram[k] is buffer k.
  function automatic bit expected_bist_failure(output logic [3:0] index, output logic [7:0] address,
                                               output int count);
    sram_fault_list_t faults;
    int bank_at;
    int buffer_at;
    int number;
    int key;
    int best;
    faults = sram_faults();
    count  = faults.size();
    best   = -1;
    index   = '0;
    address = '0;
    foreach (faults[i]) begin
      bank_at   = text_find(faults[i].path, "u_bank_");
      buffer_at = text_find(faults[i].path, "g_sram[");
      if (bank_at < 0 || buffer_at < 0 || faults[i].address > 255 || faults[i].bit_index > 127) begin
        fail($sformatf("+sram_fault %s:%0d:%0d names no SRAM bit of the form u_bank_B.g_sram[K]",
                       faults[i].path, faults[i].address, faults[i].bit_index));
        return 1'b0;
      end
      number = 8 * faults[i].path.substr(buffer_at + 7, buffer_at + 7).atoi()
             + faults[i].path.substr(bank_at + 7, bank_at + 7).atoi();
      key = (((faults[i].value ? 1 : 2) * 256 + faults[i].address) * 16) + number;
      if (best < 0 || key < best) begin
        best    = key;
        index   = 4'(number);
        address = 8'(faults[i].address);
      end
    end
    return best >= 0;
  endfunction

  real ports_reopened;

  // Time at which seed_ready rises again after the ports close for a BIST run
  task automatic watch_reopen();
    int cycles;
    ports_reopened = -1.0;
    cycles = 0;
    while (seed_ready && cycles < 2000) begin
      @(core_sample);
      cycles++;
    end
    while (!seed_ready && cycles < 20000) begin
      @(core_sample);
      cycles++;
    end
    ports_reopened = seed_ready ? $realtime : 0.0;
  endtask

  task automatic wait_reopen(input string what);
    while (ports_reopened < 0.0) begin
      @(core_sample);
    end
    if (ports_reopened == 0.0) begin
      fatal($sformatf("%s: seed_ready did not close and open again around the BIST run", what));
    end
  endtask

  // BIST through the TAP with stuck bits in one copy of a bank pair and in a
  // second SRAM later in the march, then a run without faults, with a second
  // request arriving in the last cycles of the run
  task automatic run_bist_fault();
    logic [15:0] status;
    logic [15:0] want;
    logic [3:0]  index;
    logic [7:0]  address;
    int          faults;
    real         requested;
    real         span;
    real         target;
    real         late;
    logic        unused;
    power_on();
    load_case("small");
    configure();
    start_pass(16'h0000);
    finish_pass("small");
    check_status_registers();
    check_ring_registers();
    u_tap.check_idcode();

    if (!expected_bist_failure(index, address, faults) || faults == 0) begin
      fatal("bist_fault: the run needs +sram_fault");
    end
    if (sram_fault_matches != faults) begin
      fatal($sformatf("bist_fault: %0d SRAM models took the %0d faults, expected one each", sram_fault_matches,
                      faults));
    end
    want = {2'b00, address, index, 1'b1, 1'b1};

    // Faults on: done, fail, the first failing SRAM and address exactly
    fork
      watch_reopen();
    join_none
    u_tap.bist_start();
    requested = $realtime - 0.5;
    u_tap.bist_status(status);
    if (status != 16'h4000) begin
      fail($sformatf("BIST status %04h right after the request, expected 4000 (running)", status));
    end
    wait_bist_done(60, status);
    if (status != want) begin
      fail($sformatf("BIST with faults: status %04h, expected %04h (done, fail, SRAM %0d, address %0d)", status,
                     want, index, address));
    end
    wait_reopen("BIST with faults");
    span = ports_reopened - requested;
    $display("%0.3f ns: BIST with %0d faults: status %04h, ports open again %0.0f core cycles after the request",
             $realtime, faults, status, span / core_period);

    // Faults off, and a second request whose pulse rises about 40 cycles
    // before the ports open and is held 60 ns longer by a slow tck period
    sram_faults_on = 1'b0;
    fork
      watch_reopen();
    join_none
    u_tap.bist_start();
    requested = $realtime - 0.5;
    target    = requested + span - 40.0 * core_period;
    u_tap.step(1'b1, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, unused);
    u_tap.step(1'b1, 1'b1, unused);
    u_tap.step(1'b0, 1'b0, unused);
    while ($realtime - 0.5 + 4.0 * TCK_PERIOD_NS <= target) begin
      u_tap.step(1'b0, 1'b0, unused);
    end
    u_tap.step(1'b1, 1'b0, unused);
    u_tap.step(1'b1, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, unused);
    tck_stretch_ns = 60.0;
    late = $realtime - 0.5;
    wait_reopen("BIST without faults");
    $display("%0.3f ns: second request %0.0f core cycles before the ports opened", $realtime,
             (ports_reopened - late) / core_period);

    // The request in the run's last cycles starts nothing, and the status of
    // the clean run replaces that of the failing one
    fork
      u_tap.bist_status(status);
      begin
        repeat (3000) begin
          @(core_sample);
          if (!seed_ready) begin
            fail("seed_ready dropped again after the BIST run: the request during the run started another");
            break;
          end
        end
      end
    join
    if (status != 16'h0001) begin
      fail($sformatf("BIST without faults after a failing run: status %04h, expected 0001 (done only)", status));
    end

    start_pass(pick_tag_flip());
    finish_pass("small after the BIST runs");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    errors    = 0;
    seed      = 1;
    test_name = "workload";
    case_root = "tests/cases";
    core_period = 0.66667;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    verbose = $test$plusargs("verbose");
    forced_stall_pct = -1;
    forced_gap_pct   = -1;
    void'($value$plusargs("stall=%d", forced_stall_pct));
    void'($value$plusargs("gaps=%d", forced_gap_pct));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    traffic_loop = 1'b0;
    traffic_busy = 1'b0;
    ring_chatter = 1'b0;
    bist_window  = 1'b0;
    bist_quiet   = 0;
    bist_longest_quiet = 0;
    bist_seed_stop = -1;
    bist_hit_stop  = -1;
    stop_shift   = 1'b0;

    core_phase = 0.1234;
    ring_phase = 1.7771;
    tck_phase  = 3.3313;
    if (test_name == "random_start") begin
      core_phase = 0.05 + real'($urandom_range(1000)) / 1000.0 * core_period;
      ring_phase = real'($urandom_range(7999)) / 1000.0;
      tck_phase  = real'($urandom_range(19999)) / 1000.0;
    end
    $display("run %s: core_clk %0.5f ns, seed %0d", test_name, core_period, seed);

    fork
      run_core_clock();
      run_ring_clock();
      run_tck();
    join_none

    case (test_name)
      "workload":              run_workload();
      "mixed":                 run_mixed();
      "events":                run_events();
      "reset_core":            run_reset_core();
      "reset_ring":            run_reset_ring();
      "reset_tap":             run_reset_tap();
      "reset_all":             run_reset_all();
      "random_start":          run_random_start();
      "commit":                run_commit();
      "tap":                   run_tap();
      "bist_midstream":        run_bist_midstream();
      "bist_midstream_nolast": run_bist_midstream_nolast();
      "bist_skip":             run_bist_skip();
      "bist_fault":            run_bist_fault();
      default:                 fail($sformatf("unknown run %s", test_name));
    endcase
    core_cycles(20);
    finish_run();
  end

  // Run time limit in simulated time
  initial begin
    run_limit_ns = 80000.0;
    void'($value$plusargs("limit_ns=%f", run_limit_ns));
    #(run_limit_ns);
    $display("BENCH FAIL run %s did not finish within %0.0f ns", test_name, run_limit_ns);
    $finish;
  end

endmodule
