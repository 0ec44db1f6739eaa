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
  // Link registers and input buffers in the spine, three entries a tile
  // --------------------------------------------------------------------------

  // Each tile's result crosses the die into a link register that takes the
  // port's wires and no logic: the far tiles lie some 650 um from the merge
  // (run 11: tile 0's result_valid into the slot logic missed setup by
  // 21 ps at the slow corner). The ready toward the tile comes from a
  // register and counts a beat in the link whenever ready was high, so three
  // entries keep one result a cycle from each tile.
  logic [RESULT_W-1:0]          slot0_q [TILES];
  logic [TILES-1:0]             link_valid_q;
  logic [TILES-1:0][RESULT_W-1:0] link_data_q;
  logic [TILES-1:0][1:0]        count_q;
  logic [TILES-1:0]             accept;
  logic [TILES-1:0]             take;
  logic [TILES-1:0][1:0]        count_next;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      accept[t]     = link_valid_q[t];
      count_next[t] = count_q[t] + 2'(accept[t]) - 2'(take[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid_q <= '0;
      count_q      <= '0;
      tile_ready   <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        link_valid_q[t] <= tile_valid[t] & tile_ready[t];
        count_q[t]      <= count_next[t];
        tile_ready[t]   <= (3'(count_next[t]) + 3'(tile_ready[t])) <= 3'd2;
      end
    end
  end

  // The link register runs on the free clock, since an enable from the far
  // tile would have the same wire to cross; a tile holds its data while it
  // waits, so the register toggles only when a result moves.
  always_ff @(posedge clk) begin
    link_data_q <= tile_data;
  end

  // Entry 0 is the oldest, and the entries shift toward it on a take
  for (genvar t = 0; t < TILES; t++) begin : g_slot
    logic                entry0_clk;
    logic                entry1_clk;
    logic                entry2_clk;
    logic [RESULT_W-1:0] entry0_q;
    logic [RESULT_W-1:0] entry1_q;
    logic [RESULT_W-1:0] entry2_q;
    logic                load0;
    logic                load1;
    logic                load2;
    logic [1:0]          fill;

    // The count after a take, which is where an accepted result goes
    assign fill  = count_q[t] - 2'(take[t]);
    assign load0 = (take[t] & (count_q[t] >= 2'd2)) | (accept[t] & (fill == 2'd0));
    assign load1 = (take[t] & (count_q[t] == 2'd3)) | (accept[t] & (fill == 2'd1));
    assign load2 = accept[t] & (fill == 2'd2);

    tm_clock_gate u_entry0_gate (
      .clk         (clk),
      .enable      (load0),
      .test_enable (scan_en),
      .gated_clk   (entry0_clk)
    );

    tm_clock_gate u_entry1_gate (
      .clk         (clk),
      .enable      (load1),
      .test_enable (scan_en),
      .gated_clk   (entry1_clk)
    );

    tm_clock_gate u_entry2_gate (
      .clk         (clk),
      .enable      (load2),
      .test_enable (scan_en),
      .gated_clk   (entry2_clk)
    );

    always_ff @(posedge entry0_clk) begin
      entry0_q <= (take[t] & (count_q[t] >= 2'd2)) ? entry1_q : link_data_q[t];
    end

    always_ff @(posedge entry1_clk) begin
      entry1_q <= (take[t] & (count_q[t] == 2'd3)) ? entry2_q : link_data_q[t];
    end

    always_ff @(posedge entry2_clk) begin
      entry2_q <= link_data_q[t];
    end

    assign slot0_q[t] = entry0_q;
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

  // Each register's next state is decided by the registers alone twice,
  // with the port's transfer taken and without it, and result_ready only
  // selects between the two at the last mux, ahead of the 64 data registers
  // (run 11: result_ready passed five gates before that fan-out and missed
  // setup into port_data_q by 9.2 ps at the slow corner). The behaviour is
  // the same as choosing among the cases in turn.
  logic                port_valid_take, port_valid_stay;
  logic                skid_valid_take, skid_valid_stay;
  logic [RESULT_W-1:0] port_data_take,  port_data_stay;

  // Taken: the skid entry moves to the port, else the FIFO's head does
  assign port_valid_take = skid_valid_q | fifo_pop;
  assign skid_valid_take = 1'b0;
  assign port_data_take  = skid_valid_q ? skid_data_q
                         : fifo_pop     ? fifo_head
                         :                port_data_q;

  // Not taken: the FIFO's head fills an empty port, or the skid entry
  // behind a full one
  assign port_valid_stay = port_valid_q | fifo_pop;
  assign skid_valid_stay = skid_valid_q | (fifo_pop & port_valid_q);
  assign port_data_stay  = (fifo_pop & ~port_valid_q) ? fifo_head : port_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      port_valid_q <= port_take ? port_valid_take : port_valid_stay;
      skid_valid_q <= port_take ? skid_valid_take : skid_valid_stay;
    end
  end

  always_ff @(posedge clk) begin
    port_data_q <= port_take ? port_data_take : port_data_stay;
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
