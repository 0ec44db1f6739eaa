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
  // Result port slots
  // --------------------------------------------------------------------------

  // Two slots, loaded in turn from the FIFO and presented in turn under a
  // registered read pointer. result_ready reaches only the pointer and the
  // valid flags, never a data enable, and result_data passes one 2:1 mux
  // (run 11, flat timing: result_ready into the port register's 64 data
  // flops missed setup by 48.7 ps at the slow corner). The slots
  // run on the free clock, because a gated clock would arrive later and
  // shorten the output budget.
  logic [RESULT_W-1:0] slot_q [2];
  logic                write_slot_q;
  logic                read_slot_q;
  logic [1:0]          slot_valid_q;
  logic                out_valid_q;
  logic [RESULT_W-1:0] fifo_head;
  logic [1:0]          load;
  logic [1:0]          drop;
  logic [1:0]          valid_stay;
  logic [1:0]          valid_take;

  assign fifo_head = fifo[read_ptr_q];

  // A slot is written only while it is empty, so the FIFO pops exactly when
  // a slot loads.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      load[i]       = fifo_valid & (write_slot_q == 1'(i)) & ~slot_valid_q[i];
      drop[i]       = out_valid_q & (read_slot_q == 1'(i));
      valid_stay[i] = slot_valid_q[i] | load[i];
      valid_take[i] = (slot_valid_q[i] & ~drop[i]) | load[i];
    end
  end

  assign fifo_pop = load[0] | load[1];

  // Both arms of each select come from registers, and result_ready picks
  // one at the last mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 1'b0;
      read_slot_q  <= 1'b0;
      slot_valid_q <= '0;
      out_valid_q  <= 1'b0;
    end else begin
      write_slot_q <= write_slot_q ^ fifo_pop;
      read_slot_q  <= result_ready ? read_slot_q ^ out_valid_q : read_slot_q;
      slot_valid_q <= result_ready ? valid_take : valid_stay;
      out_valid_q  <= result_ready ? valid_take[read_slot_q ^ out_valid_q] : valid_stay[read_slot_q];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (load[i]) begin
        slot_q[i] <= fifo_head;
      end
    end
  end

  assign result_data = read_slot_q ? slot_q[1] : slot_q[0];

  // port_rst_n is asserted asynchronously, so no result is offered while the
  // core is in reset, even before the next clock edge
  assign result_valid = out_valid_q & port_rst_n;

endmodule
