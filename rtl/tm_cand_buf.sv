// ============================================================================
// tm_cand_buf.sv - candidate hit buffers of the matching tile
// ============================================================================

module tm_cand_buf
  import tm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Track descriptor
  input  logic                                 desc_valid,
  input  desc_t                                desc,

  // Load words
  input  logic                                 word_valid,
  input  logic                                 word_keep,
  input  logic                                 word_last,
  input  logic [1:0]                           word_layer,
  input  logic [WORD_W-1:0]                    word_data,

  // Oldest loaded track
  output logic                                 track_valid,
  output logic [1:0]                           track_slot,
  output logic [3:0]                           track_count0,
  output logic [3:0]                           track_count1,
  output logic [3:0]                           track_count2,
  output logic [3:0]                           track_count3,
  output logic [15:0]                          track_tag,
  output logic [EVENT_W-1:0]                   track_event,
  output logic                                 track_event_error,
  output logic                                 track_overflow,
  output logic [15:0]                          track_tx,
  input  logic                                 track_take,

  // Outer layers of the buffer being enumerated
  input  logic [1:0]                           outer_slot,
  output logic [CAND_DEPTH-1:0][POS_W-1:0]     outer_hits0,
  output logic [CAND_DEPTH-1:0][POS_W-1:0]     outer_hits3,

  // Middle layers of the buffer in the distance stage
  input  logic [1:0]                           mid_slot,
  output logic [CAND_DEPTH-1:0][POS_W-1:0]     mid_hits1,
  output logic [CAND_DEPTH-1:0][POS_W-1:0]     mid_hits2,

  // End of matching
  input  logic                                 release_valid,
  input  logic [1:0]                           release_slot,
  output logic                                 credit,
  output logic                                 busy
);

  localparam int SLOTS = TILE_CREDITS;
  localparam int HITS  = WORD_W / HIT_W;

  typedef enum logic [1:0] {
    FREE     = 2'd0,
    LOADING  = 2'd1,
    LOADED   = 2'd2,
    MATCHING = 2'd3
  } slot_state_t;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  slot_state_t [SLOTS-1:0]                                    state;
  desc_t       [SLOTS-1:0]                                    slot_desc;
  logic        [SLOTS-1:0][LAYERS-1:0][CAND_DEPTH-1:0][POS_W-1:0] hits;
  logic        [SLOTS-1:0][LAYERS-1:0][3:0]                   count;
  logic        [SLOTS-1:0][LAYERS-1:0]                        excess;
  logic        [1:0]                                          alloc_slot;
  logic        [1:0]                                          match_slot;

  // Slot number 3 never occurs; it reads slot 0 so that every read is defined
  logic        [3:0][1:0]                                     load_view;
  desc_t       [3:0]                                          desc_view;
  slot_state_t [3:0]                                          state_view;
  logic        [3:0][LAYERS-1:0][CAND_DEPTH-1:0][POS_W-1:0]   hits_view;
  logic        [3:0][LAYERS-1:0][3:0]                         count_view;
  logic        [3:0][LAYERS-1:0]                              excess_view;
  logic        [SLOTS-1:0][1:0]                               load_queue;

  for (genvar s = 0; s < 4; s++) begin : g_view
    localparam int SOURCE = (s < SLOTS) ? s : 0;
    assign load_view[s]   = load_queue[SOURCE];
    assign desc_view[s]   = slot_desc[SOURCE];
    assign state_view[s]  = state[SOURCE];
    assign hits_view[s]   = hits[SOURCE];
    assign count_view[s]  = count[SOURCE];
    assign excess_view[s] = excess[SOURCE];
  end

  // ==========================================================================
  // Descriptor store
  // ==========================================================================

  logic [SLOTS-1:0] desc_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_desc
    tm_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (desc_valid & (alloc_slot == 2'(s))),
      .test_enable (scan_en),
      .gated_clk   (desc_clk[s])
    );

    always_ff @(posedge desc_clk[s]) begin
      slot_desc[s] <= desc;
    end
  end

  // ==========================================================================
  // Load order
  // ==========================================================================

  // Loads arrive in descriptor order; skip descriptors load nothing
  logic [1:0]            load_head;
  logic [1:0]            load_tail;
  logic [1:0]            load_count;
  logic                  load_push;
  logic                  load_pop;
  logic [1:0]            load_slot;

  assign load_push = desc_valid & ~desc.skip;
  assign load_pop  = word_valid & word_last & (load_count != 0);
  assign load_slot = load_view[load_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_head  <= '0;
      load_tail  <= '0;
      load_count <= '0;
      load_queue <= '0;
    end else begin
      if (load_push) begin
        load_queue[load_tail] <= alloc_slot;
        load_tail             <= next_slot(load_tail);
      end
      if (load_pop) begin
        load_head <= next_slot(load_head);
      end
      load_count <= load_count + 2'(load_push) - 2'(load_pop);
    end
  end

  // ==========================================================================
  // Window filter and stereo correction
  // ==========================================================================

  desc_t             load_desc;
  logic signed [15:0] window_lo;
  logic signed [15:0] window_hi;
  logic signed [15:0] window_off;

  assign load_desc = desc_view[load_slot];

  always_comb begin
    case (word_layer)
      2'd0: begin
        window_lo  = load_desc.lo0;
        window_hi  = load_desc.hi0;
        window_off = load_desc.off0;
      end
      2'd1: begin
        window_lo  = load_desc.lo1;
        window_hi  = load_desc.hi1;
        window_off = load_desc.off1;
      end
      2'd2: begin
        window_lo  = load_desc.lo2;
        window_hi  = load_desc.hi2;
        window_off = load_desc.off2;
      end
      default: begin
        window_lo  = load_desc.lo3;
        window_hi  = load_desc.hi3;
        window_off = load_desc.off3;
      end
    endcase
  end

  logic [HITS-1:0]            in_window;
  logic [HITS-1:0][POS_W-1:0] corrected;

  for (genvar q = 0; q < HITS; q++) begin : g_filter
    logic               hit_ok;
    logic signed [15:0] x;
    logic signed [16:0] shifted;

    assign hit_ok  = word_data[q*HIT_W + HIT_VALID_BIT];
    assign x       = word_data[q*HIT_W + HIT_X_LSB +: POS_W];
    assign shifted = 17'(x) - 17'(window_off);

    assign in_window[q]    = word_keep & hit_ok & (x >= window_lo) & (x <= window_hi);
    assign corrected[q] = (shifted > 17'sd32767)  ? 16'h7FFF :
                          (shifted < -17'sd32768) ? 16'h8000 : shifted[15:0];
  end

  // Filtered word register
  logic                       fw_valid;
  logic                       fw_last;
  logic [1:0]                 fw_slot;
  logic [1:0]                 fw_layer;
  logic [HITS-1:0]            fw_inside;
  logic [HITS-1:0][POS_W-1:0] fw_hits;
  logic                       fw_clk;
  logic                       word_taken;

  assign word_taken = word_valid & (load_count != 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_valid  <= 1'b0;
      fw_last   <= 1'b0;
      fw_slot   <= '0;
      fw_layer  <= '0;
      fw_inside <= '0;
    end else begin
      fw_valid  <= word_taken;
      fw_last   <= word_last;
      fw_slot   <= load_slot;
      fw_layer  <= word_layer;
      fw_inside <= in_window;
    end
  end

  tm_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_taken),
    .test_enable (scan_en),
    .gated_clk   (fw_clk)
  );

  always_ff @(posedge fw_clk) begin
    fw_hits <= corrected;
  end

  // ==========================================================================
  // Buffer write
  // ==========================================================================

  logic [3:0]                       fill;
  logic [HITS-1:0][3:0]             place;
  logic [3:0]                       filled;
  logic [CAND_DEPTH-1:0]            entry_write;
  logic [CAND_DEPTH-1:0][POS_W-1:0] entry_data;

  assign fill = count_view[fw_slot][fw_layer];

  always_comb begin
    logic [3:0] position;
    position = fill;
    for (int q = 0; q < HITS; q++) begin
      place[q] = position;
      position = position + 4'(fw_inside[q]);
    end
    filled = position;
  end

  always_comb begin
    for (int e = 0; e < CAND_DEPTH; e++) begin
      entry_write[e] = 1'b0;
      entry_data[e]  = '0;
      for (int q = 0; q < HITS; q++) begin
        if (fw_inside[q] && place[q] == 4'(e)) begin
          entry_write[e] = 1'b1;
          entry_data[e]  = entry_data[e] | fw_hits[q];
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      for (genvar e = 0; e < CAND_DEPTH; e++) begin : g_entry
        logic entry_clk;

        tm_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (fw_valid & (fw_slot == 2'(s)) & (fw_layer == 2'(layer)) & entry_write[e]),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          hits[s][layer][e] <= entry_data[e];
        end
      end
    end
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  assign track_valid = state_view[match_slot] == LOADED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= {SLOTS{FREE}};
      count      <= '0;
      excess     <= '0;
      alloc_slot <= '0;
      match_slot <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (desc_valid && alloc_slot == 2'(s)) begin
          state[s]  <= desc.skip ? LOADED : LOADING;
          count[s]  <= '0;
          excess[s] <= '0;
        end
        if (fw_valid && fw_slot == 2'(s)) begin
          count[s][fw_layer]  <= (filled > 4'(CAND_DEPTH)) ? 4'(CAND_DEPTH) : filled;
          excess[s][fw_layer] <= excess[s][fw_layer] | (filled > 4'(CAND_DEPTH));
          if (fw_last) begin
            state[s] <= LOADED;
          end
        end
        if (track_take && match_slot == 2'(s)) begin
          state[s] <= MATCHING;
        end
        if (release_valid && release_slot == 2'(s)) begin
          state[s] <= FREE;
        end
      end
      if (desc_valid) begin
        alloc_slot <= next_slot(alloc_slot);
      end
      if (track_take) begin
        match_slot <= next_slot(match_slot);
      end
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  desc_t match_desc;

  assign match_desc        = desc_view[match_slot];
  assign track_slot        = match_slot;
  assign track_count0      = count_view[match_slot][0];
  assign track_count1      = count_view[match_slot][1];
  assign track_count2      = count_view[match_slot][2];
  assign track_count3      = count_view[match_slot][3];
  assign track_tag         = match_desc.tag;
  assign track_event       = match_desc.event_num;
  assign track_event_error = match_desc.event_error;
  assign track_overflow    = (|match_desc.trunc) | (|excess_view[match_slot]);
  assign track_tx          = match_desc.tx;

  assign credit = release_valid;

  assign outer_hits0 = hits_view[outer_slot][0];
  assign outer_hits3 = hits_view[outer_slot][3];
  assign mid_hits1   = hits_view[mid_slot][1];
  assign mid_hits2   = hits_view[mid_slot][2];

  always_comb begin
    busy = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      busy = busy | (state[s] != FREE);
    end
  end

endmodule
