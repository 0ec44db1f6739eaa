// ============================================================================
// tm_reset_sync.sv - reset synchronizer, asynchronous assert
// ============================================================================

module tm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan must own every flop, so test mode holds the reset inactive
  assign sync_rst_n = held | test_mode;

endmodule
