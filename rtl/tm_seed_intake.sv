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

  // The stop point is judged on the stream state alone, which holds the last
  // accepted beat. While a stop is requested, ready drops for one cycle
  // after every accepted beat, so that the state has taken the beat before
  // the next one can come: the port then never takes a beat past the stop
  // point that the old per-beat lookup would have refused, and only
  // seed_valid reaches ready_q from the port (run 10: seed_event through the
  // lookup to ready_q missed setup by 76 ps at the slow corner).
  always_comb begin
    started_next = started_q;
    open_next    = open_q;
    event_next   = event_q;
    if (accept) begin
      started_next = 1'b1;
      open_next    = ~(seed_last | seed_empty);
      event_next   = seed_event;
    end
    held_distance = event_q - stop_event;
    held_stop     = started_q & ((held_distance == '0) ? ~open_q : (held_distance <= 4'd8));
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

  assign stream_started = started_q;
  assign stream_event   = event_q;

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

  // A seed taken now lands in the FIFO two edges later, so ready stays high
  // only while both the registered seed and a new one fit.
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
      ready_q     <= (fill_next + 3'(accept) < 3'(DEPTH)) & ~stop_next & ~block &
                     ~(stop_after_event & accept);
    end
  end

  assign head_valid                                     = fill_q != '0;
  assign {head_empty, head_last, head_event, head_data} = entry[read_ptr_q];
  assign drained                                        = ~beat_valid_q & (fill_q == '0);

endmodule
