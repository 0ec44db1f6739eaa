// ============================================================================
// tm_mbist.sv - March C- controller for the 16 SRAMs
// ============================================================================

module tm_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_sync,
  output logic        bist_req,
  input  logic        bist_grant,
  output logic        bist_done,
  output logic        bist_en,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_exp,
  input  logic [15:0] fail,
  output logic [15:0] status,
  output logic        done
);

  import tm_pkg::*;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    RUN     = 2'd2,
    DRAIN   = 2'd3
  } bist_state_t;

  bist_state_t state;
  logic        request_seen;
  logic        start;

  // March position of the next operation
  logic [2:0]  element;
  logic [7:0]  count;
  logic        second;
  logic        two_ops;
  logic        descending;
  logic        last_op;
  logic        op_write;
  logic        op_value;

  logic [2:0]  drain_count;
  logic [7:0]  addr_delay [BIST_LAT];

  logic        failed;
  logic [3:0]  fail_index;
  logic [7:0]  fail_addr;
  logic [3:0]  first_index;

  // ---------------------------------------------------------------- start
  assign start = (state == IDLE) && request_sync && !request_seen && !bist_grant;

  // A request already high at the end of reset is taken as seen
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  // ---------------------------------------------------------------- March C- sequence
  assign two_ops    = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_op    = (element == 3'd5) && (count == 8'd255);
  assign op_write   = (element == 3'd0) || second;

  // A read expects the last element's value and the write stores its complement
  always_comb begin
    unique case (element)
      3'd1:    op_value = second;
      3'd2:    op_value = !second;
      3'd3:    op_value = second;
      3'd4:    op_value = !second;
      default: op_value = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      count       <= 8'd0;
      second      <= 1'b0;
      drain_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          element <= 3'd0;
          count   <= 8'd0;
          second  <= 1'b0;
          if (bist_grant) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (last_op) begin
            state       <= DRAIN;
            drain_count <= 3'd0;
          end else if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            count  <= count + 8'd1;
            if (count == 8'd255) begin
              element <= element + 3'd1;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'(BIST_LAT)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- SRAM operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en   <= 1'b0;
      bist_ce   <= 1'b0;
      bist_we   <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_cmp  <= 1'b0;
      bist_exp  <= 1'b0;
    end else begin
      bist_en  <= (state == RUN) || (state == DRAIN && drain_count != 3'(BIST_LAT)) || (state == REQUEST && bist_grant);
      bist_ce  <= state == RUN;
      bist_we  <= (state == RUN) && op_write;
      bist_cmp <= (state == RUN) && !op_write;
      if (state == RUN) begin
        bist_addr <= descending ? ~count : count;
        bist_data <= op_value;
        bist_exp  <= op_value;
      end
    end
  end

  // Address of the compare that reaches fail[] now
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < BIST_LAT; i++) begin
        addr_delay[i] <= 8'd0;
      end
    end else begin
      addr_delay[0] <= bist_addr;
      for (int i = 1; i < BIST_LAT; i++) begin
        addr_delay[i] <= addr_delay[i-1];
      end
    end
  end

  // ---------------------------------------------------------------- first failure
  always_comb begin
    first_index = 4'd0;
    for (int i = SRAMS - 1; i >= 0; i--) begin
      if (fail[i]) begin
        first_index = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed     <= 1'b0;
      fail_index <= 4'd0;
      fail_addr  <= 8'd0;
    end else if (start) begin
      failed     <= 1'b0;
      fail_index <= 4'd0;
      fail_addr  <= 8'd0;
    end else if ((state == RUN || state == DRAIN) && !failed && (|fail)) begin
      failed     <= 1'b1;
      fail_index <= first_index;
      fail_addr  <= addr_delay[BIST_LAT-1];
    end
  end

  // ---------------------------------------------------------------- handshake and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_req  <= 1'b0;
      bist_done <= 1'b0;
      done      <= 1'b0;
    end else begin
      bist_done <= (state == DRAIN) && (drain_count == 3'(BIST_LAT));
      if (start) begin
        bist_req <= 1'b1;
        done     <= 1'b0;
      end else if (state == DRAIN && drain_count == 3'(BIST_LAT)) begin
        bist_req <= 1'b0;
        done     <= 1'b1;
      end
    end
  end

  assign status = {1'b0, bist_req, fail_addr, fail_index, failed, done};

endmodule
