// ============================================================================
// tm_fit_lane.sv - one fit lane of the matching tile
// ============================================================================

module tm_fit_lane
  import tm_pkg::*;
#(
  parameter int SIDE_W = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Pair from the enumerator
  input  logic                                  in_active,
  input  logic                                  in_valid,
  input  logic [5:0]                            in_k,
  input  logic [RANK_W-1:0]                     in_i,
  input  logic [RANK_W-1:0]                     in_j,
  input  logic signed [POS_W-1:0]               in_x0,
  input  logic signed [POS_W-1:0]               in_x3,
  input  logic [SIDE_W-1:0]                     in_side,

  // Layer constants
  input  logic [15:0]                           f1,
  input  logic [15:0]                           f2,
  input  logic signed [COEF_W-1:0]              coef_a,
  input  logic signed [COEF_W-1:0]              coef_b,
  input  logic signed [COEF_W-1:0]              coef_c,

  // Middle-layer hits, read for the pair in the distance stage
  output logic                                  mid_active,
  output logic [SIDE_W-1:0]                     mid_side,
  input  logic [CAND_DEPTH-1:0][POS_W-1:0]      mid_hits1,
  input  logic [3:0]                            mid_count1,
  input  logic [CAND_DEPTH-1:0][POS_W-1:0]      mid_hits2,
  input  logic [3:0]                            mid_count2,

  // Fitted pair
  output logic                                  out_active,
  output logic                                  out_valid,
  output logic [CHI2_W-1:0]                     out_chi2,
  output logic [5:0]                            out_k,
  output logic [LAYERS*RANK_W-1:0]              out_ranks,
  output logic signed [16:0]                    out_d,
  output logic [SIDE_W-1:0]                     out_side
);

  localparam int STAGES = 10;

  // One nearest-hit candidate
  typedef struct packed {
    logic              ok;
    logic              neg;
    logic [16:0]       mag;
    logic [RANK_W-1:0] rank;
  } near_t;

  // Later candidate wins only when strictly nearer, so ties keep the lower rank
  function automatic near_t nearer(input near_t low, input near_t high);
    logic take_high;
    take_high = high.ok & (~low.ok | (high.mag < low.mag));
    return take_high ? high : low;
  endfunction

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic [STAGES-1:0] active;
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0][SIDE_W-1:0] side;
  logic              lane_busy;
  logic              lane_clk;
  logic              candidate5;

  assign lane_busy = in_active | (|active) | ~rst_n;

  tm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      active <= '0;
      valid  <= '0;
      side   <= '0;
    end else begin
      active <= {active[STAGES-2:0], in_active};
      valid  <= {valid[STAGES-2:6], valid[5] & candidate5, valid[4:0], in_valid};
      side   <= {side[STAGES-2:0], in_side};
    end
  end

  // Local copies keep the constants' fanout inside the lane. The constants
  // change only while the tile is idle, and the copies load on the first
  // lane clock, two edges before the first product needs them.
  logic [15:0]              f1_local;
  logic [15:0]              f2_local;
  logic signed [COEF_W-1:0] a_local;
  logic signed [COEF_W-1:0] b_local;
  logic signed [COEF_W-1:0] c_local;

  always_ff @(posedge lane_clk) begin
    f1_local <= f1;
    f2_local <= f2;
    a_local  <= coef_a;
    b_local  <= coef_b;
    c_local  <= coef_c;
  end

  // A stage's data registers load only behind a valid pair
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  assign stage_enable = {valid[STAGES-2:0], in_valid};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage_gate
    tm_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // ==========================================================================
  // Pair bookkeeping carried to the output
  // ==========================================================================

  logic [STAGES-1:0][5:0]        k_pipe;
  logic [STAGES-1:0][RANK_W-1:0] i_pipe;
  logic [STAGES-1:0][RANK_W-1:0] j_pipe;

  always_ff @(posedge stage_clk[0]) begin
    k_pipe[0] <= in_k;
    i_pipe[0] <= in_i;
    j_pipe[0] <= in_j;
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_carry
    always_ff @(posedge stage_clk[s]) begin
      k_pipe[s] <= k_pipe[s-1];
      i_pipe[s] <= i_pipe[s-1];
      j_pipe[s] <= j_pipe[s-1];
    end
  end

  // ==========================================================================
  // Stage 0: outer hits
  // ==========================================================================

  logic signed [POS_W-1:0] x0_s0;
  logic signed [POS_W-1:0] x3_s0;

  always_ff @(posedge stage_clk[0]) begin
    x0_s0 <= in_x0;
    x3_s0 <= in_x3;
  end

  // ==========================================================================
  // Stage 1: outer difference
  // ==========================================================================

  logic signed [POS_W-1:0] x0_s1;
  logic signed [16:0]      d_s1;

  always_ff @(posedge stage_clk[1]) begin
    x0_s1 <= x0_s0;
    d_s1  <= 17'(x3_s0) - 17'(x0_s0);
  end

  // ==========================================================================
  // Stage 2: prediction products, one per nibble of f
  // ==========================================================================

  localparam int NIBBLES = 4;

  logic signed [POS_W-1:0]            x0_s2;
  logic signed [16:0]                 d_s2;
  logic [NIBBLES-1:0][21:0]           f1_part_s2;
  logic [NIBBLES-1:0][21:0]           f2_part_s2;

  always_ff @(posedge stage_clk[2]) begin
    x0_s2 <= x0_s1;
    d_s2  <= d_s1;
    for (int b = 0; b < NIBBLES; b++) begin
      f1_part_s2[b] <= 22'(d_s1) * 22'($signed({1'b0, f1_local[4*b +: 4]}));
      f2_part_s2[b] <= 22'(d_s1) * 22'($signed({1'b0, f2_local[4*b +: 4]}));
    end
  end

  // ==========================================================================
  // Stage 3: predictions in layers 1 and 2
  // ==========================================================================

  // x0 enters at bit 16 so that one shift floors the whole sum
  logic signed [35:0] p1_sum;
  logic signed [35:0] p2_sum;
  logic signed [17:0] p1_s3;
  logic signed [17:0] p2_s3;
  logic signed [16:0] d_s3;

  always_comb begin
    p1_sum = 36'(x0_s2) <<< 16;
    p2_sum = 36'(x0_s2) <<< 16;
    for (int b = 0; b < NIBBLES; b++) begin
      p1_sum = p1_sum + (36'($signed(f1_part_s2[b])) <<< (4 * b));
      p2_sum = p2_sum + (36'($signed(f2_part_s2[b])) <<< (4 * b));
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    d_s3  <= d_s2;
    p1_s3 <= 18'(p1_sum >>> 16);
    p2_s3 <= 18'(p2_sum >>> 16);
  end

  // The tile registers the middle-layer hits one stage ahead of their use
  assign mid_active = active[2];
  assign mid_side   = side[2];

  // ==========================================================================
  // Stage 4: distances to every middle-layer hit
  // ==========================================================================

  near_t [CAND_DEPTH-1:0] dist1;
  near_t [CAND_DEPTH-1:0] dist2;
  near_t [CAND_DEPTH-1:0] dist1_s4;
  near_t [CAND_DEPTH-1:0] dist2_s4;
  logic signed [16:0]     d_s4;

  for (genvar h = 0; h < CAND_DEPTH; h++) begin : g_dist
    logic signed [17:0] r1;
    logic signed [17:0] r2;
    logic signed [17:0] r1_back;
    logic signed [17:0] r2_back;

    // Both differences at once, so the magnitude needs no negation after
    assign r1      = 18'($signed(mid_hits1[h])) - p1_s3;
    assign r2      = 18'($signed(mid_hits2[h])) - p2_s3;
    assign r1_back = p1_s3 - 18'($signed(mid_hits1[h]));
    assign r2_back = p2_s3 - 18'($signed(mid_hits2[h]));

    assign dist1[h].ok   = 4'(h) < mid_count1;
    assign dist1[h].neg  = r1[17];
    assign dist1[h].mag  = r1[17] ? 17'(r1_back) : 17'(r1);
    assign dist1[h].rank = RANK_W'(h);

    assign dist2[h].ok   = 4'(h) < mid_count2;
    assign dist2[h].neg  = r2[17];
    assign dist2[h].mag  = r2[17] ? 17'(r2_back) : 17'(r2);
    assign dist2[h].rank = RANK_W'(h);
  end

  always_ff @(posedge stage_clk[4]) begin
    d_s4     <= d_s3;
    dist1_s4 <= dist1;
    dist2_s4 <= dist2;
  end

  // ==========================================================================
  // Stage 5: nearest-hit trees, eight to two
  // ==========================================================================

  near_t [1:0] near1_s5;
  near_t [1:0] near2_s5;
  logic signed [16:0] d_s5;

  always_ff @(posedge stage_clk[5]) begin
    d_s5 <= d_s4;
    for (int g = 0; g < 2; g++) begin
      near1_s5[g] <= nearer(nearer(dist1_s4[4*g],   dist1_s4[4*g+1]),
                            nearer(dist1_s4[4*g+2], dist1_s4[4*g+3]));
      near2_s5[g] <= nearer(nearer(dist2_s4[4*g],   dist2_s4[4*g+1]),
                            nearer(dist2_s4[4*g+2], dist2_s4[4*g+3]));
    end
  end

  // ==========================================================================
  // Stage 6: last tree level and residual clamp
  // ==========================================================================

  // Residuals are kept as clamped magnitudes; their signs only matter to the
  // cross term
  near_t       best1;
  near_t       best2;
  logic [9:0]  clamp1;
  logic [9:0]  clamp2;

  assign best1 = nearer(near1_s5[0], near1_s5[1]);
  assign best2 = nearer(near2_s5[0], near2_s5[1]);

  assign candidate5 = best1.ok & best2.ok;

  assign clamp1 = (|best1.mag[16:10]) ? 10'h3FF : best1.mag[9:0];
  assign clamp2 = (|best2.mag[16:10]) ? 10'h3FF : best2.mag[9:0];

  logic [9:0]              s1_s6;
  logic [9:0]              s2_s6;
  logic                    cross_neg_s6;
  logic [RANK_W-1:0]       h1_s6;
  logic [RANK_W-1:0]       h2_s6;
  logic signed [16:0]      d_s6;

  always_ff @(posedge stage_clk[6]) begin
    s1_s6        <= clamp1;
    s2_s6        <= clamp2;
    cross_neg_s6 <= best1.neg ^ best2.neg;
    h1_s6        <= best1.rank;
    h2_s6        <= best2.rank;
    d_s6         <= d_s5;
  end

  // ==========================================================================
  // Stage 7: residual products
  // ==========================================================================

  logic [19:0]              q11_s7;
  logic [19:0]              q12_s7;
  logic [19:0]              q22_s7;
  logic signed [COEF_W:0]   cross_coef_s7;
  logic [RANK_W-1:0]        h1_s7;
  logic [RANK_W-1:0]        h2_s7;
  logic signed [16:0]       d_s7;

  always_ff @(posedge stage_clk[7]) begin
    q11_s7        <= s1_s6 * s1_s6;
    q12_s7        <= s1_s6 * s2_s6;
    q22_s7        <= s2_s6 * s2_s6;
    cross_coef_s7 <= cross_neg_s6 ? -(COEF_W+1)'(b_local) : (COEF_W+1)'(b_local);
    h1_s7         <= h1_s6;
    h2_s7         <= h2_s6;
    d_s7          <= d_s6;
  end

  // ==========================================================================
  // Stage 8: constant products, one per nibble of each constant
  // ==========================================================================

  // The top nibble keeps the constant's sign
  localparam int PIECES = 3;

  logic [PIECES-1:0][5:0] a_piece;
  logic [PIECES-1:0][5:0] b_piece;
  logic [PIECES-1:0][5:0] c_piece;

  for (genvar b = 0; b < PIECES; b++) begin : g_piece
    if (b == PIECES - 1) begin : g_top
      assign a_piece[b] = 6'($signed(a_local[4*b +: 4]));
      assign b_piece[b] = 6'($signed(cross_coef_s7[4*b +: 5]));
      assign c_piece[b] = 6'($signed(c_local[4*b +: 4]));
    end else begin : g_low
      assign a_piece[b] = $signed({2'b0, a_local[4*b +: 4]});
      assign b_piece[b] = $signed({2'b0, cross_coef_s7[4*b +: 4]});
      assign c_piece[b] = $signed({2'b0, c_local[4*b +: 4]});
    end
  end

  logic [PIECES-1:0][25:0] a_part_s8;
  logic [PIECES-1:0][25:0] b_part_s8;
  logic [PIECES-1:0][25:0] c_part_s8;
  logic [RANK_W-1:0]       h1_s8;
  logic [RANK_W-1:0]       h2_s8;
  logic signed [16:0]      d_s8;

  always_ff @(posedge stage_clk[8]) begin
    for (int b = 0; b < PIECES; b++) begin
      a_part_s8[b] <= 26'($signed({1'b0, q11_s7})) * 26'($signed(a_piece[b]));
      b_part_s8[b] <= 26'($signed({1'b0, q12_s7})) * 26'($signed(b_piece[b]));
      c_part_s8[b] <= 26'($signed({1'b0, q22_s7})) * 26'($signed(c_piece[b]));
    end
    h1_s8 <= h1_s7;
    h2_s8 <= h2_s7;
    d_s8  <= d_s7;
  end

  // ==========================================================================
  // Stage 9: quadratic form, scaled and clamped
  // ==========================================================================

  logic signed [37:0] form;
  logic signed [27:0] form_scaled;
  logic [CHI2_W-1:0]  chi2;

  always_comb begin
    form = '0;
    for (int b = 0; b < PIECES; b++) begin
      form = form + ((38'($signed(a_part_s8[b])) + 38'($signed(b_part_s8[b]))
                    + 38'($signed(c_part_s8[b]))) <<< (4 * b));
    end
  end

  assign form_scaled = 28'(form >>> 10);

  always_comb begin
    if (form_scaled[27]) begin
      chi2 = '0;
    end else if (|form_scaled[26:12]) begin
      chi2 = '1;
    end else begin
      chi2 = form_scaled[11:0];
    end
  end

  logic [CHI2_W-1:0]  chi2_s9;
  logic [RANK_W-1:0]  h1_s9;
  logic [RANK_W-1:0]  h2_s9;
  logic signed [16:0] d_s9;

  always_ff @(posedge stage_clk[9]) begin
    chi2_s9 <= chi2;
    h1_s9   <= h1_s8;
    h2_s9   <= h2_s8;
    d_s9    <= d_s8;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign out_active = active[STAGES-1];
  assign out_valid  = valid[STAGES-1];
  assign out_side   = side[STAGES-1];
  assign out_chi2   = chi2_s9;
  assign out_k      = k_pipe[STAGES-1];
  assign out_ranks  = {j_pipe[STAGES-1], h2_s9, h1_s9, i_pipe[STAGES-1]};
  assign out_d      = d_s9;

endmodule
