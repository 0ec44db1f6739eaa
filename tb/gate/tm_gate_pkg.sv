// ============================================================================
// tm_gate_pkg.sv - March C- order and SRAM pin records
// ============================================================================

package tm_gate_pkg;

  // ---------------------------------------------------------------- March C-
  localparam int SRAMS      = 16;
  localparam int WORDS      = 256;
  localparam int OPERATIONS = 10 * WORDS;

  // Operation k of one run at the SRAM pins: up(w0); up(r0,w1); up(r1,w0);
  // down(r0,w1); down(r1,w0); up(r0). value is the word written.
  function automatic void march_operation(input int k, output bit write, output logic [7:0] address,
                                          output bit value);
    int element;
    int position;
    value = 1'b0;
    if (k < WORDS) begin
      write   = 1'b1;
      address = 8'(k);
    end else if (k >= OPERATIONS - WORDS) begin
      write   = 1'b0;
      address = 8'(k - (OPERATIONS - WORDS));
    end else begin
      element  = 1 + (k - WORDS) / (2 * WORDS);
      position = ((k - WORDS) % (2 * WORDS)) / 2;
      write    = ((k - WORDS) % 2) == 1;
      address  = (element >= 3) ? 8'(WORDS - 1 - position) : 8'(position);
      value    = (element % 2) == 1;
    end
  endfunction

  // ---------------------------------------------------------------- SRAM pin records
  // Indexed by SRAM number {buffer, copy, layer}, filled by tm_gate_sram_monitor
  bit  monitors_armed = 1'b0;
  int  monitors_placed = 0;
  int  sram_accesses [SRAMS];
  int  sram_errors   [SRAMS];
  real sram_first_ns [SRAMS];
  real sram_last_ns  [SRAMS];

endpackage
