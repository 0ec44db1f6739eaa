// ============================================================================
// tm_seed_intake.sv - seed port register and seed FIFO
// ============================================================================

module tm_seed_intake
  import tm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,

  // seed port
  input  logic                seed_valid,
  output logic                seed_ready,
  input  logic                seed_last,
  input  logic                seed_empty,
  input  logic [EVENT_W-1:0]  seed_event,
  input  logic [SEED_W-1:0]   seed_data,

  // quiesce control
  input  logic                block,
  input  logic                clear,
  input  logic                stop_after_event,
  input  logic [EVENT_W-1:0]  stop_event,
  output logic                stream_started,
  output logic [EVENT_W-1:0]  stream_event,
  output logic                stopped,
  output logic                drained,

  // FIFO head
  output logic                head_valid,
  output logic                head_last,
  output logic                head_empty,
  output logic [EVENT_W-1:0]  head_event,
  output logic [SEED_W-1:0]   head_data,
  input  logic                pop
);

  localparam int DEPTH  = 4;
  localparam int BEAT_W = 2 + EVENT_W + SEED_W;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // port_rst_n is asserted asynchronously, so the port refuses seeds at once,
  // even before the next clock edge. The block input comes from a register
  // and reaches the port one cycle later, through ready_q.
  logic              ready_q;
  logic              accept;
  logic              beat_valid_q;
  logic [BEAT_W-1:0] beat_q;

  assign seed_ready = ready_q & port_rst_n;
  assign accept     = seed_valid & seed_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= {seed_empty, seed_last, seed_event, seed_data};
  end

  // --------------------------------------------------------------------------
  // Stream state and BIST stop point
  // --------------------------------------------------------------------------

  logic               started_q;
  logic               open_q;
  logic [EVENT_W-1:0] event_q;
  logic               started_next;
  logic               open_next;
  logic [EVENT_W-1:0] event_next;
  logic [EVENT_W-1:0] held_distance;
  logic               held_stop;
  logic               stop_next;

  // The stream state follows the port register, not the port, and the stop
  // point is judged on the state that includes the registered beat. While a
  // stop is requested, ready is low in every cycle after one in which it was
  // high, so each beat is judged before the next can come (run 10:
  // seed_event through the per-beat stop lookup into ready_q missed setup by
  // 76 ps at the slow corner).
  always_comb begin
    started_next = started_q | beat_valid_q;
    open_next    = open_q;
    event_next   = event_q;
    if (beat_valid_q) begin
      open_next  = ~(beat_q[BEAT_W-1] | beat_q[BEAT_W-2]);
      event_next = beat_q[SEED_W +: EVENT_W];
    end
    held_distance = event_next - stop_event;
    held_stop     = started_next & ((held_distance == '0) ? ~open_next : (held_distance <= 4'd8));
    stop_next     = stop_after_event & held_stop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      started_q <= 1'b0;
      open_q    <= 1'b0;
      event_q   <= '0;
      stopped   <= 1'b0;
    end else begin
      started_q <= started_next;
      open_q    <= open_next;
      event_q   <= event_next;
      stopped   <= stop_next;
    end
  end

  // Dispatch reads the stream state as it will be after this edge, which is
  // where the port itself stood before the state followed the register.
  assign stream_started = started_next;
  assign stream_event   = event_next;

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  logic [BEAT_W-1:0] entry [DEPTH];
  logic [1:0]        write_ptr_q;
  logic [1:0]        read_ptr_q;
  logic [2:0]        fill_q;
  logic [2:0]        fill_next;
  logic              take;

  assign take      = pop & head_valid;
  assign fill_next = fill_q + 3'(beat_valid_q) - 3'(take);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [BEAT_W-1:0] entry_q;

    tm_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid_q & (write_ptr_q == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= beat_q;
    end

    assign entry[i] = entry_q;
  end

  // Ready reads no port. A seed can be taken in any cycle in which ready is
  // high, and it lands in the FIFO two edges later, so ready stays high only
  // while such a seed and one more fit (run 11: seed_valid and
  // seed_empty through the accept term into ready_q and the stream state
  // missed setup at the slow corner).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      fill_q      <= '0;
      ready_q     <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + 2'(beat_valid_q);
      read_ptr_q  <= read_ptr_q + 2'(take);
      fill_q      <= fill_next;
      ready_q     <= (fill_next + 3'(ready_q) < 3'(DEPTH)) & ~stop_next & ~block &
                     ~(stop_after_event & ready_q);
    end
  end

  assign head_valid                                     = fill_q != '0;
  assign {head_empty, head_last, head_event, head_data} = entry[read_ptr_q];
  assign drained                                        = ~beat_valid_q & (fill_q == '0);

endmodule
