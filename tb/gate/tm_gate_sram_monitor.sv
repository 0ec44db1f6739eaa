// ============================================================================
// tm_gate_sram_monitor.sv - March C- operations at one SRAM's pins
// ============================================================================

module tm_gate_sram_monitor
  import tm_tb_pkg::*;
  import tm_gate_pkg::*;
(
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [127:0] wd_in
);

  timeunit 1ns;
  timeprecision 1ps;

  int index = -1;

  // SRAM number from the model's path: u_bank_B.g_sram[K] is SRAM 8K + B
  initial begin
    string path;
    int    bank;
    int    copy;
    path = $sformatf("%m");
    bank = text_find(path, "u_bank_");
    copy = text_find(path, "g_sram[");
    if (bank >= 0 && copy >= 0) begin
      index = 8 * (path.getc(copy + 7) - "0") + (path.getc(bank + 7) - "0");
      monitors_placed++;
    end else begin
      $display("GATESIM FAIL SRAM model %s has no bank and copy in its path", path);
    end
  end

  // The SRAM clock is gated by ce, so every rising edge is an access
  always @(posedge clk) begin
    bit         write;
    logic [7:0] address;
    bit         value;
    int         k;
    if (monitors_armed && index >= 0) begin
      k = sram_accesses[index] % OPERATIONS;
      march_operation(k, write, address, value);
      if (k == 0) begin
        sram_first_ns[index] = $realtime;
      end
      sram_last_ns[index] = $realtime;
      if (ce_in !== 1'b1 || we_in !== write || addr_in !== address || (write && wd_in !== {128{value}})) begin
        if (sram_errors[index] < 4) begin
          $display("GATESIM FAIL %0.3f ns SRAM %0d operation %0d: ce %b we %b address %0d, expected %s at %0d",
                   $realtime, index, k, ce_in, we_in, addr_in, write ? $sformatf("write of %0d", value) : "read",
                   address);
        end
        sram_errors[index]++;
      end
      sram_accesses[index]++;
    end
  end

endmodule
