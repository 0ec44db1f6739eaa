// ============================================================================
// tm_gate_bist_tb.sv - memory BIST through the TAP on the core netlist
// ============================================================================

module tm_gate_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tm_tb_pkg::*;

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

  initial begin
    string faults_text;
    void'($value$plusargs("expect_fail=%d", expect_fail));
    void'($value$plusargs("expect_sram=%d", expect_sram));
    void'($value$plusargs("expect_address=%d", expect_address));
    faults = sram_faults().size();
    if (!$value$plusargs("sram_fault=%s", faults_text)) begin
      faults_text = "none";
    end
    $display("GATESIM faults %s, expected %s", faults_text,
             expect_fail ? $sformatf("fail at SRAM %0d address %0d", expect_sram, expect_address) : "pass");

    // As many SRAM models matched as stuck bits given, so that no pattern misses the netlist's names
    #1.0;
    if (sram_fault_matches != faults) begin
      fail($sformatf("%0d SRAM models matched %0d +sram_fault entries", sram_fault_matches, faults));
    end

    wait (core_rst_n && ring_rst_n && trst_n);
    #(16.0 * RING_PERIOD_NS);

    tap.check_idcode();
    tap.bist_start();
    requested = $realtime;
    $display("GATESIM %0.3f ns BIST requested through BIST_CTRL", $realtime);

    reads        = 0;
    running_seen = 1'b0;
    do begin
      tap.bist_status(status);
      reads++;
      $display("GATESIM %0.3f ns BIST_STATUS %s", $realtime, status_text(status));
      if ($isunknown(status)) begin
        fail($sformatf("BIST_STATUS has unknown bits: %b", status));
      end
      if (status[BIST_RUNNING] === 1'b1) begin
        running_seen = 1'b1;
      end
    end while (status[BIST_DONE] !== 1'b1 && reads < MAX_READS);

    if (status[BIST_DONE] !== 1'b1) begin
      fail($sformatf("BIST not done after %0d status reads", reads));
    end else begin
      $display("GATESIM BIST done within %0.0f ns of the request", $realtime - requested);
    end
    if (!running_seen) begin
      fail("running never read as 1");
    end
    if (status[BIST_RUNNING] !== 1'b0 || status[15] !== 1'b0) begin
      fail($sformatf("running or bit 15 set with done: %s", status_text(status)));
    end
    if (status[BIST_FAIL] !== 1'(expect_fail)) begin
      fail($sformatf("fail is %b, expected %0d", status[BIST_FAIL], expect_fail));
    end
    if (expect_fail != 0 && (status[5:2] !== 4'(expect_sram) || status[13:6] !== 8'(expect_address))) begin
      fail($sformatf("first failure at SRAM %0d address %0d, expected SRAM %0d address %0d", status[5:2],
                     status[13:6], expect_sram, expect_address));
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
