// ============================================================================
// tm_dispatch.sv - event pairing, candidate loads and core quiesce
// ============================================================================

module tm_dispatch
  import tm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [2:0]                        rot,

  // seed intake
  input  logic                              seed_head_valid,
  input  logic [EVENT_W-1:0]                seed_head_event,
  input  logic                              seed_head_last,
  input  logic                              seed_head_empty,
  output logic                              seed_pop,
  input  logic                              seed_started,
  input  logic [EVENT_W-1:0]                seed_newest,
  input  logic                              seed_stopped,
  input  logic                              seed_drained,
  output logic                              seed_block,
  output logic                              seed_clear,

  // hit port
  input  logic                              hit_started,
  input  logic [EVENT_W-1:0]                hit_newest,
  input  logic                              hit_stopped,
  input  logic                              hit_drained,
  output logic                              hit_block,

  // extrapolation
  output logic                              extrap_enable,
  input  logic                              extrap_busy,
  input  logic                              track_valid,
  input  logic [15:0]                       track_tag,
  input  logic [15:0]                       track_tx,
  input  logic [EVENT_W-1:0]                track_event,
  input  logic                              track_last,
  input  logic                              track_empty,
  input  logic [LAYERS-1:0][15:0]           track_lo,
  input  logic [LAYERS-1:0][15:0]           track_hi,
  input  logic [LAYERS-1:0][15:0]           track_off,

  // event buffers
  input  logic                              head_valid,
  input  logic                              head_buf,
  input  logic [EVENT_W-1:0]                head_event,
  input  logic                              next_valid,
  input  logic [EVENT_W-1:0]                next_event,
  output logic                              head_release,
  output logic                              clear,
  output logic                              stop_after_event,
  output logic [EVENT_W-1:0]                stop_event,
  input  logic                              hit_overflow,

  // sector index
  output logic [LAYERS-1:0]                 lk_buf,
  output logic [LAYERS-1:0][5:0]            lk_lo,
  output logic [LAYERS-1:0][5:0]            lk_hi,
  input  logic [LAYERS-1:0][HITNUM_W-1:0]   lk_start,
  input  logic [LAYERS-1:0][COUNT_W-1:0]    lk_end,
  input  logic [LAYERS-1:0][COUNT_W-1:0]    lk_count,

  // bank read requests
  output logic [BANKS-1:0]                  req_valid,
  output logic [BANKS-1:0]                  req_buf,
  output logic [BANKS-1:0][7:0]             req_addr,
  output logic [BANKS-1:0]                  req_keep,
  output logic [BANKS-1:0]                  req_last,
  output logic [2:0]                        req_rot,

  // tiles
  output logic [TILES-1:0]                  desc_valid,
  output desc_t                             desc_data,
  input  logic [TILES-1:0]                  tile_credit,
  input  logic [TILES-1:0]                  tile_idle,

  // configuration commit
  input  logic                              commit_req,
  output logic                              commit_go,
  input  logic                              commit_done,

  // memory BIST
  input  logic                              bist_req,
  output logic                              bist_grant,
  input  logic                              bist_done,

  output logic [TOP_STATUS*16-1:0]          status
);

  localparam int DEPTH        = 8;
  localparam int PTR_W        = 4;
  localparam int GUARD        = 2;
  localparam int SETTLE       = 8;

  localparam logic [1:0] KIND_NONE  = 2'd0;
  localparam logic [1:0] KIND_TRACK = 2'd1;
  localparam logic [1:0] KIND_SKIP  = 2'd2;

  // Event a is newer than event b when (a - b) mod 16 is 1 to 8
  function automatic logic newer(input logic [EVENT_W-1:0] a, input logic [EVENT_W-1:0] b);
    logic [EVENT_W-1:0] distance;
    distance = a - b;
    return (distance != '0) && (distance <= 4'd8);
  endfunction

  // Sector of a position from its top six bits
  function automatic logic [5:0] sector(input logic [5:0] top);
    return {~top[5], top[4:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Quiesce state (BIST and commit), declared ahead of its users
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_HOLD,
    BIST_FREEZE,
    BIST_STOP,
    BIST_SETTLE,
    BIST_GRANT,
    BIST_DONE
  } bist_state_t;

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_HOLD,
    COMMIT_WAIT
  } commit_state_t;

  bist_state_t   bist_state_q;
  commit_state_t commit_state_q;
  logic          clear_state;

  assign clear_state = (bist_state_q == BIST_GRANT) & bist_done;

  // --------------------------------------------------------------------------
  // Seed pop into the extrapolation pipeline
  // --------------------------------------------------------------------------

  logic               advance_q;
  logic               pop_open_q;
  logic [EVENT_W-1:0] pop_event_q;
  logic               at_boundary;
  logic               pop_hold;

  // Commit stops the pops between two events: after a closing beat, or ahead
  // of a beat of another event when the closing beat never came.
  assign at_boundary = ~pop_open_q | (seed_head_valid & (seed_head_event != pop_event_q));
  assign pop_hold    = ((commit_state_q == COMMIT_HOLD) & at_boundary) | (commit_state_q == COMMIT_WAIT);

  assign seed_pop      = advance_q & seed_head_valid & ~pop_hold;
  assign extrap_enable = advance_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      pop_open_q  <= 1'b0;
      pop_event_q <= '0;
    end else if (seed_pop) begin
      pop_open_q  <= ~(seed_head_last | seed_head_empty);
      pop_event_q <= seed_head_event;
    end
  end

  // --------------------------------------------------------------------------
  // Track queue
  // --------------------------------------------------------------------------

  // An entry stays in place from the extrapolation output until its issue.
  // The check and the index lookup only move its number along.
  typedef struct packed {
    logic [15:0]             tag;
    logic [15:0]             tx;
    logic [EVENT_W-1:0]      event_num;
    logic                    last;
    logic                    empty;
    logic [LAYERS-1:0][15:0] lo;
    logic [LAYERS-1:0][15:0] hi;
    logic [LAYERS-1:0][15:0] off;
  } entry_t;

  typedef struct packed {
    logic [LAYERS-1:0][7:0] start;
    logic [LAYERS-1:0][2:0] kept;
    logic                   long_load;
    logic [LAYERS-1:0]      trunc;
  } plan_t;

  entry_t           q_entry   [DEPTH];
  plan_t            q_plan    [DEPTH];
  logic [1:0]       q_kind    [DEPTH];
  logic             q_buf     [DEPTH];
  logic [DEPTH-1:0] q_resolved;
  entry_t           track_in;
  plan_t            plan_in;

  logic [PTR_W-1:0] write_ptr_q;
  logic [PTR_W-1:0] check_ptr_q;
  logic [PTR_W-1:0] issue_ptr_q;
  logic [PTR_W-1:0] fill;
  logic [PTR_W-1:0] fill_next;
  logic             push;
  logic             check_take;
  logic             issue_take;

  assign track_in = '{tag: track_tag, tx: track_tx, event_num: track_event, last: track_last,
                      empty: track_empty, lo: track_lo, hi: track_hi, off: track_off};

  assign push      = advance_q & track_valid;
  assign fill      = write_ptr_q - issue_ptr_q;
  assign fill_next = fill + PTR_W'(push) - PTR_W'(issue_take);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t entry_q;

    tm_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_ptr_q[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= track_in;
    end

    assign q_entry[i] = entry_q;
  end

  // The pipeline moves only while the queue has room for what leaves it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      advance_q   <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + PTR_W'(push);
      advance_q   <= fill_next < PTR_W'(DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Event check
  // --------------------------------------------------------------------------

  logic [1:0]         retired_q;
  logic [1:0]         guard_q;
  logic               bound_q;
  logic               open_q;
  logic [EVENT_W-1:0] open_event_q;
  logic               release_now;
  logic               fallback;

  logic               check_valid;
  logic [EVENT_W-1:0] check_event;
  logic               check_last;
  logic               check_empty;
  logic               compare_valid;
  logic               compare_buf;
  logic [EVENT_W-1:0] compare_event;
  logic [EVENT_W-1:0] distance;
  logic               retire;
  logic [1:0]         check_kind;
  logic               check_bind;

  assign check_valid = (check_ptr_q != write_ptr_q) & (guard_q == 2'd0);
  assign check_event = q_entry[check_ptr_q[2:0]].event_num;
  assign check_last  = q_entry[check_ptr_q[2:0]].last;
  assign check_empty = q_entry[check_ptr_q[2:0]].empty;

  // The oldest buffer not yet retired: the head, or the one behind it
  assign compare_valid = (retired_q == 2'd0) ? head_valid : ((retired_q == 2'd1) & next_valid);
  assign compare_buf   = (retired_q == 2'd0) ? head_buf : ~head_buf;
  assign compare_event = (retired_q == 2'd0) ? head_event : next_event;
  assign distance      = compare_event - check_event;

  always_comb begin
    retire     = 1'b0;
    check_take = 1'b0;
    check_kind = KIND_NONE;
    check_bind = 1'b0;
    if (check_valid) begin
      if (open_q && bound_q && (check_event != open_event_q)) begin
        // a new event number closes the bound seed event
        retire = 1'b1;
      end else if (bound_q) begin
        check_take = 1'b1;
        check_kind = check_empty ? KIND_NONE : KIND_TRACK;
        check_bind = 1'b1;
      end else if (!compare_valid) begin
        check_take = fallback;
        check_kind = check_empty ? KIND_NONE : KIND_SKIP;
      end else if (distance == '0) begin
        check_take = 1'b1;
        check_kind = check_empty ? KIND_NONE : KIND_TRACK;
        check_bind = 1'b1;
      end else if (distance <= 4'd7) begin
        check_take = 1'b1;
        check_kind = check_empty ? KIND_NONE : KIND_SKIP;
      end else begin
        // seed newer than the buffer: the buffer leaves unmatched
        retire = 1'b1;
      end
    end
    if (check_take && check_bind && (check_last || check_empty)) begin
      retire = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      bound_q      <= 1'b0;
      open_q       <= 1'b0;
      open_event_q <= '0;
    end else begin
      if (retire) begin
        bound_q <= 1'b0;
      end else if (check_take && check_bind) begin
        bound_q <= 1'b1;
      end
      if (retire && !check_take) begin
        open_q <= 1'b0;
      end else if (check_take) begin
        open_q       <= ~(check_last | check_empty);
        open_event_q <= check_event;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_take) begin
      q_kind[check_ptr_q[2:0]] <= check_kind;
      q_buf[check_ptr_q[2:0]]  <= compare_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_ptr_q <= '0;
    end else begin
      check_ptr_q <= check_ptr_q + PTR_W'(check_take);
    end
  end

  // --------------------------------------------------------------------------
  // Sector index lookup
  // --------------------------------------------------------------------------

  logic [3:1]      look_valid_q;
  logic [3:1][2:0] look_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid_q <= '0;
    end else begin
      look_valid_q <= {look_valid_q[2:1], check_take};
    end
  end

  always_ff @(posedge clk) begin
    look_slot_q <= {look_slot_q[2:1], check_ptr_q[2:0]};
  end

  // The lookup registers load every cycle; only a taken check reads the answer.
  // Each layer's table read gets its own copy of the buffer select, which
  // drives some hundred multiplexers in each (run 09: 61 paths from the one
  // register missed by up to 60 ps).
  always_ff @(posedge clk) begin
    lk_buf <= {LAYERS{compare_buf}};
    for (int l = 0; l < LAYERS; l++) begin
      lk_lo[l] <= sector(q_entry[check_ptr_q[2:0]].lo[l][15:10]);
      lk_hi[l] <= sector(q_entry[check_ptr_q[2:0]].hi[l][15:10]);
    end
  end

  // --------------------------------------------------------------------------
  // Load length
  // --------------------------------------------------------------------------

  // need = ((end - 1) >> 2) - (start >> 2) + 1 when end > start. The
  // difference below is need - 1, formed with one adder.
  logic [LAYERS-1:0][7:0] start_word;
  logic [LAYERS-1:0][8:0] word_count;
  logic [LAYERS-1:0][9:0] kept_span;
  logic [LAYERS-1:0][2:0] kept;
  logic [LAYERS-1:0]      has_hits;
  logic [LAYERS-1:0][9:0] span;
  logic [LAYERS-1:0]      need_four;
  logic [LAYERS-1:0]      need_five;

  // Words from start_word up to the layer's last word are kept, at most four
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      start_word[l] = lk_start[l][9:2];
      word_count[l] = 9'((lk_count[l] + 11'd3) >> 2);
      kept_span[l]  = 10'(word_count[l]) - 10'(start_word[l]);
      if (kept_span[l][9]) begin
        kept[l] = 3'd0;
      end else if (kept_span[l] > 10'd4) begin
        kept[l] = 3'd4;
      end else begin
        kept[l] = kept_span[l][2:0];
      end
      has_hits[l]   = lk_end[l] > COUNT_W'(lk_start[l]);
      span[l]       = 10'(lk_end[l][10:2]) - 10'(start_word[l]) - 10'(lk_end[l][1:0] == 2'd0);
      need_four[l]  = has_hits[l] & (span[l] >= 10'd3);
      need_five[l]  = has_hits[l] & (span[l] >= 10'd4);
    end
  end

  assign plan_in = '{start: start_word, kept: kept, long_load: |need_four, trunc: need_five};

  for (genvar i = 0; i < DEPTH; i++) begin : g_resolve
    logic  resolve_clk;
    plan_t plan_q;

    tm_clock_gate u_gate (
      .clk         (clk),
      .enable      (look_valid_q[3] & (look_slot_q[3] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (resolve_clk)
    );

    always_ff @(posedge resolve_clk) begin
      plan_q <= plan_in;
    end

    assign q_plan[i] = plan_q;
  end

  // --------------------------------------------------------------------------
  // Load engines, one per tile
  // --------------------------------------------------------------------------

  logic [TILES-1:0]                  engine_active_q;
  logic [TILES-1:0]                  engine_buf_q;
  logic [TILES-1:0]                  engine_long_q;
  logic [TILES-1:0][3:0]             engine_slot_q;
  logic [TILES-1:0][LAYERS-1:0][7:0] engine_addr_q;
  logic [TILES-1:0][LAYERS-1:0][2:0] engine_kept_q;
  logic [TILES-1:0]                  engine_last;
  logic [TILES-1:0]                  engine_free;
  logic [TILES-1:0][1:0]             engine_layer;
  logic [TILES-1:0][7:0]             engine_req_addr;
  logic [TILES-1:0]                  engine_req_keep;
  logic [TILES-1:0]                  engine_load;
  logic [LAYERS-1:0][7:0]            load_start;
  logic [LAYERS-1:0][2:0]            load_kept;
  logic                              load_long;
  logic                              load_buf;

  // Tile t reads bank (t - rot) mod 8, whose layer is (t - rot) mod 4
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      engine_layer[t]    = 2'(2'(t) - rot[1:0]);
      engine_last[t]     = engine_slot_q[t] == (engine_long_q[t] ? 4'd15 : 4'd11);
      engine_free[t]     = ~engine_active_q[t] | engine_last[t];
      engine_req_addr[t] = engine_addr_q[t][engine_layer[t]];
      engine_req_keep[t] = engine_kept_q[t][engine_layer[t]] != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      engine_active_q <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (engine_load[t]) begin
          engine_active_q[t] <= 1'b1;
        end else if (engine_last[t]) begin
          engine_active_q[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (engine_load[t]) begin
        engine_buf_q[t]  <= load_buf;
        engine_long_q[t] <= load_long;
        engine_slot_q[t] <= '0;
        engine_addr_q[t] <= load_start;
        engine_kept_q[t] <= load_kept;
      end else if (engine_active_q[t]) begin
        engine_slot_q[t]                  <= engine_slot_q[t] + 4'd1;
        engine_addr_q[t][engine_layer[t]] <= engine_addr_q[t][engine_layer[t]] + 8'd1;
        if (engine_req_keep[t]) begin
          engine_kept_q[t][engine_layer[t]] <= engine_kept_q[t][engine_layer[t]] - 3'd1;
        end
      end
    end
  end

  // Bank b serves tile (b + rot) mod 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        req_valid[b] <= engine_active_q[3'(b) + rot];
      end
    end
  end

  always_ff @(posedge clk) begin
    req_rot <= rot;
    for (int b = 0; b < BANKS; b++) begin
      req_buf[b]  <= engine_buf_q[3'(b) + rot];
      req_addr[b] <= engine_req_addr[3'(b) + rot];
      req_keep[b] <= engine_req_keep[3'(b) + rot];
      req_last[b] <= engine_last[3'(b) + rot];
    end
  end

  // --------------------------------------------------------------------------
  // Credits and tile choice
  // --------------------------------------------------------------------------

  logic [TILES-1:0][1:0] credit_q;
  logic [TILES-1:0]      credit_full;
  logic [TILES-1:0]      candidate;
  logic [TILES-1:0]      pick;
  logic [TILES-1:0]      issue_to;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      candidate[t]   = (credit_q[t] != 2'd0) & engine_free[t];
      credit_full[t] = credit_q[t] == 2'(TILE_CREDITS);
    end
    pick = candidate & (~candidate + TILES'(1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      credit_q <= {TILES{2'(TILE_CREDITS)}};
    end else begin
      for (int t = 0; t < TILES; t++) begin
        credit_q[t] <= credit_q[t] + 2'(tile_credit[t]) - 2'(issue_to[t]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic [2:0] issue_slot;
  logic       issue_ready;
  logic [1:0] issue_kind;
  logic       issue_track;
  logic       issue_skip;

  assign issue_slot  = issue_ptr_q[2:0];
  assign issue_ready = (issue_ptr_q != check_ptr_q) & q_resolved[issue_slot];
  assign issue_kind  = q_kind[issue_slot];
  assign issue_take  = issue_ready & ((issue_kind == KIND_NONE) | (|candidate));
  assign issue_track = issue_take & (issue_kind == KIND_TRACK);
  assign issue_skip  = issue_take & (issue_kind == KIND_SKIP);
  assign issue_to    = (issue_track | issue_skip) ? pick : '0;
  assign engine_load = issue_track ? pick : '0;

  assign load_start = q_plan[issue_slot].start;
  assign load_kept  = q_plan[issue_slot].kept;
  assign load_long  = q_plan[issue_slot].long_load;
  assign load_buf   = q_buf[issue_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_resolved <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (look_valid_q[3] && look_slot_q[3] == 3'(i)) begin
          q_resolved[i] <= 1'b1;
        end else if (issue_take && issue_slot == 3'(i)) begin
          q_resolved[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr_q <= '0;
      desc_valid  <= '0;
    end else begin
      issue_ptr_q <= issue_ptr_q + PTR_W'(issue_take);
      desc_valid  <= issue_to;
    end
  end

  logic desc_clk;

  tm_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (issue_track | issue_skip),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_data.tag         <= q_entry[issue_slot].tag;
    desc_data.event_num   <= q_entry[issue_slot].event_num;
    desc_data.event_error <= issue_skip;
    desc_data.skip        <= issue_skip;
    desc_data.tx          <= q_entry[issue_slot].tx;
    desc_data.lo0         <= q_entry[issue_slot].lo[0];
    desc_data.hi0         <= q_entry[issue_slot].hi[0];
    desc_data.off0        <= q_entry[issue_slot].off[0];
    desc_data.lo1         <= q_entry[issue_slot].lo[1];
    desc_data.hi1         <= q_entry[issue_slot].hi[1];
    desc_data.off1        <= q_entry[issue_slot].off[1];
    desc_data.lo2         <= q_entry[issue_slot].lo[2];
    desc_data.hi2         <= q_entry[issue_slot].hi[2];
    desc_data.off2        <= q_entry[issue_slot].off[2];
    desc_data.lo3         <= q_entry[issue_slot].lo[3];
    desc_data.hi3         <= q_entry[issue_slot].hi[3];
    desc_data.off3        <= q_entry[issue_slot].off[3];
    desc_data.trunc       <= issue_skip ? '0 : q_plan[issue_slot].trunc;
  end

  // --------------------------------------------------------------------------
  // Buffer release
  // --------------------------------------------------------------------------

  // Tracks checked against each buffer and not yet issued
  logic [1:0][PTR_W-1:0] pending_q;
  logic [1:0]            buffer_reading;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      pending_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        pending_q[b] <= pending_q[b]
                      + PTR_W'(check_take && check_kind == KIND_TRACK && compare_buf == 1'(b))
                      - PTR_W'(issue_track && load_buf == 1'(b));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_reading[b] = |(engine_active_q & (b == 1 ? engine_buf_q : ~engine_buf_q));
    end
  end

  // The head goes back to the loader once it is retired and its last read
  // request has left. The check then waits until the loader shows the new head.
  assign release_now = (retired_q != 2'd0) & head_valid & (guard_q == 2'd0)
                     & (pending_q[head_buf] == '0) & ~buffer_reading[head_buf];

  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      retired_q    <= '0;
      guard_q      <= '0;
      head_release <= 1'b0;
    end else begin
      retired_q    <= retired_q + 2'(retire) - 2'(release_now);
      head_release <= release_now;
      if (release_now) begin
        guard_q <= 2'(GUARD);
      end else if (guard_q != 2'd0) begin
        guard_q <= guard_q - 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain state
  // --------------------------------------------------------------------------

  logic engines_idle;
  logic core_empty;
  logic tiles_done;

  assign engines_idle = engine_active_q == '0;
  assign tiles_done   = (&credit_full) & (&tile_idle);
  assign core_empty   = ~extrap_busy & (fill == '0) & engines_idle & tiles_done;

  // --------------------------------------------------------------------------
  // Configuration commit
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state_q <= COMMIT_IDLE;
      commit_go      <= 1'b0;
    end else begin
      commit_go <= 1'b0;
      case (commit_state_q)
        COMMIT_IDLE: begin
          if (commit_req) begin
            commit_state_q <= COMMIT_HOLD;
          end
        end
        COMMIT_HOLD: begin
          if (at_boundary && core_empty) begin
            commit_go      <= 1'b1;
            commit_state_q <= COMMIT_WAIT;
          end
        end
        default: begin
          if (commit_done) begin
            commit_state_q <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Memory BIST quiesce
  // --------------------------------------------------------------------------

  // Both ports are closed for two cycles, so that the newest event that
  // either stream has started is read from settled state: the seed port
  // takes the block through its ready register. Each stream then runs on
  // until it has closed that event.
  logic               block_q;
  logic               stop_none_q;
  logic [3:0]         settle_q;
  logic [EVENT_W-1:0] newest;
  logic               newest_valid;
  logic               hits_stopped;
  logic               seeds_stopped;

  always_comb begin
    newest_valid = seed_started | hit_started;
    if (seed_started && hit_started) begin
      newest = newer(hit_newest, seed_newest) ? hit_newest : seed_newest;
    end else if (hit_started) begin
      newest = hit_newest;
    end else begin
      newest = seed_newest;
    end
  end

  assign hits_stopped  = (hit_stopped | stop_none_q) & hit_drained;
  assign seeds_stopped = (seed_stopped | stop_none_q) & seed_drained;

  // A seed with no buffer left while both streams stop can never be matched,
  // so it is answered with an event error. That includes the seeds of a stop
  // event that the hits skipped, which the waiting hit beat would have
  // answered the same way.
  assign fallback = (bist_state_q == BIST_STOP) & hits_stopped & seeds_stopped
                  & (retired_q == 2'd0) & ~head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_state_q     <= BIST_IDLE;
      stop_after_event <= 1'b0;
      stop_event       <= '0;
      stop_none_q      <= 1'b0;
      block_q          <= 1'b0;
      settle_q         <= '0;
      clear            <= 1'b0;
    end else begin
      clear <= clear_state;
      case (bist_state_q)
        BIST_IDLE: begin
          if (bist_req) begin
            block_q      <= 1'b1;
            bist_state_q <= BIST_HOLD;
          end
        end
        BIST_HOLD: begin
          bist_state_q <= BIST_FREEZE;
        end
        BIST_FREEZE: begin
          stop_after_event <= 1'b1;
          stop_event       <= newest;
          stop_none_q      <= ~newest_valid;
          block_q          <= ~newest_valid;
          bist_state_q     <= BIST_STOP;
        end
        BIST_STOP: begin
          settle_q <= 4'(SETTLE);
          if (hits_stopped && seeds_stopped && core_empty) begin
            bist_state_q <= BIST_SETTLE;
          end
        end
        BIST_SETTLE: begin
          settle_q <= settle_q - 4'd1;
          if (settle_q == 4'd1) begin
            block_q      <= 1'b1;
            bist_state_q <= BIST_GRANT;
          end
        end
        BIST_GRANT: begin
          if (bist_done) begin
            stop_after_event <= 1'b0;
            stop_none_q      <= 1'b0;
            bist_state_q     <= BIST_DONE;
          end
        end
        default: begin
          if (!bist_req) begin
            block_q      <= 1'b0;
            bist_state_q <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  assign bist_grant = bist_state_q == BIST_GRANT;
  assign seed_block = block_q;
  assign hit_block  = block_q;
  assign seed_clear = clear;

  // --------------------------------------------------------------------------
  // Status registers
  // --------------------------------------------------------------------------

  logic        error_seen_q;
  logic [15:0] errors_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen_q <= 1'b0;
      errors_q     <= '0;
    end else if (issue_skip) begin
      error_seen_q <= 1'b1;
      if (errors_q != 16'hFFFF) begin
        errors_q <= errors_q + 16'd1;
      end
    end
  end

  assign status = {errors_q, 12'd0, bist_grant, hit_overflow, error_seen_q, commit_state_q != COMMIT_IDLE};

endmodule
