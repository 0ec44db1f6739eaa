// ============================================================================
// tm_best_select.sv - best candidate select, momentum and charge
// ============================================================================

module tm_best_select
  import tm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Fitted pairs of one enumeration cycle
  input  logic                                 cycle_active,
  input  logic                                 cycle_first,
  input  logic                                 cycle_last,
  input  logic [LANES-1:0]                     lane_valid,
  input  logic [LANES-1:0][CHI2_W-1:0]         lane_chi2,
  input  logic [LANES-1:0][5:0]                lane_k,
  input  logic [LANES-1:0][LAYERS*RANK_W-1:0]  lane_ranks,
  input  logic [LANES-1:0][16:0]               lane_d,

  // Track context, held until the track's last cycle
  input  logic [15:0]                          track_tag,
  input  logic [EVENT_W-1:0]                   track_event,
  input  logic                                 track_event_error,
  input  logic                                 track_overflow,
  input  logic signed [15:0]                   track_tx,

  // Tile constants
  input  logic [CHI2_W-1:0]                    chi2_max,
  input  logic [15:0]                          kslope,
  input  logic signed [15:0]                   kq,

  // Result
  output logic                                 result_valid,
  output logic [RESULT_W-1:0]                  result_data
);

  localparam int CANDS = LANES + 1;

  typedef struct packed {
    logic [CHI2_W-1:0]         chi2;
    logic [5:0]                k;
    logic [LAYERS*RANK_W-1:0]  ranks;
    logic [16:0]               d;
  } cand_t;

  typedef struct packed {
    logic [15:0]        tag;
    logic [EVENT_W-1:0] event_num;
    logic               event_error;
    logic               overflow;
    logic [15:0]        tx;
  } context_t;

  // ==========================================================================
  // Compare and select loop
  // ==========================================================================

  logic  best_valid;
  cand_t best;

  logic  [CANDS-1:0] cand_valid;
  cand_t [CANDS-1:0] cand;

  assign cand_valid[0] = best_valid & ~cycle_first;
  assign cand[0]       = best;

  for (genvar l = 0; l < LANES; l++) begin : g_cand
    assign cand_valid[l+1] = lane_valid[l];
    assign cand[l+1].chi2  = lane_chi2[l];
    assign cand[l+1].k     = lane_k[l];
    assign cand[l+1].ranks = lane_ranks[l];
    assign cand[l+1].d     = lane_d[l];
  end

  // Keys {chi2, k} are unique within a track, so one comparator serves both
  // orders of each pair and exactly one valid candidate wins.
  logic [CANDS-1:0][CANDS-1:0] beats;

  for (genvar a = 0; a < CANDS; a++) begin : g_row
    for (genvar b = 0; b < CANDS; b++) begin : g_col
      if (a < b) begin : g_compare
        assign beats[a][b] = {cand[a].chi2, cand[a].k} < {cand[b].chi2, cand[b].k};
      end else if (a > b) begin : g_mirror
        assign beats[a][b] = ~beats[b][a];
      end else begin : g_self
        assign beats[a][b] = 1'b1;
      end
    end
  end

  logic [CANDS-1:0] wins;
  cand_t            winner;
  logic             winner_valid;

  always_comb begin
    winner = '0;
    for (int c = 0; c < CANDS; c++) begin
      wins[c] = cand_valid[c];
      for (int e = 0; e < CANDS; e++) begin
        if (e != c) begin
          wins[c] = wins[c] & ~(cand_valid[e] & beats[e][c]);
        end
      end
      winner = winner | ({$bits(cand_t){wins[c]}} & cand[c]);
    end
  end

  assign winner_valid = |cand_valid;

  logic best_clk;

  tm_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (cycle_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best       <= '0;
    end else begin
      best_valid <= winner_valid;
      best       <= winner;
    end
  end

  // ==========================================================================
  // Momentum pipeline control
  // ==========================================================================

  localparam int QSTAGES = 5;

  logic               fire;
  logic [QSTAGES-1:0] q_valid;
  logic [QSTAGES-1:0] q_clk;
  logic [QSTAGES-1:0] q_enable;

  assign fire     = cycle_active & cycle_last;
  assign q_enable = {q_valid[QSTAGES-2:0], fire};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= '0;
    end else begin
      q_valid <= q_enable;
    end
  end

  for (genvar s = 0; s < QSTAGES; s++) begin : g_q_gate
    tm_clock_gate u_q_gate (
      .clk         (clk),
      .enable      (q_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (q_clk[s])
    );
  end

  // ==========================================================================
  // Stage 0: winner of the track
  // ==========================================================================

  logic     has_s0;
  cand_t    best_s0;
  context_t context_s0;

  always_ff @(posedge q_clk[0]) begin
    has_s0                 <= winner_valid;
    best_s0                <= winner;
    context_s0.tag         <= track_tag;
    context_s0.event_num   <= track_event;
    context_s0.event_error <= track_event_error;
    context_s0.overflow    <= track_overflow;
    context_s0.tx          <= track_tx;
  end

  // ==========================================================================
  // Stage 1: found, slope products
  // ==========================================================================

  logic                      found_s1;
  logic [CHI2_W-1:0]         chi2_s1;
  logic [LAYERS*RANK_W-1:0]  ranks_s1;
  context_t                  context_s1;
  logic signed [26:0]        slope_high_s1;
  logic signed [26:0]        slope_low_s1;

  always_ff @(posedge q_clk[1]) begin
    found_s1      <= has_s0 & (best_s0.chi2 <= chi2_max);
    chi2_s1       <= best_s0.chi2;
    ranks_s1      <= best_s0.ranks;
    context_s1    <= context_s0;
    slope_high_s1 <= 27'($signed(best_s0.d)) * 27'($signed({1'b0, kslope[15:8]}));
    slope_low_s1  <= 27'($signed(best_s0.d)) * 27'($signed({1'b0, kslope[7:0]}));
  end

  // ==========================================================================
  // Stage 2: slope and kink
  // ==========================================================================

  logic signed [35:0] slope_sum;
  logic signed [19:0] slope;

  assign slope_sum = (36'(slope_high_s1) <<< 8) + 36'(slope_low_s1);
  assign slope     = 20'(slope_sum >>> 14);

  logic                      found_s2;
  logic [CHI2_W-1:0]         chi2_s2;
  logic [LAYERS*RANK_W-1:0]  ranks_s2;
  context_t                  context_s2;
  logic signed [20:0]        kink_s2;

  always_ff @(posedge q_clk[2]) begin
    found_s2   <= found_s1;
    chi2_s2    <= chi2_s1;
    ranks_s2   <= ranks_s1;
    context_s2 <= context_s1;
    kink_s2    <= 21'(slope) - 21'($signed(context_s1.tx));
  end

  // ==========================================================================
  // Stage 3: charge products, split by byte of kq
  // ==========================================================================

  logic signed [7:0] kq_high;
  logic signed [8:0] kq_low;

  assign kq_high = kq[15:8];
  assign kq_low  = $signed({1'b0, kq[7:0]});

  logic                      found_s3;
  logic [CHI2_W-1:0]         chi2_s3;
  logic [LAYERS*RANK_W-1:0]  ranks_s3;
  context_t                  context_s3;
  logic signed [29:0]        qop_high_s3;
  logic signed [29:0]        qop_low_s3;

  always_ff @(posedge q_clk[3]) begin
    found_s3    <= found_s2;
    chi2_s3     <= chi2_s2;
    ranks_s3    <= ranks_s2;
    context_s3  <= context_s2;
    qop_high_s3 <= 30'(kink_s2) * 30'(kq_high);
    qop_low_s3  <= 30'(kink_s2) * 30'(kq_low);
  end

  // ==========================================================================
  // Stage 4: q/p saturation and result word
  // ==========================================================================

  logic signed [39:0] qop_sum;
  logic signed [31:0] qop_scaled;
  logic [15:0]        qop;

  assign qop_sum    = (40'(qop_high_s3) <<< 8) + 40'(qop_low_s3);
  assign qop_scaled = 32'(qop_sum >>> 8);

  always_comb begin
    if (qop_scaled > 32'sd32767) begin
      qop = 16'h7FFF;
    end else if (qop_scaled < -32'sd32768) begin
      qop = 16'h8000;
    end else begin
      qop = qop_scaled[15:0];
    end
  end

  logic [RESULT_W-1:0] result;

  always_comb begin
    result                                     = '0;
    result[RES_TAG_LSB +: 16]                  = context_s3.tag;
    result[RES_FOUND_BIT]                      = found_s3;
    result[RES_OVF_BIT]                        = context_s3.overflow;
    result[RES_EVERR_BIT]                      = context_s3.event_error;
    result[RES_EVENT_LSB +: EVENT_W]           = context_s3.event_num;
    result[RES_CHI2_LSB +: CHI2_W]             = '1;
    if (found_s3) begin
      result[RES_CHARGE_BIT]                   = qop[15];
      result[RES_QOP_LSB +: 16]                = qop;
      result[RES_CHI2_LSB +: CHI2_W]           = chi2_s3;
      result[RES_RANK_LSB +: LAYERS*RANK_W]    = ranks_s3;
    end
  end

  always_ff @(posedge q_clk[4]) begin
    result_data <= result;
  end

  assign result_valid = q_valid[QSTAGES-1];

endmodule
