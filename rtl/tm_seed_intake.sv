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
  // and reaches the port one cycle later, through ready_q. The port register
  // loads in every cycle, so with look_valid_q it also shows the beat that
  // waits at the port.
  logic              ready_q;
  logic              accept;
  logic              beat_valid_q;
  logic              look_valid_q;
  logic [BEAT_W-1:0] beat_q;

  assign seed_ready = ready_q & port_rst_n;
  assign accept     = seed_valid & seed_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      look_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
      look_valid_q <= seed_valid;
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
  logic               wait_q;
  logic               close_q;
  logic               started_next;
  logic               open_next;
  logic [EVENT_W-1:0] event_next;
  logic [EVENT_W-1:0] look_event;
  logic [EVENT_W-1:0] look_ahead;
  logic               look_judged;
  logic               look_hold;
  logic               closed_stop;
  logic               look_take;
  logic               look_wait;
  logic               close_set;
  logic               close_room;

  // While a stop is requested, ready rises only for a beat that the port
  // register showed while ready was low, and stays low for two cycles after
  // each rise, so every beat is judged from registers before it is taken
  // (run 10: seed_event through the per-beat stop lookup into ready_q missed
  // setup by 76 ps at the slow corner). A beat ahead of the stop event, or
  // with another number while the stop event is open, is never taken. It
  // waits at the port through the run, and an empty-event beat written to
  // the FIFO closes the open event in its place.
  always_comb begin
    look_event  = beat_q[SEED_W +: EVENT_W];
    look_ahead  = look_event - stop_event;
    look_judged = stop_after_event & look_valid_q & ~beat_valid_q & ~ready_q & ~wait_q;
    look_hold   = ((look_ahead != '0) & (look_ahead <= 4'd8)) |
                  (open_q & (event_q == stop_event) & (look_event != stop_event));
    closed_stop = started_q & ~open_q & (event_q == stop_event);
    look_take   = look_judged & ~look_hold & ~closed_stop;
    look_wait   = look_judged & look_hold & (~open_q | close_room);
    close_set   = look_wait & open_q;

    started_next = started_q | beat_valid_q;
    open_next    = open_q & ~close_set;
    event_next   = event_q;
    if (beat_valid_q) begin
      open_next  = ~(beat_q[BEAT_W-1] | beat_q[BEAT_W-2]);
      event_next = look_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      started_q <= 1'b0;
      open_q    <= 1'b0;
      event_q   <= '0;
    end else begin
      started_q <= started_next;
      open_q    <= open_next;
      event_q   <= event_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q  <= 1'b0;
      close_q <= 1'b0;
      stopped <= 1'b0;
    end else begin
      wait_q  <= stop_after_event & (wait_q | look_wait);
      close_q <= close_set;
      stopped <= stop_after_event & (wait_q | closed_stop);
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
  logic [BEAT_W-1:0] write_beat;
  logic [1:0]        write_ptr_q;
  logic [1:0]        read_ptr_q;
  logic [2:0]        fill_q;
  logic [2:0]        fill_next;
  logic              write;
  logic              take;

  // Closing beat: empty, in the open event
  assign write_beat = close_q ? {2'b10, event_q, beat_q[SEED_W-1:0]} : beat_q;
  assign write      = beat_valid_q | close_q;
  assign take       = pop & head_valid;
  assign fill_next  = fill_q + 3'(write) - 3'(take);
  assign close_room = fill_next < 3'(DEPTH);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [BEAT_W-1:0] entry_q;

    tm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_ptr_q == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_beat;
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
      write_ptr_q <= write_ptr_q + 2'(write);
      read_ptr_q  <= read_ptr_q + 2'(take);
      fill_q      <= fill_next;
      ready_q     <= (fill_next + 3'(ready_q) < 3'(DEPTH)) & ~block & (~stop_after_event | look_take);
    end
  end

  assign head_valid                                     = fill_q != '0;
  assign {head_empty, head_last, head_event, head_data} = entry[read_ptr_q];
  assign drained                                        = ~beat_valid_q & ~close_q & (fill_q == '0);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // From a random start the registers hold any value until a reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A seed taken while a stop is requested is the beat that the port
  // register showed, and judged, in the cycle before
  a_judged_beat : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    stop_after_event && accept |->
      $past(look_take) && ({seed_empty, seed_last, seed_event, seed_data} == $past(beat_q))
  );

endmodule
