// ============================================================================
// tm_sram.sv - 256x128 single-port SRAM wrapper with a clock gate
// ============================================================================

// The SRAM's clock pin draws the same energy at every edge whether it is
// enabled or not, so its clock is gated by the chip enable. The gate's latch
// takes ce in the low phase before the edge at which the SRAM samples it.

module tm_sram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ram_clk;

  tm_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
