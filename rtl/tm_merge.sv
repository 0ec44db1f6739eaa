// ============================================================================
// tm_merge.sv - round-robin merge of the tile results
// ============================================================================

module tm_merge
  import tm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_rst_n,
  input  logic                              scan_en,

  // tile result ports
  input  logic [TILES-1:0]                  tile_valid,
  output logic [TILES-1:0]                  tile_ready,
  input  logic [TILES-1:0][RESULT_W-1:0]    tile_data,

  // result port
  output logic                              result_valid,
  input  logic                              result_ready,
  output logic [RESULT_W-1:0]               result_data
);

  localparam int OUT_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Input buffers in the spine, two entries a tile
  // --------------------------------------------------------------------------

  // Two entries let the ready toward the tile come from a register at full
  // rate across the long wire.
  logic [RESULT_W-1:0]   slot0_q [TILES];
  logic [TILES-1:0][1:0] count_q;
  logic [TILES-1:0]      accept;
  logic [TILES-1:0]      take;
  logic [TILES-1:0][1:0] count_next;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      accept[t]     = tile_valid[t] & tile_ready[t];
      count_next[t] = count_q[t] + 2'(accept[t]) - 2'(take[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q    <= '0;
      tile_ready <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        count_q[t]    <= count_next[t];
        tile_ready[t] <= count_next[t] != 2'd2;
      end
    end
  end

  // Slot 0 is the older entry
  for (genvar t = 0; t < TILES; t++) begin : g_slot
    logic                slot0_clk;
    logic                slot1_clk;
    logic [RESULT_W-1:0] head_q;
    logic [RESULT_W-1:0] behind_q;

    tm_clock_gate u_slot0_gate (
      .clk         (clk),
      .enable      ((take[t] & (count_q[t] == 2'd2)) | (accept[t] & (count_q[t] == 2'd0 | take[t]))),
      .test_enable (scan_en),
      .gated_clk   (slot0_clk)
    );

    tm_clock_gate u_slot1_gate (
      .clk         (clk),
      .enable      (accept[t]),
      .test_enable (scan_en),
      .gated_clk   (slot1_clk)
    );

    always_ff @(posedge slot0_clk) begin
      head_q <= (count_q[t] == 2'd2) ? behind_q : tile_data[t];
    end

    always_ff @(posedge slot1_clk) begin
      behind_q <= tile_data[t];
    end

    assign slot0_q[t] = head_q;
  end

  // --------------------------------------------------------------------------
  // Round-robin choice
  // --------------------------------------------------------------------------

  logic [TILES-1:0]    waiting;
  logic [TILES-1:0]    mask_q;
  logic [TILES-1:0]    masked;
  logic [TILES-1:0]    grant;
  logic                room;
  logic                pick_valid_q;
  logic [RESULT_W-1:0] pick_data_q;
  logic [RESULT_W-1:0] pick_data;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      waiting[t] = count_q[t] != 2'd0;
    end
    masked = waiting & mask_q;
    if (masked != '0) begin
      grant = masked & (~masked + TILES'(1));
    end else begin
      grant = waiting & (~waiting + TILES'(1));
    end
    if (!room) begin
      grant = '0;
    end
    take = grant;

    pick_data = '0;
    for (int t = 0; t < TILES; t++) begin
      pick_data = pick_data | ({RESULT_W{grant[t]}} & slot0_q[t]);
    end
  end

  // Tiles above the last grant come first next time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q       <= '1;
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= grant != '0;
      if (grant != '0) begin
        mask_q <= ~((grant << 1) - TILES'(1));
      end
    end
  end

  logic pick_clk;

  tm_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (grant != '0),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_data_q <= pick_data;
  end

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------

  logic [RESULT_W-1:0] fifo [OUT_DEPTH];
  logic [1:0]          write_ptr_q;
  logic [1:0]          read_ptr_q;
  logic [2:0]          fifo_count_q;
  logic                fifo_valid;
  logic                fifo_push;
  logic                fifo_pop;

  assign fifo_valid = fifo_count_q != 3'd0;
  assign fifo_push  = pick_valid_q;

  // The pick register may hold one result and the FIFO must take it
  assign room = (fifo_count_q + 3'(pick_valid_q)) < 3'(OUT_DEPTH);

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_fifo
    logic                fifo_clk;
    logic [RESULT_W-1:0] entry_q;

    tm_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push & (write_ptr_q == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      entry_q <= pick_data_q;
    end

    assign fifo[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      fifo_count_q <= '0;
    end else begin
      write_ptr_q  <= write_ptr_q + 2'(fifo_push);
      read_ptr_q   <= read_ptr_q + 2'(fifo_pop);
      fifo_count_q <= fifo_count_q + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Port register with a skid entry
  // --------------------------------------------------------------------------

  // result_data and result_valid come straight from registers beside the
  // port, and result_ready reaches only these registers. The FIFO is read on
  // a registered ready (the skid entry is free), so no port path crosses the
  // FIFO's read mux, and one result a cycle still leaves. The port registers
  // run on the free clock: a gated clock would arrive later and shorten the
  // output budget.
  logic                port_valid_q;
  logic [RESULT_W-1:0] port_data_q;
  logic                skid_valid_q;
  logic [RESULT_W-1:0] skid_data_q;
  logic [RESULT_W-1:0] fifo_head;
  logic                port_take;

  assign fifo_head = fifo[read_ptr_q];
  assign fifo_pop  = fifo_valid & ~skid_valid_q;
  assign port_take = port_valid_q & result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (skid_valid_q) begin
      if (port_take) begin
        skid_valid_q <= 1'b0;
      end
    end else if (fifo_pop) begin
      if (port_valid_q & ~port_take) begin
        skid_valid_q <= 1'b1;
      end else begin
        port_valid_q <= 1'b1;
      end
    end else if (port_take) begin
      port_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid_q) begin
      if (port_take) begin
        port_data_q <= skid_data_q;
      end
    end else if (fifo_pop & (~port_valid_q | port_take)) begin
      port_data_q <= fifo_head;
    end
  end

  logic skid_clk;

  tm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (fifo_pop & port_valid_q),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= fifo_head;
  end

  assign result_data = port_data_q;

  // port_rst_n is asserted asynchronously, so no result is offered while the
  // core is in reset, even before the next clock edge
  assign result_valid = port_valid_q & port_rst_n;

endmodule
