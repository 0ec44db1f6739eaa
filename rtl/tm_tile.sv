// ============================================================================
// tm_tile.sv - matching tile
// ============================================================================

module tm_tile
  import tm_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic [2:0]             tile_id,

  // Track descriptors and load words
  input  logic                   desc_valid,
  input  logic [DESC_W-1:0]      desc_data,
  input  logic                   word_valid,
  input  logic                   word_keep,
  input  logic                   word_last,
  input  logic [1:0]             word_layer,
  input  logic [WORD_W-1:0]      word_data,
  output logic                   credit,
  output logic                   idle,

  // Results
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [RESULT_W-1:0]    result_data,

  // Configuration ring
  input  logic                   ring_in_valid,
  input  logic                   ring_in_first,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_first,
  output logic [7:0]             ring_out_data,

  // Scan
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int RESULTS = 4;
  localparam int SIDE_W     = 12;
  localparam int SIDE_FIRST = 3;
  localparam int SIDE_LAST  = 2;
  localparam int SIDE_COUNT = 4;

  typedef struct packed {
    logic [15:0]        tag;
    logic [EVENT_W-1:0] event_num;
    logic               event_error;
    logic               overflow;
    logic [15:0]        tx;
  } context_t;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // The tile leaves reset one cycle after rst_n rises. The input valid flops
  // take rst_n itself, so a transfer in that first cycle is still captured.
  logic rst_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  logic              desc_valid_q;
  logic              word_valid_q;
  logic              ring_in_valid_q;
  logic              result_ready_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_valid_q    <= 1'b0;
      word_valid_q    <= 1'b0;
      ring_in_valid_q <= 1'b0;
    end else begin
      desc_valid_q    <= desc_valid;
      word_valid_q    <= word_valid;
      ring_in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      result_ready_q <= 1'b0;
    end else begin
      result_ready_q <= result_ready;
    end
  end

  desc_t             desc_q;
  logic              desc_clk;
  logic              word_keep_q;
  logic              word_last_q;
  logic [1:0]        word_layer_q;
  logic [WORD_W-1:0] word_data_q;
  logic              word_clk;
  logic              ring_in_first_q;
  logic [7:0]        ring_in_data_q;
  logic              ring_clk;

  tm_clock_gate u_desc_gate (
    .clk         (core_clk),
    .enable      (desc_valid),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  tm_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  tm_clock_gate u_ring_gate (
    .clk         (core_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_q <= desc_data;
  end

  always_ff @(posedge word_clk) begin
    word_keep_q  <= word_keep;
    word_last_q  <= word_last;
    word_layer_q <= word_layer;
    word_data_q  <= word_data;
  end

  always_ff @(posedge ring_clk) begin
    ring_in_first_q <= ring_in_first;
    ring_in_data_q  <= ring_in_data;
  end

  // ==========================================================================
  // Configuration node
  // ==========================================================================

  logic [TILE_REGS*16-1:0] config_active;
  logic                    node_out_valid;
  logic                    node_out_first;
  logic [7:0]              node_out_data;
  logic                    idle_q;

  tm_ring_node #(
    .REGS        (TILE_REGS),
    .STATUS      (TILE_STATUS),
    .RESET_VALUE (TILE_RESET),
    .TOP         (1'b0)
  ) u_ring_node (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .node_id    ({1'b0, tile_id} + 4'd1),
    .in_valid   (ring_in_valid_q),
    .in_first   (ring_in_first_q),
    .in_data    (ring_in_data_q),
    .in_ready   (),
    .out_valid  (node_out_valid),
    .out_first  (node_out_first),
    .out_data   (node_out_data),
    .active     (config_active),
    .status     ({15'b0, ~idle_q}),
    .commit_req (),
    .commit_go  (1'b0)
  );

  logic [15:0]              f1;
  logic [15:0]              f2;
  logic signed [COEF_W-1:0] coef_a;
  logic signed [COEF_W-1:0] coef_b;
  logic signed [COEF_W-1:0] coef_c;
  logic [CHI2_W-1:0]        chi2_max;
  logic [15:0]              kslope;
  logic signed [15:0]       kq;

  assign f1       = config_active[REG_F1*16 +: 16];
  assign f2       = config_active[REG_F2*16 +: 16];
  assign coef_a   = config_active[REG_CA*16 +: COEF_W];
  assign coef_b   = config_active[REG_CB*16 +: COEF_W];
  assign coef_c   = config_active[REG_CC*16 +: COEF_W];
  assign chi2_max = config_active[REG_CHI2*16 +: CHI2_W];
  assign kslope   = config_active[REG_SLOPE*16 +: 16];
  assign kq       = config_active[REG_KQ*16 +: 16];

  // ==========================================================================
  // Candidate buffers
  // ==========================================================================

  logic                                track_valid;
  logic [1:0]                          track_slot;
  logic [3:0]                          track_count0;
  logic [3:0]                          track_count1;
  logic [3:0]                          track_count2;
  logic [3:0]                          track_count3;
  context_t                            track_context;
  logic                                track_take;
  logic [1:0]                          cycle_slot;
  logic [CAND_DEPTH-1:0][POS_W-1:0]    outer_hits0;
  logic [CAND_DEPTH-1:0][POS_W-1:0]    outer_hits3;
  logic [SIDE_W-1:0]                   mid_side;
  logic                                mid_active;
  logic [CAND_DEPTH-1:0][POS_W-1:0]    mid_hits1;
  logic [CAND_DEPTH-1:0][POS_W-1:0]    mid_hits2;
  logic [CAND_DEPTH-1:0][POS_W-1:0]    mid_hits1_q;
  logic [CAND_DEPTH-1:0][POS_W-1:0]    mid_hits2_q;
  logic [3:0]                          mid_count1_q;
  logic [3:0]                          mid_count2_q;
  logic                                buffer_credit;
  logic                                buffer_busy;
  logic                                cycle_active;
  logic                                cycle_last;

  // A buffer is released in its last enumeration cycle, three cycles before
  // the lanes read its middle layers for the last time. That is safe because
  // the first word of its next load is written no earlier than four edges
  // after the release: credit register, descriptor a cycle ahead of the word,
  // word input register, window filter. The track's hit counts travel with
  // the pairs, since a new descriptor clears them.

  tm_cand_buf u_cand_buf (
    .clk               (core_clk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid_q),
    .desc              (desc_q),
    .word_valid        (word_valid_q),
    .word_keep         (word_keep_q),
    .word_last         (word_last_q),
    .word_layer        (word_layer_q),
    .word_data         (word_data_q),
    .track_valid       (track_valid),
    .track_slot        (track_slot),
    .track_count0      (track_count0),
    .track_count1      (track_count1),
    .track_count2      (track_count2),
    .track_count3      (track_count3),
    .track_tag         (track_context.tag),
    .track_event       (track_context.event_num),
    .track_event_error (track_context.event_error),
    .track_overflow    (track_context.overflow),
    .track_tx          (track_context.tx),
    .track_take        (track_take),
    .outer_slot        (cycle_slot),
    .outer_hits0       (outer_hits0),
    .outer_hits3       (outer_hits3),
    .mid_slot          (mid_side[1:0]),
    .mid_hits1         (mid_hits1),
    .mid_hits2         (mid_hits2),
    .release_valid     (cycle_active & cycle_last),
    .release_slot      (cycle_slot),
    .credit            (buffer_credit),
    .busy              (buffer_busy)
  );

  // ==========================================================================
  // Pair enumeration
  // ==========================================================================

  // A track starts only when its result has a place reserved, so a stalled
  // result port stops matching instead of dropping results.
  logic [2:0] reserved;
  logic       result_taken;
  logic       enum_track_valid;

  assign enum_track_valid = track_valid & (reserved < 3'(RESULTS));

  logic                          cycle_first;
  logic [LANES-1:0]              pair_valid;
  logic [LANES-1:0][5:0]         pair_k;
  logic [LANES-1:0][RANK_W-1:0]  pair_i;
  logic [LANES-1:0][RANK_W-1:0]  pair_j;

  tm_pair_enum u_pair_enum (
    .clk          (core_clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .track_valid  (enum_track_valid),
    .track_m      (track_count0),
    .track_n      (track_count3),
    .track_slot   (track_slot),
    .track_take   (track_take),
    .cycle_active (cycle_active),
    .cycle_first  (cycle_first),
    .cycle_last   (cycle_last),
    .cycle_slot   (cycle_slot),
    .pair_valid   (pair_valid),
    .pair_k       (pair_k),
    .pair_i       (pair_i),
    .pair_j       (pair_j)
  );

  // Middle-layer counts of the track being enumerated
  logic [3:0] enum_count1;
  logic [3:0] enum_count2;

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      enum_count1 <= '0;
      enum_count2 <= '0;
    end else if (track_take) begin
      enum_count1 <= track_count1;
      enum_count2 <= track_count2;
    end
  end

  // ==========================================================================
  // Fit lanes
  // ==========================================================================

  logic [LANES-1:0]                     lane_mid_active;
  logic [LANES-1:0][SIDE_W-1:0]         lane_mid_side;
  logic [LANES-1:0]                     lane_active;
  logic [LANES-1:0]                     lane_valid;
  logic [LANES-1:0][CHI2_W-1:0]         lane_chi2;
  logic [LANES-1:0][5:0]                lane_k;
  logic [LANES-1:0][LAYERS*RANK_W-1:0]  lane_ranks;
  logic [LANES-1:0][16:0]               lane_d;
  logic [LANES-1:0][SIDE_W-1:0]         lane_side;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tm_fit_lane #(
      .SIDE_W (SIDE_W)
    ) u_lane (
      .clk        (core_clk),
      .rst_n      (rst_q),
      .scan_en    (scan_en),
      .in_active  (cycle_active),
      .in_valid   (pair_valid[l]),
      .in_k       (pair_k[l]),
      .in_i       (pair_i[l]),
      .in_j       (pair_j[l]),
      .in_x0      (outer_hits0[pair_i[l]]),
      .in_x3      (outer_hits3[pair_j[l]]),
      .in_side    ({enum_count2, enum_count1, cycle_first, cycle_last, cycle_slot}),
      .f1         (f1),
      .f2         (f2),
      .coef_a     (coef_a),
      .coef_b     (coef_b),
      .coef_c     (coef_c),
      .mid_active (lane_mid_active[l]),
      .mid_side   (lane_mid_side[l]),
      .mid_hits1  (mid_hits1_q),
      .mid_count1 (mid_count1_q),
      .mid_hits2  (mid_hits2_q),
      .mid_count2 (mid_count2_q),
      .out_active (lane_active[l]),
      .out_valid  (lane_valid[l]),
      .out_chi2   (lane_chi2[l]),
      .out_k      (lane_k[l]),
      .out_ranks  (lane_ranks[l]),
      .out_d      (lane_d[l]),
      .out_side   (lane_side[l])
    );
  end

  // Every lane moves in step, so lane 0 speaks for the enumeration cycle
  assign mid_active = lane_mid_active[0];
  assign mid_side   = lane_mid_side[0];

  // Middle-layer hits, shared by every lane
  logic mid_clk;

  tm_clock_gate u_mid_gate (
    .clk         (core_clk),
    .enable      (mid_active),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_hits1_q  <= mid_hits1;
    mid_hits2_q  <= mid_hits2;
    mid_count1_q <= mid_side[SIDE_COUNT +: 4];
    mid_count2_q <= mid_side[SIDE_COUNT + 4 +: 4];
  end

  // ==========================================================================
  // Track context queue
  // ==========================================================================

  localparam int RESULT_PTR_W = $clog2(RESULTS);

  context_t [RESULTS-1:0]  context_queue;
  logic [RESULT_PTR_W-1:0] context_head;
  logic [RESULT_PTR_W-1:0] context_tail;
  logic                    track_done;

  assign track_done = lane_active[0] & lane_side[0][SIDE_LAST];

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      context_head <= '0;
      context_tail <= '0;
    end else begin
      if (track_take) begin
        context_tail <= context_tail + 1'b1;
      end
      if (track_done) begin
        context_head <= context_head + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < RESULTS; e++) begin : g_context
    logic context_clk;

    tm_clock_gate u_context_gate (
      .clk         (core_clk),
      .enable      (track_take & (context_tail == RESULT_PTR_W'(e))),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      context_queue[e] <= track_context;
    end
  end

  // ==========================================================================
  // Best candidate select
  // ==========================================================================

  context_t            done_context;
  logic                select_valid;
  logic [RESULT_W-1:0] select_data;

  assign done_context = context_queue[context_head];

  tm_best_select u_best_select (
    .clk               (core_clk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .cycle_active      (lane_active[0]),
    .cycle_first       (lane_side[0][SIDE_FIRST]),
    .cycle_last        (lane_side[0][SIDE_LAST]),
    .lane_valid        (lane_valid),
    .lane_chi2         (lane_chi2),
    .lane_k            (lane_k),
    .lane_ranks        (lane_ranks),
    .lane_d            (lane_d),
    .track_tag         (done_context.tag),
    .track_event       (done_context.event_num),
    .track_event_error (done_context.event_error),
    .track_overflow    (done_context.overflow),
    .track_tx          (done_context.tx),
    .chi2_max          (chi2_max),
    .kslope            (kslope),
    .kq                (kq),
    .result_valid      (select_valid),
    .result_data       (select_data)
  );

  // ==========================================================================
  // Result queue
  // ==========================================================================

  logic [RESULTS-1:0][RESULT_W-1:0] result_queue;
  logic [RESULT_PTR_W-1:0]          result_head;
  logic [RESULT_PTR_W-1:0]          result_tail;
  logic [2:0]                       result_count;

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      result_tail <= '0;
    end else if (select_valid) begin
      result_tail <= result_tail + 1'b1;
    end
  end

  for (genvar e = 0; e < RESULTS; e++) begin : g_result
    logic result_clk;

    tm_clock_gate u_result_gate (
      .clk         (core_clk),
      .enable      (select_valid & (result_tail == RESULT_PTR_W'(e))),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_queue[e] <= select_data;
    end
  end

  // ==========================================================================
  // Result port
  // ==========================================================================

  // result_ready is seen one cycle late, so a beat is shown for one cycle and
  // the tile waits a cycle to learn whether it was taken. An untaken beat is
  // shown again, and a beat is never shown in two adjacent cycles.
  logic                    result_shown;
  logic [2:0]              result_left;
  logic                    result_present;
  logic [RESULT_PTR_W-1:0] result_next;
  logic                    result_out_clk;

  assign result_taken   = result_shown & result_ready_q;
  assign result_left    = result_count - 3'(result_taken);
  assign result_present = ~result_valid & (result_left != 0);
  assign result_next    = result_head + RESULT_PTR_W'(result_taken);

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      result_valid <= 1'b0;
      result_shown <= 1'b0;
      result_head  <= '0;
      result_count <= '0;
      reserved     <= '0;
    end else begin
      result_valid <= result_present;
      result_shown <= result_valid;
      result_head  <= result_next;
      result_count <= result_left + 3'(select_valid);
      reserved     <= reserved + 3'(track_take) - 3'(result_taken);
    end
  end

  tm_clock_gate u_result_out_gate (
    .clk         (core_clk),
    .enable      (result_present),
    .test_enable (scan_en),
    .gated_clk   (result_out_clk)
  );

  always_ff @(posedge result_out_clk) begin
    result_data <= result_queue[result_next];
  end

  // ==========================================================================
  // Status outputs
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      credit <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      credit <= buffer_credit;
      idle_q <= ~buffer_busy & (reserved == 0) & ~desc_valid_q;
    end
  end

  assign idle = idle_q;

  // ==========================================================================
  // Ring output
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= node_out_valid;
      ring_out_first <= node_out_first;
      ring_out_data  <= node_out_data;
    end
  end

endmodule
