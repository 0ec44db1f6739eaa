// ============================================================================
// proof_top.sv - old and new tm_merge side by side
// ============================================================================
//
// Both versions take the same inputs after a reset. The tile ready flags and
// the result valid must agree in every cycle, and bit BIT of the result data
// wherever it is valid. The data path is bit-sliced (no data bit reaches
// the control), so a run per bit covers the whole width; run.sh starts one
// for each of the 64 bits.

module proof_top
  import tm_pkg::*;
#(parameter int BIT = 0)
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           port_rst_n,
  input  logic [TILES-1:0]               tile_valid,
  input  logic [TILES-1:0][RESULT_W-1:0] tile_data,
  input  logic                           result_ready
);

  logic [TILES-1:0]    old_tile_ready, new_tile_ready;
  logic                old_valid, new_valid;
  logic [RESULT_W-1:0] old_data, new_data;

  tm_merge_old u_old (
    .clk (clk), .rst_n (rst_n), .port_rst_n (port_rst_n), .scan_en (1'b0),
    .tile_valid (tile_valid), .tile_ready (old_tile_ready), .tile_data (tile_data),
    .result_valid (old_valid), .result_ready (result_ready), .result_data (old_data)
  );

  tm_merge u_new (
    .clk (clk), .rst_n (rst_n), .port_rst_n (port_rst_n), .scan_en (1'b0),
    .tile_valid (tile_valid), .tile_ready (new_tile_ready), .tile_data (tile_data),
    .result_valid (new_valid), .result_ready (result_ready), .result_data (new_data)
  );

  // Reset first, then any inputs. Data counts only while offered.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (old_tile_ready == new_tile_ready);
      assert (old_valid == new_valid);
      assert (!old_valid || old_data[BIT] == new_data[BIT]);
    end
  end

endmodule
