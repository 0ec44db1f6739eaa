// ============================================================================
// tm_extrap.sv - seed extrapolation and search window per layer
// ============================================================================

module tm_extrap
  import tm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Every stage moves only while enable is high
  input  logic                          enable,

  // seed in
  input  logic                          in_valid,
  input  logic [SEED_W-1:0]             in_seed,
  input  logic [EVENT_W-1:0]            in_event,
  input  logic                          in_last,
  input  logic                          in_empty,

  // active configuration
  input  logic [LAYERS-1:0][15:0][11:0] win,
  input  logic [LAYERS-1:0][15:0]       zl,
  input  logic [LAYERS-1:0][15:0]       tanl,

  // window out
  output logic                          out_valid,
  output logic [15:0]                   out_tag,
  output logic [15:0]                   out_tx,
  output logic [EVENT_W-1:0]            out_event,
  output logic                          out_last,
  output logic                          out_empty,
  output logic [LAYERS-1:0][15:0]       out_lo,
  output logic [LAYERS-1:0][15:0]       out_hi,
  output logic [LAYERS-1:0][15:0]       out_off,
  output logic                          busy
);

  localparam int STAGES = 9;

  typedef struct packed {
    logic [15:0]        tag;
    logic [15:0]        tx;
    logic [EVENT_W-1:0] event_num;
    logic               last;
    logic               empty;
  } side_t;

  // --------------------------------------------------------------------------
  // Valid shift register
  // --------------------------------------------------------------------------

  logic [STAGES:1] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (enable) begin
      valid_q <= {valid_q[STAGES-1:1], in_valid};
    end
  end

  assign busy = |valid_q;

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------

  // A stage register loads only when the pipeline moves and a seed enters it
  logic [STAGES:1] stage_load;
  logic [STAGES:1] stage_clk;

  assign stage_load = {valid_q[STAGES-1:1], in_valid} & {STAGES{enable}};

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage_gate
    tm_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end


  // --------------------------------------------------------------------------
  // Stage 1: seed register
  // --------------------------------------------------------------------------

  logic signed [15:0] x1;
  logic signed [15:0] y1;
  logic signed [15:0] ty1;
  logic signed [15:0] z1;

  side_t side1;

  always_ff @(posedge stage_clk[1]) begin
    side1.tag       <= in_seed[SEED_TAG_LSB +: 16];
    side1.tx        <= in_seed[SEED_TX_LSB +: 16];
    side1.event_num <= in_event;
    side1.last      <= in_last;
    side1.empty     <= in_empty;
    x1              <= in_seed[SEED_X_LSB +: 16];
    y1              <= in_seed[SEED_Y_LSB +: 16];
    ty1             <= in_seed[SEED_TY_LSB +: 16];
    z1              <= in_seed[SEED_Z_LSB +: 16];
  end

  // --------------------------------------------------------------------------
  // Stage 2: distance to each layer, window index
  // --------------------------------------------------------------------------

  logic signed [17:0] dz_d [LAYERS];
  logic [16:0]        ty_abs;
  logic [5:0]         ty_range;
  logic [3:0]         index_d;

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      dz_d[l] = $signed({2'b00, zl[l]}) - 18'(z1);
    end
    ty_abs  = ty1[15] ? 17'(-17'(ty1)) : 17'(ty1);
    ty_range = 6'(ty_abs >> 11);
    index_d  = (ty_range > 6'd15) ? 4'd15 : ty_range[3:0];
  end

  // Each layer gets its own copy of the slopes, so that no slope bit drives
  // the multipliers of all four layers
  logic signed [17:0] dz2 [LAYERS];
  logic signed [15:0] tx2 [LAYERS];
  logic signed [15:0] ty2 [LAYERS];
  logic signed [15:0] x2;
  logic signed [15:0] y2;
  logic [3:0]         index2;
  side_t              side2;

  always_ff @(posedge stage_clk[2]) begin
    side2  <= side1;
    dz2    <= dz_d;
    x2     <= x1;
    y2     <= y1;
    index2 <= index_d;
    for (int l = 0; l < LAYERS; l++) begin
      tx2[l] <= side1.tx;
      ty2[l] <= ty1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: slope times distance, as three partial products each
  // --------------------------------------------------------------------------

  // The 16x18 product is cut into 4-bit slices of the distance so that each
  // slice fits a stage with the scan flops' setup; stage 4 adds the slices.
  logic signed [21:0] px_d [LAYERS][5];
  logic signed [21:0] py_d [LAYERS][5];

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      for (int k = 0; k < 4; k++) begin
        px_d[l][k] = 22'(tx2[l] * $signed({1'b0, dz2[l][4*k +: 4]}));
        py_d[l][k] = 22'(ty2[l] * $signed({1'b0, dz2[l][4*k +: 4]}));
      end
      px_d[l][4] = 22'(tx2[l] * $signed(dz2[l][17:16]));
      py_d[l][4] = 22'(ty2[l] * $signed(dz2[l][17:16]));
    end
  end

  logic signed [21:0] px3 [LAYERS][5];
  logic signed [21:0] py3 [LAYERS][5];
  logic signed [15:0] x3;
  logic signed [15:0] y3;
  logic [3:0]         index3;
  side_t              side3;

  always_ff @(posedge stage_clk[3]) begin
    side3  <= side2;
    px3    <= px_d;
    py3    <= py_d;
    x3     <= x2;
    y3     <= y2;
    index3 <= index2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: slices added in pairs
  // --------------------------------------------------------------------------

  // x + (p >>> 12) equals (x * 4096 + p) >>> 12, so the position joins the
  // highest slice. Each pair sum is exact in 27 bits: slices 0 and 1 at
  // weight 1, slices 2 and 3 at weight 2^8, slice 4 and the position at
  // weight 2^12. Stage 5 adds the three.
  logic signed [26:0] pxs_d [LAYERS][3];
  logic signed [26:0] pys_d [LAYERS][3];

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      pxs_d[l][0] = 27'(px3[l][0]) + (27'(px3[l][1]) <<< 4);
      pys_d[l][0] = 27'(py3[l][0]) + (27'(py3[l][1]) <<< 4);
      pxs_d[l][1] = 27'(px3[l][2]) + (27'(px3[l][3]) <<< 4);
      pys_d[l][1] = 27'(py3[l][2]) + (27'(py3[l][3]) <<< 4);
      pxs_d[l][2] = (27'(px3[l][4]) <<< 4) + 27'(x3);
      pys_d[l][2] = (27'(py3[l][4]) <<< 4) + 27'(y3);
    end
  end

  logic signed [26:0] pxs4 [LAYERS][3];
  logic signed [26:0] pys4 [LAYERS][3];
  logic [3:0]         index4;
  side_t              side4;

  always_ff @(posedge stage_clk[4]) begin
    side4  <= side3;
    pxs4   <= pxs_d;
    pys4   <= pys_d;
    index4 <= index3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: position at each layer
  // --------------------------------------------------------------------------

  function automatic logic [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'h7FFF;
    end else if (value < -36'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // The three pair sums come in at their weights of 1, 2^8 and 2^12. The sum
  // is taken in 36 bits, as the five slices and the position were before.
  logic signed [35:0]      xl_sum [LAYERS];
  logic signed [35:0]      yl_sum [LAYERS];
  logic [LAYERS-1:0][15:0] xl_d;
  logic [LAYERS-1:0][15:0] yl_d;

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      xl_sum[l] = 36'(pxs4[l][0]) + (36'(pxs4[l][1]) <<< 8) + (36'(pxs4[l][2]) <<< 12);
      yl_sum[l] = 36'(pys4[l][0]) + (36'(pys4[l][1]) <<< 8) + (36'(pys4[l][2]) <<< 12);
      xl_d[l]   = sat16(xl_sum[l] >>> 12);
      yl_d[l]   = sat16(yl_sum[l] >>> 12);
    end
  end

  logic [LAYERS-1:0][15:0] xl5;
  logic [LAYERS-1:0][15:0] yl5;
  logic [3:0]              index5;
  side_t                   side5;

  always_ff @(posedge stage_clk[5]) begin
    side5  <= side4;
    xl5    <= xl_d;
    yl5    <= yl_d;
    index5 <= index4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: stereo offset, partial products
  // --------------------------------------------------------------------------

  // The active tangents come from the ring node in the east column. A copy
  // here takes that wire out of the multiplier's stage. The copy is one
  // cycle behind a commit, and a seed reaches this stage four cycles after
  // it enters, so it always multiplies by the committed value.
  logic [LAYERS-1:0][15:0] tanl_q;

  always_ff @(posedge clk) begin
    tanl_q <= tanl;
  end

  logic signed [20:0] po_d [LAYERS][4];

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      for (int k = 0; k < 3; k++) begin
        po_d[l][k] = 21'($signed(yl5[l]) * $signed({1'b0, tanl_q[l][4*k +: 4]}));
      end
      po_d[l][3] = 21'($signed(yl5[l]) * $signed(tanl_q[l][15:12]));
    end
  end

  logic signed [20:0]      po6 [LAYERS][4];
  logic [LAYERS-1:0][15:0] xl6;
  logic [3:0]              index6;
  side_t                   side6;

  always_ff @(posedge stage_clk[6]) begin
    side6  <= side5;
    po6    <= po_d;
    xl6    <= xl5;
    index6 <= index5;
  end

  // --------------------------------------------------------------------------
  // Stage 7: stereo offset
  // --------------------------------------------------------------------------

  logic signed [35:0]      off_sum [LAYERS];
  logic [LAYERS-1:0][15:0] off_d;

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      off_sum[l] = '0;
      for (int k = 0; k < 4; k++) begin
        off_sum[l] = off_sum[l] + (36'(po6[l][k]) <<< (4 * k));
      end
      off_d[l]   = sat16(off_sum[l] >>> 15);
    end
  end

  logic [LAYERS-1:0][15:0] off7;
  logic [LAYERS-1:0][15:0] xl7;
  logic [3:0]              index7;
  side_t                   side7;

  always_ff @(posedge stage_clk[7]) begin
    side7  <= side6;
    off7   <= off_d;
    xl7    <= xl6;
    index7 <= index6;
  end

  // --------------------------------------------------------------------------
  // Stage 8: window centre and half-width
  // --------------------------------------------------------------------------

  logic [LAYERS-1:0][15:0] centre_d;
  logic [LAYERS-1:0][11:0] width_d;

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      centre_d[l] = sat16(36'($signed(xl7[l])) + 36'($signed(off7[l])));
      width_d[l]  = win[l][index7];
    end
  end

  logic [LAYERS-1:0][15:0] centre8;
  logic [LAYERS-1:0][11:0] width8;
  logic [LAYERS-1:0][15:0] off8;

  side_t side8;

  always_ff @(posedge stage_clk[8]) begin
    side8   <= side7;
    centre8 <= centre_d;
    width8  <= width_d;
    off8    <= off7;
  end

  // --------------------------------------------------------------------------
  // Stage 9: window edges
  // --------------------------------------------------------------------------

  logic [LAYERS-1:0][15:0] lo_d;
  logic [LAYERS-1:0][15:0] hi_d;

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      lo_d[l] = sat16(36'($signed(centre8[l])) - 36'($signed({1'b0, width8[l]})));
      hi_d[l] = sat16(36'($signed(centre8[l])) + 36'($signed({1'b0, width8[l]})));
    end
  end

  side_t side9;

  always_ff @(posedge stage_clk[9]) begin
    side9   <= side8;
    out_lo  <= lo_d;
    out_hi  <= hi_d;
    out_off <= off8;
  end

  assign out_valid = valid_q[STAGES];
  assign out_tag   = side9.tag;
  assign out_tx    = side9.tx;
  assign out_event = side9.event_num;
  assign out_last  = side9.last;
  assign out_empty = side9.empty;

endmodule
