// ============================================================================
// tm_gate_bist_tb.sv - memory BIST through the TAP on the core netlist
// ============================================================================

module tm_gate_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tm_tb_pkg::*;
  import tm_gate_pkg::*;

  localparam real CORE_PERIOD_NS = 0.66667;
  localparam int  MAX_READS      = 40;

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
  logic         seed_ready;
  logic         hit_ready;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [7:0]   ring_out_data;
  logic [47:0]  scan_out;

  // No traffic: every stream input is idle and the result and ring outputs are always taken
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
    .seed_valid     (1'b0),
    .seed_ready     (seed_ready),
    .seed_last      (1'b0),
    .seed_empty     (1'b0),
    .seed_event     (4'd0),
    .seed_data      (96'd0),
    .hit_valid      (1'b0),
    .hit_ready      (hit_ready),
    .hit_last       (1'b0),
    .hit_event      (4'd0),
    .hit_data       (128'd0),
    .result_valid   (result_valid),
    .result_ready   (1'b1),
    .result_data    (result_data),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (48'd0),
    .scan_out       (scan_out)
  );

  // Every SRAM model gets a monitor of its pins
  bind fakeram_256x128 tm_gate_sram_monitor u_monitor (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in)
  );

  tm_tb_tap tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  // ---------------------------------------------------------------- clocks
  // Each clock is phased so that a rising edge lies 50 ps ahead of its reset's
  // release at the minimum length, at absolute times, as in the reset check
  localparam real CORE_PHASE_NS = CORE_RESET_NS - 0.05 - 104.0 * CORE_PERIOD_NS;
  localparam real RING_PHASE_NS = RING_RESET_NS - 0.05 - 8.0 * RING_PERIOD_NS;
  localparam real TCK_PHASE_NS  = TAP_RESET_NS - 0.05 - TCK_PERIOD_NS;

  task automatic run_clock(ref logic clock, input real phase, input real period);
    clock = 1'b0;
    for (longint k = 0; ; k++) begin
      #(phase + real'(k) * period - $realtime);
      clock = 1'b1;
      #(phase + (real'(k) + 0.5) * period - $realtime);
      clock = 1'b0;
    end
  endtask

  initial run_clock(core_clk, CORE_PHASE_NS, CORE_PERIOD_NS);
  initial run_clock(ring_clk, RING_PHASE_NS, RING_PERIOD_NS);
  initial run_clock(tck, TCK_PHASE_NS, TCK_PERIOD_NS);

  // ---------------------------------------------------------------- resets
  initial begin
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
  end

  initial begin
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
  end

  // ---------------------------------------------------------------- expected timing
  // Core edges of a run on an idle core, counted from the first core_clk edge
  // after the TCK edge that leaves Update-DR with BIST_CTRL at 1. RUN starts
  // after the request synchronizer (2), the start (1), the dispatch quiesce
  // (12) and the grant (1). Each operation passes three registers before the
  // SRAM takes it, and done follows the last one after BIST_LAT + 1 edges.
  localparam int RUN_EDGE          = 2 + 1 + 12 + 1;
  localparam int FIRST_ACCESS_EDGE = RUN_EDGE + 4;
  localparam int DONE_EDGE         = RUN_EDGE + OPERATIONS + 5;
  localparam real CLOCK_TO_Q_NS    = 0.010;

  function automatic real core_edge_ns(input longint k);
    return CORE_PHASE_NS + real'(k) * CORE_PERIOD_NS;
  endfunction

  function automatic real tck_edge_ns(input longint k);
    return TCK_PHASE_NS + real'(k) * TCK_PERIOD_NS;
  endfunction

  function automatic longint core_edge_after(input real time_ns);
    return longint'($floor((time_ns - CORE_PHASE_NS) / CORE_PERIOD_NS)) + 1;
  endfunction

  function automatic longint tck_edge_after(input real time_ns);
    return longint'($floor((time_ns - TCK_PHASE_NS) / TCK_PERIOD_NS)) + 1;
  endfunction

  function automatic longint nearest_core_edge(input real time_ns);
    return longint'((time_ns - CORE_PHASE_NS) / CORE_PERIOD_NS);
  endfunction

  // TCK edge at which the TAP's synchronized done rises for done at core edge n of a run
  function automatic longint done_tck_edge(input longint first_edge, input int n);
    return tck_edge_after(core_edge_ns(first_edge + n - 1) + CLOCK_TO_Q_NS) + 1;
  endfunction

  // ---------------------------------------------------------------- run
  int          errors = 0;
  int          faults;
  int          reads;
  bit          running_seen;
  logic [15:0] status;
  real         requested;

  // Expected result: +expect_fail=0|1, and with a failure +expect_sram=N +expect_address=A
  int expect_fail    = 0;
  int expect_sram    = 0;
  int expect_address = 0;

  function automatic string status_text(input logic [15:0] value);
    return $sformatf("%04h (done %b fail %b sram %0d address %0d running %b)", value, value[BIST_DONE],
                     value[BIST_FAIL], value[5:2], value[13:6], value[BIST_RUNNING]);
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("GATESIM FAIL %0.3f ns %s", $realtime, text);
  endtask

  // Entries of a comma-separated plusarg list
  function automatic int list_entries(input string name);
    string text;
    int    count;
    if (!$value$plusargs({name, "=%s"}, text)) begin
      return 0;
    end
    count = 1;
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == ",") begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string plusarg_text(input string name);
    string text;
    if (!$value$plusargs({name, "=%s"}, text)) begin
      text = "none";
    end
    return text;
  endfunction

  // done, fail and the first failure against the plusargs
  task automatic check_result(input logic [15:0] value);
    if (value[BIST_RUNNING] !== 1'b0 || value[15] !== 1'b0) begin
      fail($sformatf("running or bit 15 set with done: %s", status_text(value)));
    end
    if (value[BIST_FAIL] !== 1'(expect_fail)) begin
      fail($sformatf("fail is %b, expected %0d", value[BIST_FAIL], expect_fail));
    end
    if (expect_fail != 0 && (value[5:2] !== 4'(expect_sram) || value[13:6] !== 8'(expect_address))) begin
      fail($sformatf("first failure at SRAM %0d address %0d, expected SRAM %0d address %0d", value[5:2],
                     value[13:6], expect_sram, expect_address));
    end
  endtask

  // BIST_STATUS with its Capture-DR on TCK edge k, the third rising edge of the read
  task automatic status_at_edge(input longint k, output logic [15:0] value);
    longint next;
    next = tck_edge_after($realtime);
    if (tap.instruction != IR_BIST_STATUS || k - 2 < next) begin
      fail($sformatf("no BIST_STATUS capture can be placed at tck edge %0d", k));
    end
    tap.idle(int'(k - 2 - next));
    tap.bist_status(value);
    $display("GATESIM %0.3f ns BIST_STATUS captured at tck edge %0d: %s", $realtime, k, status_text(value));
  endtask

  // Every SRAM took exactly one more March C- run, in the expected edges
  task automatic check_sram_pins(input int run, input longint first_edge);
    longint first;
    longint last;
    for (int s = 0; s < SRAMS; s++) begin
      first = nearest_core_edge(sram_first_ns[s]) - first_edge + 1;
      last  = nearest_core_edge(sram_last_ns[s]) - first_edge + 1;
      if (sram_accesses[s] != run * OPERATIONS || sram_errors[s] != 0) begin
        fail($sformatf("SRAM %0d: %0d accesses after run %0d, %0d out of March C- order", s, sram_accesses[s],
                       run, sram_errors[s]));
      end else if (first != FIRST_ACCESS_EDGE || last != FIRST_ACCESS_EDGE + OPERATIONS - 1) begin
        fail($sformatf("SRAM %0d: run %0d took edges %0d to %0d, expected %0d to %0d", s, run, first, last,
                       FIRST_ACCESS_EDGE, FIRST_ACCESS_EDGE + OPERATIONS - 1));
      end
    end
    $display("GATESIM run %0d at the SRAM pins: %0d accesses at each of %0d SRAMs, core edges %0d to %0d",
             run, sram_accesses[0] - (run - 1) * OPERATIONS, SRAMS,
             nearest_core_edge(sram_first_ns[0]) - first_edge + 1,
             nearest_core_edge(sram_last_ns[0]) - first_edge + 1);
  endtask

  initial begin
    longint first_edge;
    longint done_edge;
    longint window_first;
    longint window_last;

    void'($value$plusargs("expect_fail=%d", expect_fail));
    void'($value$plusargs("expect_sram=%d", expect_sram));
    void'($value$plusargs("expect_address=%d", expect_address));
    faults = sram_faults().size() + list_entries("sram_address_fault");
    $display("GATESIM faults %s, address faults %s, expected %s", plusarg_text("sram_fault"),
             plusarg_text("sram_address_fault"),
             expect_fail ? $sformatf("fail at SRAM %0d address %0d", expect_sram, expect_address) : "pass");
    $display("GATESIM expected: first access at core edge %0d, %0d operations, done at core edge %0d",
             FIRST_ACCESS_EDGE, OPERATIONS, DONE_EDGE);

    // As many SRAM models matched as faults given, so that no pattern misses the netlist's names
    #1.0;
    if (sram_fault_matches != faults) begin
      fail($sformatf("%0d SRAM models matched %0d fault entries", sram_fault_matches, faults));
    end
    if (monitors_placed != SRAMS) begin
      fail($sformatf("%0d SRAM monitors placed, expected %0d", monitors_placed, SRAMS));
    end

    wait (core_rst_n && ring_rst_n && trst_n);
    monitors_armed = 1'b1;
    #(16.0 * RING_PERIOD_NS);

    tap.check_idcode();

    // Two runs. The first captures the status at the last TCK edge before
    // done can show, the second at the edge where it must show.
    for (int run = 1; run <= 2; run++) begin
      tap.bist_start();
      requested  = tck_edge_ns(tck_edge_after($realtime) - 1);
      first_edge = core_edge_after(requested + CLOCK_TO_Q_NS);
      done_edge  = done_tck_edge(first_edge, DONE_EDGE);
      window_first = DONE_EDGE;
      while (done_tck_edge(first_edge, int'(window_first) - 1) == done_edge) window_first--;
      window_last = DONE_EDGE;
      while (done_tck_edge(first_edge, int'(window_last) + 1) == done_edge) window_last++;
      $display("GATESIM %0.3f ns run %0d requested through BIST_CTRL at tck edge %0d", $realtime, run,
               tck_edge_after(requested) - 1);
      $display("GATESIM run %0d: done expected through the TAP from tck edge %0d, which holds for done at core edges %0d to %0d",
               run, done_edge + 1, window_first, window_last);

      // done and fail clear when a run starts
      tap.bist_status(status);
      $display("GATESIM %0.3f ns BIST_STATUS %s", $realtime, status_text(status));
      if (status !== 16'h4000) begin
        fail($sformatf("status early in run %0d is %s, expected running alone", run, status_text(status)));
      end
      running_seen = status[BIST_RUNNING] === 1'b1;

      if (run == 1) begin
        status_at_edge(done_edge, status);
        if (status !== 16'h4000) begin
          fail($sformatf("status at tck edge %0d is %s, expected running alone", done_edge, status_text(status)));
        end
        reads = 0;
        do begin
          tap.bist_status(status);
          reads++;
          $display("GATESIM %0.3f ns BIST_STATUS %s", $realtime, status_text(status));
          if ($isunknown(status)) begin
            fail($sformatf("BIST_STATUS has unknown bits: %b", status));
          end
        end while (status[BIST_DONE] !== 1'b1 && reads < MAX_READS);
      end else begin
        status_at_edge(done_edge + 1, status);
      end

      if (status[BIST_DONE] !== 1'b1) begin
        fail($sformatf("BIST not done in run %0d: %s", run, status_text(status)));
      end else begin
        $display("GATESIM run %0d done, read %0.0f ns after the request", run, $realtime - requested);
      end
      if (!running_seen) begin
        fail("running never read as 1");
      end
      check_result(status);
      check_sram_pins(run, first_edge);
    end

    // done and the fields hold until the next request
    #(4.0 * TCK_PERIOD_NS);
    begin
      logic [15:0] again;
      tap.bist_status(again);
      $display("GATESIM %0.3f ns BIST_STATUS %s", $realtime, status_text(again));
      if (again !== status) begin
        fail($sformatf("status changed from %04h to %04h after done", status, again));
      end
    end

    // The TAP driver counts its own failures (IDCODE, instruction capture)
    if (tap.errors != 0) begin
      fail($sformatf("%0d TAP driver checks failed", tap.errors));
    end

    if (errors != 0) begin
      $display("GATESIM FAIL BIST: %0d checks failed", errors);
      $fatal(1, "BIST check failed");
    end
    $display("GATESIM PASS BIST %s", expect_fail ? $sformatf("fail at SRAM %0d address %0d", expect_sram,
             expect_address) : "clean");
    $finish;
  end

endmodule
