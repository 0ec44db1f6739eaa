// ============================================================================
// tm_bank.sv - one hit bank: ping-pong SRAM pair with BIST compare
// ============================================================================

module tm_bank
  import tm_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              req_valid,
  input  logic              req_buf,
  input  logic [7:0]        req_addr,
  input  logic              req_keep,
  input  logic              req_last,

  input  logic              wr_valid,
  input  logic [1:0]        wr_layer,
  input  logic              wr_buf,
  input  logic [7:0]        wr_addr,
  input  logic [WORD_W-1:0] wr_data,

  input  logic              bist_en,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  input  logic              bist_cmp,
  input  logic              bist_exp,
  output logic [1:0]        bist_fail,

  output logic              rd_valid,
  output logic              rd_keep,
  output logic              rd_last,
  output logic [WORD_W-1:0] rd_data
);

  localparam logic [1:0] LAYER = 2'(BANK % LAYERS);

  // --------------------------------------------------------------------------
  // BIST input register
  // --------------------------------------------------------------------------

  logic       bist_en_q;
  logic       bist_ce_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_cmp_q;
  logic       bist_exp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_q  <= 1'b0;
      bist_ce_q  <= 1'b0;
      bist_we_q  <= 1'b0;
      bist_cmp_q <= 1'b0;
    end else begin
      bist_en_q  <= bist_en;
      bist_ce_q  <= bist_ce & bist_en;
      bist_we_q  <= bist_we & bist_en;
      bist_cmp_q <= bist_cmp & bist_en;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_exp_q  <= bist_exp;
  end

  // --------------------------------------------------------------------------
  // Requests per SRAM (index = event buffer)
  // --------------------------------------------------------------------------

  logic [1:0] rd_hit;
  logic [1:0] wr_hit;
  logic [1:0] ce_d;
  logic [1:0] we_d;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      rd_hit[k] = req_valid & req_keep & (req_buf == 1'(k)) & ~bist_en_q;
      wr_hit[k] = wr_valid & (wr_layer == LAYER) & (wr_buf == 1'(k)) & ~bist_en_q;
      ce_d[k]   = bist_en_q ? bist_ce_q : (rd_hit[k] | wr_hit[k]);
      we_d[k]   = bist_en_q ? bist_we_q : wr_hit[k];
    end
  end

  // --------------------------------------------------------------------------
  // SRAM pin registers
  // --------------------------------------------------------------------------

  logic [1:0]        ce_q;
  logic [1:0]        we_q;
  logic [7:0]        addr_q [2];
  logic [WORD_W-1:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      ce_q <= ce_d;
      we_q <= we_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (bist_en_q) begin
        addr_q[k] <= bist_addr_q;
      end else if (wr_hit[k]) begin
        addr_q[k] <= wr_addr;
      end else if (rd_hit[k]) begin
        addr_q[k] <= req_addr;
      end
    end
  end

  // Both SRAMs share one write data register: the loader writes one buffer at a time
  always_ff @(posedge clk) begin
    if (bist_en_q) begin
      wdata_q <= {WORD_W{bist_data_q}};
    end else if (|wr_hit) begin
      wdata_q <= wr_data;
    end
  end

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  logic [WORD_W-1:0] sram_rdata [2];

  for (genvar k = 0; k < 2; k++) begin : g_sram
    tm_sram u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (ce_q[k]),
      .we          (we_q[k]),
      .addr        (addr_q[k]),
      .wdata       (wdata_q),
      .rdata       (sram_rdata[k])
    );
  end

  // --------------------------------------------------------------------------
  // Read metadata pipeline
  // --------------------------------------------------------------------------

  logic pin_valid;
  logic pin_keep;
  logic pin_last;
  logic pin_buf;
  logic mem_valid;
  logic mem_keep;
  logic mem_last;
  logic mem_buf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      mem_valid <= 1'b0;
      rd_valid  <= 1'b0;
    end else begin
      pin_valid <= req_valid & ~bist_en_q;
      mem_valid <= pin_valid;
      rd_valid  <= mem_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_keep <= req_keep;
    pin_last <= req_last;
    pin_buf  <= req_buf;
    mem_keep <= pin_keep;
    mem_last <= pin_last;
    mem_buf  <= pin_buf;
    rd_keep  <= mem_keep;
    rd_last  <= mem_last;
  end

  // --------------------------------------------------------------------------
  // Ping-pong read mux and bank read register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (mem_valid & mem_keep) begin
      rd_data <= mem_buf ? sram_rdata[1] : sram_rdata[0];
    end
  end

  // --------------------------------------------------------------------------
  // BIST compare at each SRAM's read data
  // --------------------------------------------------------------------------

  logic pin_cmp;
  logic mem_cmp;
  logic pin_exp;
  logic mem_exp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_cmp <= 1'b0;
      mem_cmp <= 1'b0;
    end else begin
      pin_cmp <= bist_cmp_q;
      mem_cmp <= pin_cmp;
    end
  end

  always_ff @(posedge clk) begin
    pin_exp <= bist_exp_q;
    mem_exp <= pin_exp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        bist_fail[k] <= mem_cmp & (|(sram_rdata[k] ^ {WORD_W{mem_exp}}));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // From a random start the registers that feed the check hold any value
  // until a reset has acted on them, so it is judged from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A read of the buffer being loaded would leave one of the two accesses undone
  for (genvar k = 0; k < 2; k++) begin : g_check
    a_read_write_apart : assert property (
      @(posedge clk) disable iff (!rst_n || !reset_seen)
      !(req_valid && req_buf == 1'(k) && wr_valid && wr_layer == LAYER && wr_buf == 1'(k))
    );
  end

endmodule
