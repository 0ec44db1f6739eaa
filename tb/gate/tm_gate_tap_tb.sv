// ============================================================================
// tm_gate_tap_tb.sv - TAP instructions on the core netlist
// ============================================================================

module tm_gate_tap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tm_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 0.66667;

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
  // Held for the minimum lengths from time 0, then driven by the checks
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    fork
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(RING_RESET_NS) ring_rst_n = 1'b1;
      #(TAP_RESET_NS) trst_n = 1'b1;
    join
  end

  // ---------------------------------------------------------------- port readiness
  // Last change of each ready output
  real seed_rise_ns = -1.0;
  real seed_fall_ns = -1.0;
  real hit_fall_ns  = -1.0;
  real ring_rise_ns = -1.0;
  real ring_fall_ns = -1.0;

  always @(posedge seed_ready)    seed_rise_ns = $realtime;
  always @(negedge seed_ready)    seed_fall_ns = $realtime;
  always @(negedge hit_ready)     hit_fall_ns  = $realtime;
  always @(posedge ring_in_ready) ring_rise_ns = $realtime;
  always @(negedge ring_in_ready) ring_fall_ns = $realtime;

  // ---------------------------------------------------------------- checks
  localparam logic [63:0] PATTERN = 64'h0000_0000_0000_B38D;

  // Test mode shows at the ports only through the reset synchronizers, so the
  // resets are held asserted while it changes: ready rises when test mode
  // starts and falls as soon as it ends
  localparam int ENTRY_CORE_EDGES = 8;
  localparam int ENTRY_RING_EDGES = 8;
  localparam real EXIT_NS         = 0.1;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("GATESIM FAIL %0.3f ns %s", $realtime, text);
  endtask

  function automatic longint tck_edge_after(input real time_ns);
    return longint'($floor((time_ns - TCK_PHASE_NS) / TCK_PERIOD_NS)) + 1;
  endfunction

  // Time of the last rising TCK edge, at which the last scan left Update
  function automatic real last_tck_edge_ns();
    return TCK_PHASE_NS + real'(tck_edge_after($realtime) - 1) * TCK_PERIOD_NS;
  endfunction

  function automatic bit all_ready();
    return seed_ready === 1'b1 && hit_ready === 1'b1 && ring_in_ready === 1'b1;
  endfunction

  function automatic bit none_ready();
    return seed_ready === 1'b0 && hit_ready === 1'b0 && ring_in_ready === 1'b0;
  endfunction

  function automatic string ready_text();
    return $sformatf("seed_ready %b hit_ready %b ring_in_ready %b", seed_ready, hit_ready, ring_in_ready);
  endfunction

  // An instruction scan, with the capture checked against IEEE 1149.1 (01 in
  // the two low bits) and against the interface's own value
  task automatic load_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap.shifted_ir = code;
    tap.scan(1'b1, 4, 64'(code), captured);
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("instruction register captured %04b, IEEE 1149.1 requires 01 in bits 1:0", captured[3:0]));
    end
    if (captured[3:0] !== IR_CAPTURE) begin
      fail($sformatf("instruction register captured %04b, expected %04b", captured[3:0], IR_CAPTURE));
    end
  endtask

  // The reset instruction: a 32-bit IDCODE with bit 0 set and a manufacturer code other than 0x7F
  task automatic check_idcode_register(input string after);
    logic [63:0] value;
    tap.scan(1'b0, 48, PATTERN, value);
    if (value[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE after %s read %08h, expected %08h", after, value[31:0], IDCODE));
    end
    if (value[0] !== 1'b1 || value[11:1] === 11'h07F) begin
      fail($sformatf("IDCODE %08h breaks IEEE 1149.1: bit 0 must be 1 and bits 11:1 not 0x7F", value[31:0]));
    end
    if (value[47:32] !== PATTERN[15:0]) begin
      fail($sformatf("IDCODE register after %s is not 32 bits: shifted %04h behind it, expected %04h", after,
                     value[47:32], PATTERN[15:0]));
    end
    $display("GATESIM %0.3f ns IDCODE after %s: %08h", $realtime, after, value[31:0]);
  endtask

  task automatic check_status_register(input logic [15:0] expected);
    logic [63:0] value;
    tap.scan(1'b0, 32, PATTERN, value);
    if (value[15:0] !== expected) begin
      fail($sformatf("BIST_STATUS read %04h, expected %04h", value[15:0], expected));
    end
    if (value[31:16] !== PATTERN[15:0]) begin
      fail($sformatf("BIST_STATUS register is not 16 bits: shifted %04h behind it, expected %04h", value[31:16],
                     PATTERN[15:0]));
    end
  endtask

  // Test mode starts at the edge that leaves Update-IR with SCAN_MODE
  task automatic enter_scan_mode(input string when);
    real edge_ns;
    real core_edges;
    real ring_edges;
    if (!none_ready()) begin
      fail($sformatf("%s: ports ready before SCAN_MODE with the resets asserted: %s", when, ready_text()));
    end
    load_instruction(IR_SCAN_MODE);
    edge_ns = last_tck_edge_ns();
    #((ENTRY_RING_EDGES + 1) * RING_PERIOD_NS);
    core_edges = (seed_rise_ns - edge_ns) / CORE_PERIOD_NS;
    ring_edges = (ring_rise_ns - edge_ns) / RING_PERIOD_NS;
    if (!all_ready() || seed_rise_ns < edge_ns || ring_rise_ns < edge_ns ||
        core_edges > ENTRY_CORE_EDGES || ring_edges > ENTRY_RING_EDGES) begin
      fail($sformatf("%s: SCAN_MODE entry at %0.3f ns, %s, seed_ready rose at %0.3f ns and ring_in_ready at %0.3f ns",
                     when, edge_ns, ready_text(), seed_rise_ns, ring_rise_ns));
    end else begin
      $display("GATESIM %0.3f ns SCAN_MODE entered %s: ports ready %0.1f core periods and %0.1f ring periods later",
               edge_ns, when, core_edges, ring_edges);
    end
  endtask

  // Ports closed within EXIT_NS of the event that ends test mode, and not before it
  task automatic check_exit(input string how, input real event_ns);
    real last_fall;
    #(EXIT_NS);
    last_fall = seed_fall_ns;
    if (hit_fall_ns > last_fall) last_fall = hit_fall_ns;
    if (ring_fall_ns > last_fall) last_fall = ring_fall_ns;
    if (!none_ready() || seed_fall_ns < event_ns || hit_fall_ns < event_ns || ring_fall_ns < event_ns ||
        last_fall > event_ns + EXIT_NS) begin
      fail($sformatf("ports not closed by %s at %0.3f ns: %s, falls at %0.3f, %0.3f and %0.3f ns", how, event_ns,
                     ready_text(), seed_fall_ns, hit_fall_ns, ring_fall_ns));
    end else begin
      $display("GATESIM %0.3f ns ports closed by %s %0.0f ps later", event_ns, how,
               (last_fall - event_ns) * 1000.0);
    end
  endtask

  initial begin
    logic [15:0] status;
    logic [3:0]  spare [4];
    real         event_ns;

    wait (core_rst_n && ring_rst_n && trst_n);
    #(16.0 * RING_PERIOD_NS);
    tap.checking = 1'b1;

    // ------------------------------------------------------------ IDCODE and the instruction register
    check_idcode_register("trst_n");

    load_instruction(IR_IDCODE);
    check_idcode_register("IDCODE loaded");

    load_instruction(IR_BYPASS);
    tap.check_bypass("BYPASS");
    tap.reset_by_tms();
    check_idcode_register("Test-Logic-Reset by TMS");

    load_instruction(IR_BYPASS);
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    check_idcode_register("trst_n pulse");

    // Every code without a register of its own selects the one-bit bypass
    spare = '{4'b0000, 4'b0110, 4'b1000, 4'b1110};
    foreach (spare[i]) begin
      load_instruction(spare[i]);
      tap.check_bypass($sformatf("code %04b", spare[i]));
    end

    load_instruction(IR_SCAN_MODE);
    tap.check_bypass("SCAN_MODE");
    load_instruction(IR_BIST_CTRL);
    tap.check_bypass("BIST_CTRL");

    tap.check_paused_scans();

    // No run was started by the scans above, a 0 in BIST_CTRL or a TAP reset
    load_instruction(IR_BIST_STATUS);
    check_status_register(16'h0000);
    $display("GATESIM %0.3f ns instruction register, IDCODE, bypass codes and BIST_STATUS checked", $realtime);

    // ------------------------------------------------------------ SCAN_MODE entry and exit
    if (!all_ready()) begin
      fail($sformatf("ports not ready before the reset check: %s", ready_text()));
    end
    #(0.3 * CORE_PERIOD_NS);
    event_ns = $realtime;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    check_exit("the resets without test mode", event_ns);

    enter_scan_mode("with the resets asserted");
    load_instruction(IR_BYPASS);
    check_exit("SCAN_MODE exit to BYPASS", last_tck_edge_ns());

    enter_scan_mode("again");
    begin
      logic [63:0] unused;
      tap.scan(1'b0, 8, PATTERN, unused);
    end
    #(50.0 * CORE_PERIOD_NS);
    if (!all_ready() || seed_fall_ns > seed_rise_ns || ring_fall_ns > ring_rise_ns) begin
      fail($sformatf("test mode did not hold through a data scan: %s", ready_text()));
    end
    // From Run-Test/Idle the TAP reaches Test-Logic-Reset at the third edge and ends test mode at the fourth
    tap.idle(1);
    event_ns = TCK_PHASE_NS + real'(tck_edge_after($realtime) + 3) * TCK_PERIOD_NS;
    fork
      tap.reset_by_tms();
      begin
        #(event_ns - $realtime);
        check_exit("SCAN_MODE exit to Test-Logic-Reset", event_ns);
      end
    join
    check_idcode_register("SCAN_MODE and Test-Logic-Reset");

    enter_scan_mode("before trst_n");
    #(7.3);
    event_ns = $realtime;
    trst_n = 1'b0;
    check_exit("SCAN_MODE exit by trst_n", event_ns);
    #(TAP_RESET_NS);
    trst_n = 1'b1;

    // Resets released: the ports open again, and BIST status is cleared
    #(0.3 * CORE_PERIOD_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(20.0 * RING_PERIOD_NS);
    if (!all_ready()) begin
      fail($sformatf("ports not ready after the resets: %s", ready_text()));
    end

    // ------------------------------------------------------------ BIST start and status
    // A run that a TAP reset interrupts completes, and its status is read afterwards
    load_instruction(IR_BIST_STATUS);
    check_status_register(16'h0000);
    tap.bist_start();
    tap.bist_status(status);
    if (status !== 16'h4000) begin
      fail($sformatf("BIST_STATUS %04h after BIST_CTRL, expected running alone", status));
    end
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    #(100.0 * TCK_PERIOD_NS);
    tap.bist_status(status);
    if (status !== 16'h0001) begin
      fail($sformatf("BIST_STATUS %04h after a run with a TAP reset in it, expected done without fail", status));
    end
    $display("GATESIM %0.3f ns BIST run through a TAP reset: BIST_STATUS %04h", $realtime, status);

    if (tap.errors != 0) begin
      fail($sformatf("%0d TAP driver checks failed", tap.errors));
    end
    if (errors != 0) begin
      $display("GATESIM FAIL TAP: %0d checks failed", errors);
      $fatal(1, "TAP check failed");
    end
    $display("GATESIM PASS TAP");
    $finish;
  end

endmodule
