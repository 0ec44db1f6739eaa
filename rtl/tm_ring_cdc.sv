// ============================================================================
// tm_ring_cdc.sv - ring byte FIFOs between ring_clk and core_clk
// ============================================================================

module tm_ring_cdc (
  // ring side
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  output logic       ring_in_ready,
  input  logic       ring_in_first,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  input  logic       ring_out_ready,
  output logic       ring_out_first,
  output logic [7:0] ring_out_data,

  // core side
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       in_valid,
  input  logic       in_ready,
  output logic       in_first,
  output logic [7:0] in_data,
  input  logic       ret_valid,
  input  logic       ret_first,
  input  logic [7:0] ret_data,
  output logic       commit_done
);

  import tm_pkg::*;

  localparam int IN_AW  = 3;
  localparam int RET_AW = 4;
  localparam int IN_DEPTH  = 1 << IN_AW;
  localparam int RET_DEPTH = 1 << RET_AW;

  // ==========================================================================
  // Unit reset handshake
  // ==========================================================================
  // A side in reset raises its request and keeps its pointers until the other
  // side acknowledges. The acknowledging side zeroes its own pointers first, so
  // neither side ever acts on a pointer that jumps to zero. The seen signals pass
  // one register after the synchronizer, which orders them behind the pointer
  // synchronizers that carry the same edge's change.

  logic ring_request;
  logic ring_release;
  logic ring_ack;
  logic core_request;
  logic core_release;
  logic core_ack;

  logic core_request_at_ring;
  logic core_ack_at_ring;
  logic core_request_seen;
  logic core_ack_seen;
  logic ring_request_at_core;
  logic ring_ack_at_core;
  logic ring_request_seen;
  logic ring_ack_seen;

  logic ring_zero;
  logic ring_open;
  logic core_zero;
  logic core_open;

  tm_sync #(.WIDTH(2)) u_sync_to_ring (
    .clk (ring_clk),
    .d   ({core_request, core_ack}),
    .q   ({core_request_at_ring, core_ack_at_ring})
  );

  tm_sync #(.WIDTH(2)) u_sync_to_core (
    .clk (core_clk),
    .d   ({ring_request, ring_ack}),
    .q   ({ring_request_at_core, ring_ack_at_core})
  );

  // The seen registers and acknowledges run through reset, because the other
  // side's handshake depends on them.
  always_ff @(posedge ring_clk) begin
    core_request_seen <= core_request_at_ring;
    core_ack_seen     <= core_ack_at_ring;
    ring_ack          <= core_request_seen;
  end

  always_ff @(posedge core_clk) begin
    ring_request_seen <= ring_request_at_core;
    ring_ack_seen     <= ring_ack_at_core;
    core_ack          <= ring_request_seen;
  end

  // ring side request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_request <= 1'b1;
      ring_release <= 1'b0;
    end else if (ring_request && core_ack_seen) begin
      ring_request <= 1'b0;
      ring_release <= 1'b1;
    end else if (ring_release && !core_ack_seen) begin
      ring_release <= 1'b0;
    end
  end

  // core side request
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_request <= 1'b1;
      core_release <= 1'b0;
    end else if (core_request && ring_ack_seen) begin
      core_request <= 1'b0;
      core_release <= 1'b1;
    end else if (core_release && !ring_ack_seen) begin
      core_release <= 1'b0;
    end
  end

  assign ring_zero = core_request_seen | (ring_request & core_ack_seen);
  assign core_zero = ring_request_seen | (core_request & ring_ack_seen);
  assign ring_open = ring_rst_n & !ring_request & !ring_release & !core_request_seen;
  assign core_open = core_rst_n & !core_request & !core_release & !ring_request_seen;

  // ==========================================================================
  // Input FIFO, ring_clk to core_clk
  // ==========================================================================
  logic [8:0]       in_memory [IN_DEPTH];
  logic [IN_AW:0]   in_write_bin;
  logic [IN_AW:0]   in_write_gray;
  logic [IN_AW:0]   in_read_bin;
  logic [IN_AW:0]   in_read_gray;
  logic [IN_AW:0]   in_read_gray_at_ring;
  logic [IN_AW:0]   in_write_gray_at_core;
  logic [IN_AW:0]   in_write_bin_next;
  logic [IN_AW:0]   in_read_bin_next;
  logic             in_full;
  logic             in_empty;
  logic             in_push;
  logic             in_pop;

  // ---------------------------------------------------------------- write side
  assign in_full = in_write_gray == {~in_read_gray_at_ring[IN_AW -: 2], in_read_gray_at_ring[IN_AW-2:0]};
  assign in_push = ring_in_valid & ring_open & !in_full;
  assign in_write_bin_next = in_write_bin + 1'b1;

  always_ff @(posedge ring_clk) begin
    if (ring_zero) begin
      in_write_bin  <= '0;
      in_write_gray <= '0;
    end else if (in_push) begin
      in_write_bin  <= in_write_bin_next;
      in_write_gray <= in_write_bin_next ^ (in_write_bin_next >> 1);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_push) begin
      in_memory[in_write_bin[IN_AW-1:0]] <= {ring_in_first, ring_in_data};
    end
  end

  // Ready also drops at once with the core's reset, whose clock may be stopped
  assign ring_in_ready = ring_open & !in_full & core_rst_n;

  tm_sync #(.WIDTH(IN_AW + 1)) u_sync_in_read (
    .clk (ring_clk),
    .d   (in_read_gray),
    .q   (in_read_gray_at_ring)
  );

  // ---------------------------------------------------------------- read side
  tm_sync #(.WIDTH(IN_AW + 1)) u_sync_in_write (
    .clk (core_clk),
    .d   (in_write_gray),
    .q   (in_write_gray_at_core)
  );

  // Return FIFO room for every byte in the chain
  logic [RET_AW:0]  return_used;
  logic [RET_AW:0]  in_flight;
  logic [RET_AW+1:0] committed;
  logic             room;

  assign committed = return_used + in_flight;
  assign room      = committed < (RET_AW+2)'(RET_DEPTH);
  assign in_empty  = in_read_gray == in_write_gray_at_core;
  assign in_pop    = core_open & !in_empty & room & (!in_valid | in_ready);
  assign in_read_bin_next = in_read_bin + 1'b1;

  always_ff @(posedge core_clk) begin
    if (core_zero) begin
      in_read_bin  <= '0;
      in_read_gray <= '0;
    end else if (in_pop) begin
      in_read_bin  <= in_read_bin_next;
      in_read_gray <= in_read_bin_next ^ (in_read_bin_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data  <= 8'd0;
    end else if (in_pop) begin
      in_valid <= 1'b1;
      {in_first, in_data} <= in_memory[in_read_bin[IN_AW-1:0]];
    end else if (in_ready) begin
      in_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Return FIFO, core_clk to ring_clk
  // ==========================================================================
  logic [8:0]       ret_memory [RET_DEPTH];
  logic [RET_AW:0]  ret_write_bin;
  logic [RET_AW:0]  ret_write_gray;
  logic [RET_AW:0]  ret_read_bin;
  logic [RET_AW:0]  ret_read_gray;
  logic [RET_AW:0]  ret_read_gray_at_core;
  logic [RET_AW:0]  ret_read_bin_at_core;
  logic [RET_AW:0]  ret_write_gray_at_ring;
  logic [RET_AW:0]  ret_write_bin_next;
  logic [RET_AW:0]  ret_read_bin_next;
  logic [RET_AW:0]  ret_read_decoded;
  logic             ret_push;
  logic             ret_empty;
  logic             ret_pop;
  logic             out_valid;

  // ---------------------------------------------------------------- write side
  // Bytes that come back while the unit is cleared are dropped
  assign ret_push = ret_valid & core_open;
  assign ret_write_bin_next = ret_write_bin + 1'b1;

  always_ff @(posedge core_clk) begin
    if (core_zero) begin
      ret_write_bin  <= '0;
      ret_write_gray <= '0;
    end else if (ret_push) begin
      ret_write_bin  <= ret_write_bin_next;
      ret_write_gray <= ret_write_bin_next ^ (ret_write_bin_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (ret_push) begin
      ret_memory[ret_write_bin[RET_AW-1:0]] <= {ret_first, ret_data};
    end
  end

  tm_sync #(.WIDTH(RET_AW + 1)) u_sync_ret_read (
    .clk (core_clk),
    .d   (ret_read_gray),
    .q   (ret_read_gray_at_core)
  );

  always_comb begin
    ret_read_decoded[RET_AW] = ret_read_gray_at_core[RET_AW];
    for (int i = RET_AW - 1; i >= 0; i--) begin
      ret_read_decoded[i] = ret_read_decoded[i+1] ^ ret_read_gray_at_core[i];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_zero) begin
      ret_read_bin_at_core <= '0;
    end else begin
      ret_read_bin_at_core <= ret_read_decoded;
    end
  end

  assign return_used = ret_write_bin - ret_read_bin_at_core;

  // ---------------------------------------------------------------- chain occupancy
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_flight <= '0;
    end else if (in_pop && !ret_valid) begin
      in_flight <= in_flight + 1'b1;
    end else if (ret_valid && !in_pop) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  // A commit that returns during a ring reset still releases the core
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_done <= 1'b0;
    end else begin
      commit_done <= ret_valid & ret_first & (ret_data[7:6] == OP_COMMIT);
    end
  end

  // ---------------------------------------------------------------- read side
  tm_sync #(.WIDTH(RET_AW + 1)) u_sync_ret_write (
    .clk (ring_clk),
    .d   (ret_write_gray),
    .q   (ret_write_gray_at_ring)
  );

  assign ret_empty = ret_read_gray == ret_write_gray_at_ring;
  assign ret_pop   = ring_open & !ret_empty & (!out_valid | ring_out_ready);
  assign ret_read_bin_next = ret_read_bin + 1'b1;

  always_ff @(posedge ring_clk) begin
    if (ring_zero) begin
      ret_read_bin  <= '0;
      ret_read_gray <= '0;
    end else if (ret_pop) begin
      ret_read_bin  <= ret_read_bin_next;
      ret_read_gray <= ret_read_bin_next ^ (ret_read_bin_next >> 1);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_open) begin
      out_valid      <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data  <= 8'd0;
    end else if (ret_pop) begin
      out_valid <= 1'b1;
      {ring_out_first, ring_out_data} <= ret_memory[ret_read_bin[RET_AW-1:0]];
    end else if (ring_out_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign ring_out_valid = out_valid & ring_rst_n & core_rst_n;

endmodule
