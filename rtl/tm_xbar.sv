// ============================================================================
// tm_xbar.sv - rotating bank-to-tile select and spine register
// ============================================================================

module tm_xbar
  import tm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [2:0]                      req_rot,

  input  logic [BANKS-1:0]                rd_valid,
  input  logic [BANKS-1:0]                rd_keep,
  input  logic [BANKS-1:0]                rd_last,
  input  logic [BANKS-1:0][WORD_W-1:0]    rd_data,

  output logic [TILES-1:0]                word_valid,
  output logic [TILES-1:0]                word_keep,
  output logic [TILES-1:0]                word_last,
  output logic [TILES-1:0][1:0]           word_layer,
  output logic [TILES-1:0][WORD_W-1:0]    word_data
);

  // --------------------------------------------------------------------------
  // Rotation delayed to the bank read register
  // --------------------------------------------------------------------------

  logic [2:0] rot_pin;
  logic [2:0] rot_mem;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot_pin <= '0;
      rot_mem <= '0;
    end else begin
      rot_pin <= req_rot;
      rot_mem <= rot_pin;
    end
  end

  // The last delay stage is kept one-hot and per tile, so every tile's select
  // starts at its own register beside the tile instead of one shared decoder.
  logic [TILES-1:0][BANKS-1:0] select;
  logic [TILES-1:0][1:0]       select_layer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select       <= '0;
      select_layer <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        select[t]       <= BANKS'(1) << 3'(3'(t) - rot_mem);
        select_layer[t] <= 2'(3'(t) - rot_mem);
      end
    end
  end

  // --------------------------------------------------------------------------
  // 8:1 select per tile and spine register
  // --------------------------------------------------------------------------

  logic [TILES-1:0]             pick_valid;
  logic [TILES-1:0]             pick_keep;
  logic [TILES-1:0]             pick_last;
  logic [TILES-1:0][WORD_W-1:0] pick_data;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      pick_valid[t] = |(select[t] & rd_valid);
      pick_keep[t]  = |(select[t] & rd_keep);
      pick_last[t]  = |(select[t] & rd_last);
      pick_data[t]  = '0;
      for (int b = 0; b < BANKS; b++) begin
        pick_data[t] = pick_data[t] | (rd_data[b] & {WORD_W{select[t][b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
      word_keep  <= '0;
      word_last  <= '0;
      word_layer <= '0;
    end else begin
      word_valid <= pick_valid;
      word_keep  <= pick_keep & pick_valid;
      word_last  <= pick_last & pick_valid;
      word_layer <= select_layer;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (pick_valid[t] & pick_keep[t]) begin
        word_data[t] <= pick_data[t];
      end
    end
  end

endmodule
