// ============================================================================
// tm_gate_core_reset_tb.sv - core netlist outputs known after reset
// ============================================================================

module tm_gate_core_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Minimum reset lengths of the specification
  localparam real CORE_PERIOD_NS = 0.66667;
  localparam real RING_PERIOD_NS = 8.0;
  localparam real TCK_PERIOD_NS  = 20.0;
  localparam real CORE_RESET_NS  = 70.0;
  localparam real RING_RESET_NS  = 70.0;
  localparam real TAP_RESET_NS   = 2.0 * TCK_PERIOD_NS;

  // Long enough for ring_in_ready to open seven ring edges after the release
  localparam real CHECK_NS = 40.0 * RING_PERIOD_NS;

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

  // ---------------------------------------------------------------- clocks
  // Each clock is phased so that a rising edge lies 50 ps ahead of its reset's
  // release at the minimum length. Edges are placed at absolute times, so the
  // core period does not drift by rounding.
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

  // ---------------------------------------------------------------- checks
  int errors = 0;

  function automatic string control_text();
    return $sformatf("seed_ready %b hit_ready %b result_valid %b ring_in_ready %b ring_out_valid %b ring_out_first %b tdo_en %b",
                     seed_ready, hit_ready, result_valid, ring_in_ready, ring_out_valid, ring_out_first, tdo_en);
  endfunction

  task automatic check_controls(input string when);
    if ($isunknown({seed_ready, hit_ready, result_valid, ring_in_ready, ring_out_valid, ring_out_first, tdo_en})) begin
      errors++;
      if (errors <= 20) begin
        $display("GATESIM FAIL %0.3f ns %s: %s", $realtime, when, control_text());
      end
    end
  endtask

  // Data need be known only while its valid is high
  task automatic check_data(input string when);
    if (result_valid === 1'b1 && $isunknown(result_data)) begin
      errors++;
      $display("GATESIM FAIL %0.3f ns %s: result_data %h with result_valid high", $realtime, when, result_data);
    end
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
      errors++;
      $display("GATESIM FAIL %0.3f ns %s: ring_out_data %h with ring_out_valid high", $realtime, when, ring_out_data);
    end
    if (tdo_en === 1'b1 && $isunknown(tdo)) begin
      errors++;
      $display("GATESIM FAIL %0.3f ns %s: tdo %b with tdo_en high", $realtime, when, tdo);
    end
  endtask

  // ---------------------------------------------------------------- resets
  // All three from time 0, each released at its minimum length
  initial begin
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    $display("GATESIM %0.3f ns core_rst_n released", $realtime);
  end

  initial begin
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    $display("GATESIM %0.3f ns ring_rst_n released", $realtime);
  end

  initial begin
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    $display("GATESIM %0.3f ns trst_n released", $realtime);
  end

  // ---------------------------------------------------------------- release latency
  // Shown, not checked: rising edges of each port's clock from the release to its ready
  int core_edges = 0;
  int ring_edges = 0;
  int seed_ready_edge = -1;
  int ring_in_ready_edge = -1;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_edges++;
    end
  end

  always @(posedge seed_ready) begin
    if (core_rst_n && seed_ready_edge < 0) begin
      seed_ready_edge = core_edges;
    end
  end

  always @(posedge ring_in_ready) begin
    if (ring_rst_n && ring_in_ready_edge < 0) begin
      ring_in_ready_edge = ring_edges;
    end
  end

  // ---------------------------------------------------------------- run
  real released;
  real known_from;

  initial begin
    tms            = 1'b1;
    tdi            = 1'b0;
    seed_valid     = 1'b0;
    seed_last      = 1'b0;
    seed_empty     = 1'b0;
    seed_event     = '0;
    seed_data      = '0;
    hit_valid      = 1'b0;
    hit_last       = 1'b0;
    hit_event      = '0;
    hit_data       = '0;
    result_ready   = 1'b1;
    ring_in_valid  = 1'b0;
    ring_in_first  = 1'b0;
    ring_in_data   = '0;
    ring_out_ready = 1'b1;
    scan_en        = 1'b0;
    scan_in        = '0;

    // Shown, not checked: outputs while the resets are asserted
    known_from = -1.0;
    while (!(core_rst_n && ring_rst_n && trst_n)) begin
      @(negedge core_clk);
      if ($isunknown({seed_ready, hit_ready, result_valid, ring_in_ready, ring_out_valid, ring_out_first, tdo_en})) begin
        known_from = -1.0;
      end else if (known_from < 0.0) begin
        known_from = $realtime;
      end
    end
    $display("GATESIM control outputs known in reset from %0.3f ns", known_from);
    $display("GATESIM %0.3f ns first edge after the releases: %s", $realtime, control_text());

    released = $realtime;
    while ($realtime < released + CHECK_NS) begin
      @(negedge core_clk);
      check_controls("after reset");
      check_data("after reset");
    end

    $display("GATESIM seed_ready rose after core_clk edge %0d, ring_in_ready after ring_clk edge %0d of the releases",
             seed_ready_edge, ring_in_ready_edge);
    $display("GATESIM output seed_ready     %b", seed_ready);
    $display("GATESIM output hit_ready      %b", hit_ready);
    $display("GATESIM output result_valid   %b", result_valid);
    $display("GATESIM output ring_in_ready  %b", ring_in_ready);
    $display("GATESIM output ring_out_valid %b", ring_out_valid);
    $display("GATESIM output ring_out_first %b", ring_out_first);
    $display("GATESIM output tdo_en         %b", tdo_en);
    $display("GATESIM output tdo            %b (data)", tdo);
    $display("GATESIM output result_data    %h (data)", result_data);
    $display("GATESIM output ring_out_data  %h (data)", ring_out_data);
    $display("GATESIM output scan_out       %h (data)", scan_out);

    if (errors != 0) begin
      $display("GATESIM FAIL core reset: %0d checks failed", errors);
      $fatal(1, "core reset check failed");
    end
    $display("GATESIM PASS core reset");
    $finish;
  end

endmodule
