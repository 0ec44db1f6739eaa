// ============================================================================
// tm_gate_tile_reset_tb.sv - tile netlist outputs known after reset
// ============================================================================

module tm_gate_tile_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // rst_n comes from the core's reset synchronizer, so it takes core_rst_n's minimum length
  localparam real CORE_PERIOD_NS = 0.66667;
  localparam real RESET_NS       = 70.0;
  localparam int  CHECK_CYCLES   = 200;

  logic         core_clk;
  logic         rst_n;
  logic [2:0]   tile_id;
  logic         desc_valid;
  logic [233:0] desc_data;
  logic         word_valid;
  logic         word_keep;
  logic         word_last;
  logic [1:0]   word_layer;
  logic [127:0] word_data;
  logic         credit;
  logic         idle;
  logic         result_valid;
  logic         result_ready;
  logic [63:0]  result_data;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  tm_tile dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .tile_id        (tile_id),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .word_valid     (word_valid),
    .word_keep      (word_keep),
    .word_last      (word_last),
    .word_layer     (word_layer),
    .word_data      (word_data),
    .credit         (credit),
    .idle           (idle),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------- clock
  // A rising edge lies 50 ps ahead of the release, as at the top, where the
  // synchronizer drives rst_n. Edges are placed at absolute times.
  localparam real PHASE_NS = RESET_NS - 0.05 - 104.0 * CORE_PERIOD_NS;

  initial begin
    core_clk = 1'b0;
    for (longint k = 0; ; k++) begin
      #(PHASE_NS + real'(k) * CORE_PERIOD_NS - $realtime);
      core_clk = 1'b1;
      #(PHASE_NS + (real'(k) + 0.5) * CORE_PERIOD_NS - $realtime);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------- checks
  int errors = 0;

  function automatic bit known(input logic value);
    return !$isunknown(value);
  endfunction

  task automatic check_controls(input string when);
    if (!known(credit) || !known(idle) || !known(result_valid) || !known(ring_out_valid) ||
        !known(ring_out_first)) begin
      errors++;
      if (errors <= 20) begin
        $display("GATESIM FAIL %0.3f ns %s: credit %b idle %b result_valid %b ring_out_valid %b ring_out_first %b",
                 $realtime, when, credit, idle, result_valid, ring_out_valid, ring_out_first);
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
  endtask

  // ---------------------------------------------------------------- run
  initial begin
    tile_id       = 3'd5;
    desc_valid    = 1'b0;
    desc_data     = '0;
    word_valid    = 1'b0;
    word_keep     = 1'b0;
    word_last     = 1'b0;
    word_layer    = 2'd0;
    word_data     = '0;
    result_ready  = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
    rst_n         = 1'b0;

    #(RESET_NS);
    rst_n = 1'b1;
    $display("GATESIM %0.3f ns rst_n released after %0.1f ns", $realtime, RESET_NS);

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      check_controls("after reset");
      check_data("after reset");
    end

    $display("GATESIM output credit         %b", credit);
    $display("GATESIM output idle           %b", idle);
    $display("GATESIM output result_valid   %b", result_valid);
    $display("GATESIM output ring_out_valid %b", ring_out_valid);
    $display("GATESIM output ring_out_first %b", ring_out_first);
    $display("GATESIM output result_data    %h (data)", result_data);
    $display("GATESIM output ring_out_data  %h (data)", ring_out_data);
    $display("GATESIM output scan_out       %b (data)", scan_out);

    if (errors != 0) begin
      $display("GATESIM FAIL tile reset: %0d checks failed", errors);
      $fatal(1, "tile reset check failed");
    end
    $display("GATESIM PASS tile reset");
    $finish;
  end

endmodule
