// ============================================================================
// tm_pair_enum.sv - outer-layer pair enumerator
// ============================================================================

module tm_pair_enum
  import tm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Loaded track offered by the candidate buffers
  input  logic                          track_valid,
  input  logic [3:0]                    track_m,
  input  logic [3:0]                    track_n,
  input  logic [1:0]                    track_slot,
  output logic                          track_take,

  // One enumeration cycle, LANES pairs
  output logic                          cycle_active,
  output logic                          cycle_first,
  output logic                          cycle_last,
  output logic [1:0]                    cycle_slot,
  output logic [LANES-1:0]              pair_valid,
  output logic [LANES-1:0][5:0]         pair_k,
  output logic [LANES-1:0][RANK_W-1:0]  pair_i,
  output logic [LANES-1:0][RANK_W-1:0]  pair_j
);

  // Whole rows and leftover columns of a fixed step l for a row length n,
  // one small table per lane
  function automatic logic [6:0] split(input int l, input logic [3:0] n);
    logic [6:0] result;
    result = '0;
    for (int length = 1; length <= CAND_DEPTH; length++) begin
      if (n == 4'(length)) begin
        result = {4'(l / length), 3'(l % length)};
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Track state
  // ==========================================================================

  logic [3:0]             n;
  logic [6:0]             pairs;
  logic [6:0]             base_k;
  logic [3:0]             base_i;
  logic [2:0]             base_j;
  logic [LANES:0][3:0]    step_rows;
  logic [LANES:0][2:0]    step_columns;

  logic                   more;
  logic                   start;
  logic [LANES:0][3:0]    start_rows;
  logic [LANES:0][2:0]    start_columns;

  assign more       = cycle_active & ~cycle_last;
  assign track_take = track_valid & ~more;
  assign start      = track_take;

  for (genvar l = 0; l <= LANES; l++) begin : g_step
    assign {start_rows[l], start_columns[l]} = split(l, track_n);
  end

  // ==========================================================================
  // Pairs of the next cycle
  // ==========================================================================

  // Lane l of a later cycle sits l pairs after the cycle's base: add the
  // step's rows and columns, then wrap a column that runs past the row
  logic [LANES:0]          lane_valid;
  logic [LANES:0][6:0]     lane_k;
  logic [LANES:0][3:0]     lane_i;
  logic [LANES:0][2:0]     lane_j;
  logic [6:0]              start_pairs;

  assign start_pairs = 7'(track_m * track_n);

  always_comb begin
    for (int l = 0; l <= LANES; l++) begin
      logic [3:0] column;
      logic       wrap;
      column = {1'b0, base_j} + {1'b0, step_columns[l]};
      wrap   = column >= n;
      if (start) begin
        lane_k[l]     = 7'(l);
        lane_i[l]     = start_rows[l];
        lane_j[l]     = start_columns[l];
        lane_valid[l] = 7'(l) < start_pairs;
      end else begin
        lane_k[l]     = base_k + 7'(l);
        lane_i[l]     = base_i + step_rows[l] + 4'(wrap);
        lane_j[l]     = 3'(wrap ? column - n : column);
        lane_valid[l] = lane_k[l] < pairs;
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_active <= 1'b0;
      cycle_first  <= 1'b0;
      cycle_last   <= 1'b0;
      cycle_slot   <= '0;
      pair_valid   <= '0;
      n            <= '0;
      pairs        <= '0;
      base_k       <= '0;
      base_i       <= '0;
      base_j       <= '0;
      step_rows    <= '0;
      step_columns <= '0;
    end else begin
      cycle_active <= start | more;
      cycle_first  <= start;
      cycle_last   <= ~lane_valid[LANES];
      pair_valid   <= (start | more) ? lane_valid[LANES-1:0] : '0;
      if (start) begin
        cycle_slot   <= track_slot;
        n            <= track_n;
        pairs        <= start_pairs;
        step_rows    <= start_rows;
        step_columns <= start_columns;
      end
      if (start | more) begin
        base_k <= lane_k[LANES];
        base_i <= lane_i[LANES];
        base_j <= lane_j[LANES];
      end
    end
  end

  // Pair numbers load only in enumeration cycles
  logic pair_clk;

  tm_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (start | more),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int l = 0; l < LANES; l++) begin
      pair_k[l] <= lane_k[l][5:0];
      pair_i[l] <= lane_i[l][2:0];
      pair_j[l] <= lane_j[l];
    end
  end

endmodule
