// ============================================================================
// tm_tap.sv - IEEE 1149.1 test access port
// ============================================================================

module tm_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        test_mode,
  output logic        bist_request,
  input  logic [15:0] bist_status,
  input  logic        bist_done_core
);

  import tm_pkg::*;

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [1:0]  core_flags;
  logic        status_done;
  logic        status_running;
  logic [15:0] status_capture;

  // ---------------------------------------------------------------- controller
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------- instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Test mode is a register, so a multi-bit instruction change cannot glitch it
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      test_mode   <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      test_mode   <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode   <= ir_shift == IR_SCAN_MODE;
    end
  end

  // ---------------------------------------------------------------- BIST status from the core
  // The status fields are stable once done is set, so only done and running are synchronized
  tm_sync #(.WIDTH(2)) u_sync_status (
    .clk (tck),
    .d   ({bist_done_core, bist_status[14]}),
    .q   (core_flags)
  );

  assign status_done    = core_flags[1];
  assign status_running = core_flags[0];
  assign status_capture = status_done ? bist_status : {1'b0, status_running, 14'd0};

  // ---------------------------------------------------------------- data registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      unique case (instruction)
        IR_IDCODE:      dr_shift <= IDCODE_VALUE;
        IR_BIST_STATUS: dr_shift <= {16'd0, status_capture};
        default:        dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      unique case (instruction)
        IR_IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        default:        dr_shift[0] <= tdi;
      endcase
    end
  end

  // A one-period pulse, so a TAP reset can clear it without starting a run
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= (state == UPDATE_DR) && (instruction == IR_BIST_CTRL) && dr_shift[0];
    end
  end

  // ---------------------------------------------------------------- test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= dr_shift[0];
      end
    end
  end

endmodule
