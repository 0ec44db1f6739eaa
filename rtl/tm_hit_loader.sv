// ============================================================================
// tm_hit_loader.sv - hit port, dense packing and event buffers
// ============================================================================

module tm_hit_loader
  import tm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,

  // hit port
  input  logic                    hit_valid,
  output logic                    hit_ready,
  input  logic                    hit_last,
  input  logic [EVENT_W-1:0]      hit_event,
  input  logic [WORD_W-1:0]       hit_data,
  input  logic                    block,

  // event buffers
  output logic                    head_valid,
  output logic                    head_buf,
  output logic [EVENT_W-1:0]      head_event,
  output logic                    next_valid,
  output logic [EVENT_W-1:0]      next_event,
  input  logic                    head_release,
  input  logic                    clear,

  // BIST quiesce
  input  logic                    stop_after_event,
  input  logic [EVENT_W-1:0]      stop_event,
  output logic                    stream_started,
  output logic [EVENT_W-1:0]      stream_event,
  output logic                    stopped,
  output logic                    drained,

  output logic                    hit_overflow,

  // bank writes
  output logic                    wr_valid,
  output logic [1:0]              wr_layer,
  output logic                    wr_buf,
  output logic [7:0]              wr_addr,
  output logic [WORD_W-1:0]       wr_data,

  // sector index writes
  output logic                    ix_open,
  output logic                    ix_open_buf,
  output logic                    ix_valid,
  output logic                    ix_buf,
  output logic [1:0]              ix_layer,
  output logic [HITNUM_W-1:0]     ix_base,
  output logic [2:0]              ix_num,
  output logic [3:0][5:0]         ix_sector,
  output logic [COUNT_W-1:0]      ix_count
);

  localparam int BEAT_W = 1 + EVENT_W + WORD_W;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // Every beat taken spends one cycle here before the FIFO, so the port's
  // inputs reach only this register (run 11: hit_valid through the count
  // compare into ready_q missed setup by 30.2 ps at the slow corner). The
  // reset input is asserted asynchronously, and block comes from a
  // register, so the port refuses beats at once. The port register loads in
  // every cycle, so with look_valid_q it also shows the beat that waits at
  // the port.
  logic              ready_q;
  logic              port_valid_q;
  logic              look_valid_q;
  logic [BEAT_W-1:0] port_q;

  assign hit_ready = ready_q & ~block & port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      look_valid_q <= 1'b0;
    end else begin
      port_valid_q <= hit_valid & hit_ready;
      look_valid_q <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_q <= {hit_last, hit_event, hit_data};
  end

  // --------------------------------------------------------------------------
  // Stream state at the port and BIST stop point
  // --------------------------------------------------------------------------

  logic               port_started_q;
  logic               port_open_q;
  logic [EVENT_W-1:0] port_event_q;
  logic               wait_q;
  logic               close_q;
  logic [EVENT_W-1:0] look_event;
  logic [EVENT_W-1:0] look_ahead;
  logic               look_judged;
  logic               look_hold;
  logic               closed_stop;
  logic               look_take;
  logic               look_wait;
  logic               close_set;
  logic               close_room;

  // The same rule as at the seed port. A beat without hits and with
  // hit_last closes the open event in place of the waiting beat.
  always_comb begin
    look_event  = port_q[WORD_W +: EVENT_W];
    look_ahead  = look_event - stop_event;
    look_judged = stop_after_event & look_valid_q & ~port_valid_q & ~ready_q & ~wait_q;
    look_hold   = ((look_ahead != '0) & (look_ahead <= 4'd8)) |
                  (port_open_q & (port_event_q == stop_event) & (look_event != stop_event));
    closed_stop = port_started_q & ~port_open_q & (port_event_q == stop_event);
    look_take   = look_judged & ~look_hold & ~closed_stop;
    look_wait   = look_judged & look_hold & (~port_open_q | close_room);
    close_set   = look_wait & port_open_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      port_started_q <= 1'b0;
      port_open_q    <= 1'b0;
      port_event_q   <= '0;
    end else if (port_valid_q) begin
      port_started_q <= 1'b1;
      port_open_q    <= ~port_q[BEAT_W-1];
      port_event_q   <= look_event;
    end else if (close_set) begin
      port_open_q    <= 1'b0;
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

  assign stream_started = port_started_q;
  assign stream_event   = port_event_q;

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------

  localparam int DEPTH = 3;

  logic [BEAT_W-1:0] entry_q [DEPTH];
  logic [BEAT_W-1:0] write_beat;
  logic [1:0]        write_ptr_q;
  logic [1:0]        read_ptr_q;
  logic [1:0]        fill_q;
  logic              write;
  logic              pop;
  logic [1:0]        fill_next;
  logic              beat_take;
  logic              consume;
  logic              accepting;

  // Closing beat: hit_last, the open event, no valid hit
  always_comb begin
    write_beat = port_q;
    if (close_q) begin
      write_beat[BEAT_W-1 -: 1 + EVENT_W] = {1'b1, port_event_q};
      for (int i = 0; i < 4; i++) begin
        write_beat[HIT_W*i + HIT_VALID_BIT] = 1'b0;
      end
    end
  end

  assign write      = port_valid_q | close_q;
  assign pop        = beat_take & (fill_q != 2'd0);
  assign fill_next  = fill_q + 2'(write) - 2'(pop);
  assign close_room = 3'(fill_next) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (write) begin
      entry_q[write_ptr_q] <= write_beat;
    end
  end

  // Ready reads no port. A beat can be taken in any cycle in which ready is
  // high and lands in the FIFO two edges later, so ready stays high only
  // while such a beat and one more fit. Block is also judged here, so that
  // ready is still low in the first cycle of a stop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      fill_q      <= '0;
      ready_q     <= 1'b0;
    end else begin
      write_ptr_q <= write ? ((write_ptr_q == 2'(DEPTH - 1)) ? 2'd0 : write_ptr_q + 2'd1) : write_ptr_q;
      read_ptr_q  <= pop ? ((read_ptr_q == 2'(DEPTH - 1)) ? 2'd0 : read_ptr_q + 2'd1) : read_ptr_q;
      fill_q      <= fill_next;
      ready_q     <= (3'(fill_next) + 3'(ready_q) < 3'(DEPTH)) & accepting & ~block &
                     (~stop_after_event | look_take);
    end
  end

  // --------------------------------------------------------------------------
  // Beat decode: layer, hit count, valid hits moved to the low slots
  // --------------------------------------------------------------------------

  logic [BEAT_W-1:0]  front_beat;
  logic [WORD_W-1:0]  front_data;
  logic [3:0]         slot_valid;
  logic [1:0]         front_layer;
  logic [2:0]         front_num;
  logic [3:0][15:0]   front_x;

  // The read pointer counts 0 to 2. A pointer of 3, which neither reset nor
  // the count reaches, reads entry 0, so that no read of the FIFO is undefined.
  always_comb begin
    case (read_ptr_q)
      2'd1:    front_beat = entry_q[1];
      2'd2:    front_beat = entry_q[2];
      default: front_beat = entry_q[0];
    endcase
  end

  always_comb begin
    front_data = front_beat[WORD_W-1:0];
    for (int i = 0; i < 4; i++) begin
      slot_valid[i] = front_data[HIT_W*i + HIT_VALID_BIT];
    end

    front_layer = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (slot_valid[i]) begin
        front_layer = front_data[HIT_W*i + HIT_LAYER_LSB +: 2];
      end
    end

    front_num = '0;
    front_x   = '0;
    for (int i = 0; i < 4; i++) begin
      if (slot_valid[i]) begin
        front_x[front_num[1:0]] = front_data[HIT_W*i + HIT_X_LSB +: 16];
      end
      front_num = front_num + 3'(slot_valid[i]);
    end
  end

  logic                beat_valid_q;
  logic                beat_last_q;
  logic [EVENT_W-1:0]  beat_event_q;
  logic [1:0]          beat_layer_q;
  logic [2:0]          beat_num_q;
  logic [3:0][15:0]    beat_x_q;

  assign beat_take = consume | ~beat_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else if (beat_take) begin
      beat_valid_q <= fill_q != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      beat_last_q  <= front_beat[BEAT_W-1];
      beat_event_q <= front_beat[WORD_W +: EVENT_W];
      beat_layer_q <= front_layer;
      beat_num_q   <= front_num;
      beat_x_q     <= front_x;
    end
  end

  // --------------------------------------------------------------------------
  // Event and buffer state
  // --------------------------------------------------------------------------

  logic                open_q;
  logic                flush_q;
  logic [2:0]          flush_step_q;
  logic                load_buf_q;
  logic [EVENT_W-1:0]  load_event_q;
  logic [1:0]          closed_q;
  logic [EVENT_W-1:0]  closed_event_q [2];
  logic                head_q;
  logic                next_free;
  logic                start_event;
  logic                start_flush;
  logic                flush_word;
  logic                close_event;

  // The buffer after the one last loaded is the older of the two, so it is
  // the only one that can be free.
  assign next_free = ~closed_q[~load_buf_q];

  always_comb begin
    start_event = 1'b0;
    start_flush = 1'b0;
    consume     = 1'b0;
    if (!clear && !flush_q && beat_valid_q) begin
      if (!open_q) begin
        start_event = next_free;
      end else if (beat_event_q != load_event_q) begin
        start_flush = 1'b1;
      end else begin
        consume     = 1'b1;
        start_flush = beat_last_q;
      end
    end
  end

  // Flush steps 0 to 3 write each layer's last partial word. The close waits
  // for step 4, so head_valid never comes ahead of the last write.
  assign flush_word  = flush_q & ~flush_step_q[2] & ~clear;
  assign close_event = flush_q & flush_step_q[2] & ~clear;
  assign accepting   = open_q | next_free;

  logic [1:0]          closed_next;
  logic                head_next;

  always_comb begin
    closed_next = closed_q;
    head_next   = head_q;
    if (clear) begin
      closed_next = '0;
      head_next   = 1'b0;
    end else begin
      if (head_release) begin
        closed_next[head_q] = 1'b0;
        head_next           = ~head_q;
      end
      if (close_event) begin
        closed_next[load_buf_q] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_q <= '0;
      head_q   <= 1'b0;
    end else begin
      closed_q <= closed_next;
      head_q   <= head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      open_q       <= 1'b0;
      flush_q      <= 1'b0;
      flush_step_q <= '0;
      load_buf_q   <= 1'b1;
      load_event_q <= '1;
    end else begin
      if (start_event) begin
        open_q       <= 1'b1;
        load_buf_q   <= ~load_buf_q;
        load_event_q <= beat_event_q;
      end
      if (start_flush) begin
        flush_q      <= 1'b1;
        flush_step_q <= '0;
      end else if (flush_q) begin
        flush_step_q <= flush_step_q + 3'd1;
      end
      if (close_event) begin
        open_q  <= 1'b0;
        flush_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        closed_event_q[b] <= '0;
      end else if (close_event && load_buf_q == 1'(b)) begin
        closed_event_q[b] <= load_event_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Hit counts
  // --------------------------------------------------------------------------

  logic [COUNT_W-1:0]               count_q [LAYERS];
  logic [LAYERS-1:0]                clip;
  logic [LAYERS-1:0][2:0]           room;
  logic [LAYERS-1:0][COUNT_W-1:0]   count_next;

  // At most 1024 hits a layer. Each layer works out its own next count, so
  // the count loop holds no layer select.
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      room[l]       = count_q[l][COUNT_W-1] ? 3'd0 : 3'd4 - 3'(count_q[l][1:0]);
      clip[l]       = (count_q[l][COUNT_W-1] | (count_q[l][HITNUM_W-1:2] == 8'hFF)) & (beat_num_q > room[l]);
      count_next[l] = clip[l] ? COUNT_W'(1024) : count_q[l] + COUNT_W'(beat_num_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      if (!rst_n || start_event) begin
        count_q[l] <= '0;
      end else if (consume && beat_layer_q == 2'(l)) begin
        count_q[l] <= count_next[l];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packing stage
  // --------------------------------------------------------------------------

  // One beat or one flush step a cycle, handed on in order, so the carried
  // hits are read and written here alone.
  logic                    op_beat_q;
  logic                    op_flush_q;
  logic [1:0]              op_layer_q;
  logic                    op_buf_q;
  logic [COUNT_W-1:0]      op_count_q;
  logic [2:0]              op_num_q;
  logic [2:0]              op_room_q;
  logic                    op_clip_q;
  logic [3:0][15:0]        op_x_q;
  logic [1:0]              op_source;

  assign op_source = flush_q ? flush_step_q[1:0] : beat_layer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_beat_q  <= 1'b0;
      op_flush_q <= 1'b0;
    end else begin
      op_beat_q  <= consume;
      op_flush_q <= flush_word;
    end
  end

  always_ff @(posedge clk) begin
    op_layer_q <= op_source;
    op_buf_q   <= load_buf_q;
    op_count_q <= count_q[op_source];
    op_num_q   <= beat_num_q;
    op_room_q  <= room[beat_layer_q];
    op_clip_q  <= clip[beat_layer_q];
    op_x_q     <= beat_x_q;
  end

  logic [2:0][15:0]  carry_q [LAYERS];
  logic [1:0]        filled;
  logic [2:0]        take;
  logic [3:0][15:0]  rotated;
  logic [3:0][15:0]  word_x;
  logic [3:0]        word_used;
  logic              word_write;
  logic [2:0][15:0]  carry_next;

  always_comb begin
    filled = op_count_q[1:0];
    take   = op_clip_q ? op_room_q : op_num_q;

    // new hit i goes to slot (filled + i) mod 4
    for (int j = 0; j < 4; j++) begin
      rotated[j] = op_x_q[2'(2'(j) - filled)];
    end

    for (int j = 0; j < 4; j++) begin
      if (2'(j) < filled && j < 3) begin
        word_x[j]    = carry_q[op_layer_q][j];
        word_used[j] = 1'b1;
      end else begin
        word_x[j]    = rotated[j];
        word_used[j] = op_beat_q;
      end
    end

    if (op_flush_q) begin
      word_write = filled != 2'd0;
    end else begin
      word_write = op_beat_q & (3'(filled) + take >= 3'd4);
    end

    for (int j = 0; j < 3; j++) begin
      if (3'(2'(2'(j) - filled)) < take) begin
        carry_next[j] = rotated[j];
      end else begin
        carry_next[j] = carry_q[op_layer_q][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      if (op_beat_q && op_layer_q == 2'(l)) begin
        carry_q[l] <= carry_next;
      end
    end
  end

  logic overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else if (op_beat_q && op_clip_q) begin
      overflow_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      ix_valid <= 1'b0;
      ix_open  <= 1'b0;
    end else begin
      wr_valid <= word_write & ~clear;
      ix_valid <= op_beat_q & (take != 3'd0) & ~clear;
      ix_open  <= start_event;
    end
  end

  always_ff @(posedge clk) begin
    if (word_write) begin
      wr_layer <= op_layer_q;
      wr_buf   <= op_buf_q;
      wr_addr  <= op_count_q[HITNUM_W-1:2];
      for (int j = 0; j < 4; j++) begin
        wr_data[HIT_W*j +: HIT_W] <= word_used[j] ? {1'b1, op_layer_q, 13'd0, word_x[j]} : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_event) begin
      ix_open_buf <= ~load_buf_q;
    end
    if (op_beat_q) begin
      ix_buf   <= op_buf_q;
      ix_layer <= op_layer_q;
      ix_base  <= op_count_q[HITNUM_W-1:0];
      ix_num   <= take;
      ix_count <= op_count_q + COUNT_W'(take);
      for (int i = 0; i < 4; i++) begin
        ix_sector[i] <= {~op_x_q[i][15], op_x_q[i][14:10]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid       <= 1'b0;
      head_buf         <= 1'b0;
      head_event       <= '0;
      next_valid       <= 1'b0;
      next_event       <= '0;
      drained          <= 1'b0;
      hit_overflow     <= 1'b0;
    end else begin
      head_valid       <= closed_next[head_next];
      head_buf         <= head_next;
      head_event       <= (close_event && load_buf_q == head_next) ? load_event_q : closed_event_q[head_next];
      next_valid       <= closed_next[~head_next];
      next_event       <= (close_event && load_buf_q == ~head_next) ? load_event_q : closed_event_q[~head_next];
      drained          <= ~write & (fill_q == 2'd0) & ~beat_valid_q & ~open_q & ~flush_q;
      hit_overflow     <= overflow_q;
    end
  end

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

  // A beat taken while a stop is requested is the beat that the port
  // register showed, and judged, in the cycle before
  a_judged_beat : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    stop_after_event && hit_valid && hit_ready |->
      $past(look_take) && ({hit_last, hit_event, hit_data} == $past(port_q))
  );

endmodule
