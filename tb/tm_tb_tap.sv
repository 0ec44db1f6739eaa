// ============================================================================
// tm_tb_tap.sv - testbench TAP controller driver
// ============================================================================

module tm_tb_tap
  import tm_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  timeunit 1ns;
  timeprecision 1ps;

  tap_state_t state;
  logic [3:0] instruction;
  logic [3:0] shifted_ir;
  int         errors;
  bit         checking;

  initial begin
    tms      = 1'b1;
    tdi      = 1'b0;
    state       = TAP_RESET;
    instruction = IR_IDCODE;
    shifted_ir  = IR_IDCODE;
    errors      = 0;
    checking = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0.3f ns tap: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------- controller state
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state       = TAP_RESET;
      instruction = IR_IDCODE;
    end else begin
      if (state == TAP_UPDATE_IR) begin
        instruction = shifted_ir;
      end
      state = tap_next(state, tms);
      if (state == TAP_RESET) begin
        instruction = IR_IDCODE;
      end
    end
  end

  // tdo_en is checked just ahead of every rising edge and just after TRST asserts
  always @(negedge tck) begin
    #(TCK_PERIOD_NS / 2.0 - 1.0);
    if (checking) begin
      if (!trst_n && tdo_en) begin
        fail("tdo_en high with trst_n asserted");
      end else if (trst_n && tdo_en != (state == TAP_SHIFT_DR || state == TAP_SHIFT_IR)) begin
        fail($sformatf("tdo_en %0b in state %s", tdo_en, state.name()));
      end
    end
  end

  always @(negedge trst_n) begin
    #0.05;
    if ($realtime > 1.0 && checking && tdo_en) begin
      fail("tdo_en still high 50 ps after trst_n asserted");
    end
  end

  // ---------------------------------------------------------------- one tck cycle
  // TMS and TDI change after the falling edge, and TDO is read just ahead of
  // the rising edge, because the TAP moves TDO on the falling edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #1.0;
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD_NS / 2.0 - 2.0);
    tdo_value = tdo;
    @(posedge tck);
    #0.5;
  endtask

  // Noise on TMS and TDI, for a random start
  task automatic random_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge tck);
      #1.0;
      tms = 1'($urandom);
      tdi = 1'($urandom);
    end
    tms = 1'b1;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) step(1'b0, 1'b0, unused);
  endtask

  // Five cycles with TMS high reach Test-Logic-Reset from any state
  task automatic reset_by_tms();
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // ---------------------------------------------------------------- register scans
  // From Run-Test/Idle (or Test-Logic-Reset) through one register, back to Run-Test/Idle
  task automatic scan(input bit ir_path, input int bits, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    logic unused;
    if (state == TAP_RESET) begin
      step(1'b0, 1'b0, unused);
    end
    if (state != TAP_IDLE) begin
      fail($sformatf("scan started in state %s", state.name()));
    end
    step(1'b1, 1'b0, unused);
    if (ir_path) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      step(i == bits - 1, data_in[i], data_out[i]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // The same scan with a stop in Pause and a return through Exit2 half way
  task automatic scan_paused(input bit ir_path, input int bits, input logic [63:0] data_in,
                             output logic [63:0] data_out);
    logic unused;
    int half;
    half = bits / 2;
    if (state == TAP_RESET) begin
      step(1'b0, 1'b0, unused);
    end
    step(1'b1, 1'b0, unused);
    if (ir_path) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      step(i == half - 1 || i == bits - 1, data_in[i], data_out[i]);
      if (i == half - 1) begin
        step(1'b0, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
      end
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Capture straight to Exit1, then Pause, Exit2 and Update, with no shift.
  // A wrong exit state from Capture shows as tdo_en in a shift state.
  task automatic scan_empty(input bit ir_path);
    logic unused;
    if (state == TAP_RESET) begin
      step(1'b0, 1'b0, unused);
    end
    step(1'b1, 1'b0, unused);
    if (ir_path) begin
      shifted_ir = IR_CAPTURE;
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [63:0] captured;
    shifted_ir = code;
    scan(1'b1, 4, 64'(code), captured);
    if (captured[3:0] != IR_CAPTURE) begin
      fail($sformatf("instruction register captured %04b, expected %04b", captured[3:0], IR_CAPTURE));
    end
  endtask

  task automatic read_dr(input int bits, output logic [63:0] value);
    scan(1'b0, bits, '0, value);
  endtask

  task automatic check_paused_scans();
    logic [63:0] value;
    shifted_ir = IR_IDCODE;
    scan_paused(1'b1, 4, 64'(IR_IDCODE), value);
    if (value[3:0] != IR_CAPTURE) begin
      fail($sformatf("instruction register captured %04b in a paused scan", value[3:0]));
    end
    scan_paused(1'b0, 32, '0, value);
    if (value[31:0] != IDCODE) begin
      fail($sformatf("IDCODE read %08h in a paused scan, expected %08h", value[31:0], IDCODE));
    end
  endtask

  task automatic check_idcode();
    logic [63:0] value;
    read_dr(32, value);
    if (value[31:0] != IDCODE) begin
      fail($sformatf("IDCODE read %08h, expected %08h", value[31:0], IDCODE));
    end
  endtask

  // A one-bit register delays the pattern by one bit and shifts out a captured 0 first
  task automatic check_bypass(input string what);
    logic [63:0] value;
    logic [63:0] pattern;
    pattern = 64'h0000_0000_0000_B38D;
    scan(1'b0, 17, pattern, value);
    if (value[16:0] != {pattern[15:0], 1'b0}) begin
      fail($sformatf("%s register shifted %05h, expected %05h", what, value[16:0],
                     {pattern[15:0], 1'b0}));
    end
  endtask

  task automatic bist_start();
    logic [63:0] unused;
    load_ir(IR_BIST_CTRL);
    scan(1'b0, 1, 64'd1, unused);
  endtask

  task automatic bist_status(output logic [15:0] status);
    logic [63:0] value;
    if (instruction != IR_BIST_STATUS) begin
      load_ir(IR_BIST_STATUS);
    end
    read_dr(16, value);
    status = value[15:0];
  endtask

endmodule
