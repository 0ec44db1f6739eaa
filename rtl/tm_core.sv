// ============================================================================
// tm_core.sv - track matcher core, top level
// ============================================================================

module tm_core
  import tm_pkg::*;
(
  // clocks and resets
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // TAP
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  output logic                   tdo_en,

  // seed port
  input  logic                   seed_valid,
  output logic                   seed_ready,
  input  logic                   seed_last,
  input  logic                   seed_empty,
  input  logic [EVENT_W-1:0]     seed_event,
  input  logic [SEED_W-1:0]      seed_data,

  // hit port
  input  logic                   hit_valid,
  output logic                   hit_ready,
  input  logic                   hit_last,
  input  logic [EVENT_W-1:0]     hit_event,
  input  logic [WORD_W-1:0]      hit_data,

  // result port
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [RESULT_W-1:0]    result_data,

  // configuration ring
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic                   ring_in_first,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic                   ring_out_first,
  output logic [7:0]             ring_out_data,

  // scan
  input  logic                   scan_en,
  input  logic [CORE_CHAINS-1:0] scan_in,
  output logic [CORE_CHAINS-1:0] scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic test_mode;
  logic core_rst_sync_n;
  logic port_rst_sync_n;
  logic result_rst_sync_n;
  logic ring_rst_sync_n;

  tm_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_sync_n)
  );

  // Further synchronizers of core_rst_n close the ports: one beside the seed
  // and hit ports on the west edge, one beside the result port on the east
  // edge. Their outputs have no other load, so each port gate sees them early.
  tm_reset_sync u_port_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (port_rst_sync_n)
  );

  tm_reset_sync u_result_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (result_rst_sync_n)
  );

  tm_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_rst_sync_n)
  );

  // One registered copy of the reset a tile, placed beside it
  logic [TILES-1:0] tile_rst_q;

  always_ff @(posedge core_clk) begin
    tile_rst_q <= {TILES{core_rst_sync_n}};
  end

  // ==========================================================================
  // Bank rotation
  // ==========================================================================

  logic [2:0] rot_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      rot_q <= '0;
    end else begin
      rot_q <= rot_q + 3'd1;
    end
  end

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  logic                     node_in_valid;
  logic                     node_in_ready;
  logic                     node_in_first;
  logic [7:0]               node_in_data;
  logic [TILES:0]           chain_valid;
  logic [TILES:0]           chain_first;
  logic [TILES:0][7:0]      chain_data;
  logic                     hop_valid_q;
  logic                     hop_first_q;
  logic [7:0]               hop_data_q;
  logic                     commit_done;
  logic                     commit_req;
  logic                     commit_go;
  logic [TOP_REGS*16-1:0]   top_active;
  logic [TOP_STATUS*16-1:0] top_status;

  tm_ring_cdc u_ring_cdc (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .in_valid       (node_in_valid),
    .in_ready       (node_in_ready),
    .in_first       (node_in_first),
    .in_data        (node_in_data),
    .ret_valid      (chain_valid[TILES]),
    .ret_first      (chain_first[TILES]),
    .ret_data       (chain_data[TILES]),
    .commit_done    (commit_done)
  );

  tm_ring_node #(
    .REGS        (TOP_REGS),
    .STATUS      (TOP_STATUS),
    .RESET_VALUE (TOP_RESET),
    .TOP         (1'b1)
  ) u_ring_node (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .node_id    (NODE_TOP),
    .in_valid   (node_in_valid),
    .in_first   (node_in_first),
    .in_data    (node_in_data),
    .in_ready   (node_in_ready),
    .out_valid  (chain_valid[0]),
    .out_first  (chain_first[0]),
    .out_data   (chain_data[0]),
    .active     (top_active),
    .status     (top_status),
    .commit_req (commit_req),
    .commit_go  (commit_go)
  );

  // Window table, layer z and stereo tangent from the active registers
  logic [LAYERS-1:0][15:0][11:0] win;
  logic [LAYERS-1:0][15:0]       layer_z;
  logic [LAYERS-1:0][15:0]       layer_tan;

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      for (int i = 0; i < 16; i++) begin
        win[l][i] = top_active[(REG_WIN + 16 * l + i) * 16 +: 12];
      end
      layer_z[l]   = top_active[(REG_ZL + l) * 16 +: 16];
      layer_tan[l] = top_active[(REG_TANL + l) * 16 +: 16];
    end
  end

  // ==========================================================================
  // Seed intake and extrapolation
  // ==========================================================================

  logic               seed_block;
  logic               seed_clear;
  logic               stop_after_event;
  logic [EVENT_W-1:0] stop_event;
  logic               seed_started;
  logic [EVENT_W-1:0] seed_newest;
  logic               seed_stopped;
  logic               seed_drained;
  logic               seed_head_valid;
  logic               seed_head_last;
  logic               seed_head_empty;
  logic [EVENT_W-1:0] seed_head_event;
  logic [SEED_W-1:0]  seed_head_data;
  logic               seed_pop;

  tm_seed_intake u_seed_intake (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .port_rst_n       (port_rst_sync_n),
    .scan_en          (scan_en),
    .seed_valid       (seed_valid),
    .seed_ready       (seed_ready),
    .seed_last        (seed_last),
    .seed_empty       (seed_empty),
    .seed_event       (seed_event),
    .seed_data        (seed_data),
    .block            (seed_block),
    .clear            (seed_clear),
    .stop_after_event (stop_after_event),
    .stop_event       (stop_event),
    .stream_started   (seed_started),
    .stream_event     (seed_newest),
    .stopped          (seed_stopped),
    .drained          (seed_drained),
    .head_valid       (seed_head_valid),
    .head_last        (seed_head_last),
    .head_empty       (seed_head_empty),
    .head_event       (seed_head_event),
    .head_data        (seed_head_data),
    .pop              (seed_pop)
  );

  logic                    extrap_enable;
  logic                    extrap_busy;
  logic                    track_valid;
  logic [15:0]             track_tag;
  logic [15:0]             track_tx;
  logic [EVENT_W-1:0]      track_event;
  logic                    track_last;
  logic                    track_empty;
  logic [LAYERS-1:0][15:0] track_lo;
  logic [LAYERS-1:0][15:0] track_hi;
  logic [LAYERS-1:0][15:0] track_off;

  tm_extrap u_extrap (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .enable    (extrap_enable),
    .in_valid  (seed_pop),
    .in_seed   (seed_head_data),
    .in_event  (seed_head_event),
    .in_last   (seed_head_last),
    .in_empty  (seed_head_empty),
    .win       (win),
    .zl        (layer_z),
    .tanl      (layer_tan),
    .out_valid (track_valid),
    .out_tag   (track_tag),
    .out_tx    (track_tx),
    .out_event (track_event),
    .out_last  (track_last),
    .out_empty (track_empty),
    .out_lo    (track_lo),
    .out_hi    (track_hi),
    .out_off   (track_off),
    .busy      (extrap_busy)
  );

  // ==========================================================================
  // Hit loader and sector index
  // ==========================================================================

  // BIST quiesce closes the hit port at once, so no beat is taken in the
  // cycles that fix the stop point. Dispatch follows the hit stream from the
  // port register.
  logic               hit_block;
  logic               hit_started;
  logic [EVENT_W-1:0] hit_newest;
  logic               hit_stopped;
  logic               hit_drained;

  logic                head_valid;
  logic                head_buf;
  logic [EVENT_W-1:0]  head_event;
  logic                next_valid;
  logic [EVENT_W-1:0]  next_event;
  logic                head_release;
  logic                buffers_clear;
  logic                hit_overflow;
  logic                wr_valid;
  logic [1:0]          wr_layer;
  logic                wr_buf;
  logic [7:0]          wr_addr;
  logic [WORD_W-1:0]   wr_data;
  logic                ix_open;
  logic                ix_open_buf;
  logic                ix_valid;
  logic                ix_buf;
  logic [1:0]          ix_layer;
  logic [HITNUM_W-1:0] ix_base;
  logic [2:0]          ix_num;
  logic [3:0][5:0]     ix_sector;
  logic [COUNT_W-1:0]  ix_count;

  tm_hit_loader u_hit_loader (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .port_rst_n       (port_rst_sync_n),
    .hit_valid        (hit_valid),
    .hit_ready        (hit_ready),
    .hit_last         (hit_last),
    .hit_event        (hit_event),
    .hit_data         (hit_data),
    .block            (hit_block),
    .head_valid       (head_valid),
    .head_buf         (head_buf),
    .head_event       (head_event),
    .next_valid       (next_valid),
    .next_event       (next_event),
    .head_release     (head_release),
    .clear            (buffers_clear),
    .stop_after_event (stop_after_event),
    .stop_event       (stop_event),
    .stream_started   (hit_started),
    .stream_event     (hit_newest),
    .stopped          (hit_stopped),
    .drained          (hit_drained),
    .hit_overflow     (hit_overflow),
    .wr_valid         (wr_valid),
    .wr_layer         (wr_layer),
    .wr_buf           (wr_buf),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .ix_open          (ix_open),
    .ix_open_buf      (ix_open_buf),
    .ix_valid         (ix_valid),
    .ix_buf           (ix_buf),
    .ix_layer         (ix_layer),
    .ix_base          (ix_base),
    .ix_num           (ix_num),
    .ix_sector        (ix_sector),
    .ix_count         (ix_count)
  );

  logic [LAYERS-1:0]               lk_buf;
  logic [LAYERS-1:0][5:0]          lk_lo;
  logic [LAYERS-1:0][5:0]          lk_hi;
  logic [LAYERS-1:0][HITNUM_W-1:0] lk_start;
  logic [LAYERS-1:0][COUNT_W-1:0]  lk_end;
  logic [LAYERS-1:0][COUNT_W-1:0]  lk_count;

  tm_sector_index u_sector_index (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear       (buffers_clear),
    .ix_open     (ix_open),
    .ix_open_buf (ix_open_buf),
    .ix_valid    (ix_valid),
    .ix_buf      (ix_buf),
    .ix_layer    (ix_layer),
    .ix_base     (ix_base),
    .ix_num      (ix_num),
    .ix_sector   (ix_sector),
    .ix_count    (ix_count),
    .lk_buf      (lk_buf),
    .lk_lo       (lk_lo),
    .lk_hi       (lk_hi),
    .lk_start    (lk_start),
    .lk_end      (lk_end),
    .lk_count    (lk_count)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  logic [BANKS-1:0]      req_valid;
  logic [BANKS-1:0]      req_buf;
  logic [BANKS-1:0][7:0] req_addr;
  logic [BANKS-1:0]      req_keep;
  logic [BANKS-1:0]      req_last;
  logic [2:0]            req_rot;
  logic [TILES-1:0]      desc_valid;
  desc_t                 desc_data;
  logic [TILES-1:0]      tile_credit;
  logic [TILES-1:0]      tile_idle;
  logic [TILES-1:0]      tile_idle_q;
  logic                  bist_req;
  logic                  bist_grant;
  logic                  bist_done;

  tm_dispatch u_dispatch (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .rot              (rot_q),
    .seed_head_valid  (seed_head_valid),
    .seed_head_event  (seed_head_event),
    .seed_head_last   (seed_head_last),
    .seed_head_empty  (seed_head_empty),
    .seed_pop         (seed_pop),
    .seed_started     (seed_started),
    .seed_newest      (seed_newest),
    .seed_stopped     (seed_stopped),
    .seed_drained     (seed_drained),
    .seed_block       (seed_block),
    .seed_clear       (seed_clear),
    .hit_started      (hit_started),
    .hit_newest       (hit_newest),
    .hit_stopped      (hit_stopped),
    .hit_drained      (hit_drained),
    .hit_block        (hit_block),
    .extrap_enable    (extrap_enable),
    .extrap_busy      (extrap_busy),
    .track_valid      (track_valid),
    .track_tag        (track_tag),
    .track_tx         (track_tx),
    .track_event      (track_event),
    .track_last       (track_last),
    .track_empty      (track_empty),
    .track_lo         (track_lo),
    .track_hi         (track_hi),
    .track_off        (track_off),
    .head_valid       (head_valid),
    .head_buf         (head_buf),
    .head_event       (head_event),
    .next_valid       (next_valid),
    .next_event       (next_event),
    .head_release     (head_release),
    .clear            (buffers_clear),
    .stop_after_event (stop_after_event),
    .stop_event       (stop_event),
    .hit_overflow     (hit_overflow),
    .lk_buf           (lk_buf),
    .lk_lo            (lk_lo),
    .lk_hi            (lk_hi),
    .lk_start         (lk_start),
    .lk_end           (lk_end),
    .lk_count         (lk_count),
    .req_valid        (req_valid),
    .req_buf          (req_buf),
    .req_addr         (req_addr),
    .req_keep         (req_keep),
    .req_last         (req_last),
    .req_rot          (req_rot),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .tile_credit      (tile_credit),
    .tile_idle        (tile_idle_q),
    .commit_req       (commit_req),
    .commit_go        (commit_go),
    .commit_done      (commit_done),
    .bist_req         (bist_req),
    .bist_grant       (bist_grant),
    .bist_done        (bist_done),
    .status           (top_status)
  );

  // ==========================================================================
  // Spine registers
  // ==========================================================================

  // Bank requests and loader writes cross the spine through one register
  // stage. The rotation takes the same stage, so the crossbar stays aligned.
  logic [BANKS-1:0]      bank_req_valid_q;
  logic [BANKS-1:0]      bank_req_buf_q;
  logic [BANKS-1:0][7:0] bank_req_addr_q;
  logic [BANKS-1:0]      bank_req_keep_q;
  logic [BANKS-1:0]      bank_req_last_q;
  logic [2:0]            bank_req_rot_q;
  // The write port is registered twice, once for the west four banks and
  // once for the east four, so that no write wire spans the whole spine.
  logic [1:0]            bank_wr_valid_q;
  logic [1:0][1:0]       bank_wr_layer_q;
  logic [1:0]            bank_wr_buf_q;
  logic [1:0][7:0]       bank_wr_addr_q;
  logic [1:0][WORD_W-1:0] bank_wr_data_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      bank_req_valid_q <= '0;
      bank_wr_valid_q  <= '0;
    end else begin
      bank_req_valid_q <= req_valid;
      bank_wr_valid_q  <= {2{wr_valid}};
    end
  end

  always_ff @(posedge core_clk) begin
    bank_req_buf_q  <= req_buf;
    bank_req_addr_q <= req_addr;
    bank_req_keep_q <= req_keep;
    bank_req_last_q <= req_last;
    bank_req_rot_q  <= req_rot;
  end

  logic write_clk;

  tm_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_wr_layer_q <= {2{wr_layer}};
    bank_wr_buf_q   <= {2{wr_buf}};
    bank_wr_addr_q  <= {2{wr_addr}};
    bank_wr_data_q  <= {2{wr_data}};
  end

  // Descriptors: one register a tile column, shared by its south and north tile
  logic [TILES-1:0]  tile_desc_valid_q;
  logic [DESC_W-1:0] column_desc_q [TILES/2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      tile_desc_valid_q <= '0;
    end else begin
      tile_desc_valid_q <= desc_valid;
    end
  end

  for (genvar c = 0; c < TILES / 2; c++) begin : g_column
    logic              column_clk;
    logic [DESC_W-1:0] desc_q;

    tm_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (desc_valid[c] | desc_valid[c + TILES / 2]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      desc_q <= desc_data;
    end

    assign column_desc_q[c] = desc_q;
  end

  // Idle flags back to dispatch. The credits go straight from the tile's
  // output register into the credit counters: one more stage there makes a
  // tile wait a cycle for its next load now and then.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      tile_idle_q <= '0;
    end else begin
      tile_idle_q <= tile_idle;
    end
  end

  // ==========================================================================
  // Banks and crossbar
  // ==========================================================================

  logic                         bist_en;
  logic                         bist_ce;
  logic                         bist_we;
  logic [7:0]                   bist_addr;
  logic                         bist_data;
  logic                         bist_cmp;
  logic                         bist_exp;
  logic [BANKS-1:0][1:0]        bank_fail;
  logic [BANKS-1:0]             rd_valid;
  logic [BANKS-1:0]             rd_keep;
  logic [BANKS-1:0]             rd_last;
  logic [BANKS-1:0][WORD_W-1:0] rd_data;

  tm_bank #(
    .BANK (0)
  ) u_bank_0 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (bank_req_valid_q[0]),
    .req_buf   (bank_req_buf_q[0]),
    .req_addr  (bank_req_addr_q[0]),
    .req_keep  (bank_req_keep_q[0]),
    .req_last  (bank_req_last_q[0]),
    .wr_valid  (bank_wr_valid_q[0]),
    .wr_layer  (bank_wr_layer_q[0]),
    .wr_buf    (bank_wr_buf_q[0]),
    .wr_addr   (bank_wr_addr_q[0]),
    .wr_data   (bank_wr_data_q[0]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_fail (bank_fail[0]),
    .rd_valid  (rd_valid[0]),
    .rd_keep   (rd_keep[0]),
    .rd_last   (rd_last[0]),
    .rd_data   (rd_data[0])
  );

  tm_bank #(
    .BANK (1)
  ) u_bank_1 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (bank_req_valid_q[1]),
    .req_buf   (bank_req_buf_q[1]),
    .req_addr  (bank_req_addr_q[1]),
    .req_keep  (bank_req_keep_q[1]),
    .req_last  (bank_req_last_q[1]),
    .wr_valid  (bank_wr_valid_q[0]),
    .wr_layer  (bank_wr_layer_q[0]),
    .wr_buf    (bank_wr_buf_q[0]),
    .wr_addr   (bank_wr_addr_q[0]),
    .wr_data   (bank_wr_data_q[0]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_fail (bank_fail[1]),
    .rd_valid  (rd_valid[1]),
    .rd_keep   (rd_keep[1]),
    .rd_last   (rd_last[1]),
    .rd_data   (rd_data[1])
  );

  tm_bank #(
    .BANK (2)
  ) u_bank_2 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (bank_req_valid_q[2]),
    .req_buf   (bank_req_buf_q[2]),
    .req_addr  (bank_req_addr_q[2]),
    .req_keep  (bank_req_keep_q[2]),
    .req_last  (bank_req_last_q[2]),
    .wr_valid  (bank_wr_valid_q[0]),
    .wr_layer  (bank_wr_layer_q[0]),
    .wr_buf    (bank_wr_buf_q[0]),
    .wr_addr   (bank_wr_addr_q[0]),
    .wr_data   (bank_wr_data_q[0]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_fail (bank_fail[2]),
    .rd_valid  (rd_valid[2]),
    .rd_keep   (rd_keep[2]),
    .rd_last   (rd_last[2]),
    .rd_data   (rd_data[2])
  );

  tm_bank #(
    .BANK (3)
  ) u_bank_3 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (bank_req_valid_q[3]),
    .req_buf   (bank_req_buf_q[3]),
    .req_addr  (bank_req_addr_q[3]),
    .req_keep  (bank_req_keep_q[3]),
    .req_last  (bank_req_last_q[3]),
    .wr_valid  (bank_wr_valid_q[0]),
    .wr_layer  (bank_wr_layer_q[0]),
    .wr_buf    (bank_wr_buf_q[0]),
    .wr_addr   (bank_wr_addr_q[0]),
    .wr_data   (bank_wr_data_q[0]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_fail (bank_fail[3]),
    .rd_valid  (rd_valid[3]),
    .rd_keep   (rd_keep[3]),
    .rd_last   (rd_last[3]),
    .rd_data   (rd_data[3])
  );

  tm_bank #(
    .BANK (4)
  ) u_bank_4 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (bank_req_valid_q[4]),
    .req_buf   (bank_req_buf_q[4]),
    .req_addr  (bank_req_addr_q[4]),
    .req_keep  (bank_req_keep_q[4]),
    .req_last  (bank_req_last_q[4]),
    .wr_valid  (bank_wr_valid_q[1]),
    .wr_layer  (bank_wr_layer_q[1]),
    .wr_buf    (bank_wr_buf_q[1]),
    .wr_addr   (bank_wr_addr_q[1]),
    .wr_data   (bank_wr_data_q[1]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_fail (bank_fail[4]),
    .rd_valid  (rd_valid[4]),
    .rd_keep   (rd_keep[4]),
    .rd_last   (rd_last[4]),
    .rd_data   (rd_data[4])
  );

  tm_bank #(
    .BANK (5)
  ) u_bank_5 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (bank_req_valid_q[5]),
    .req_buf   (bank_req_buf_q[5]),
    .req_addr  (bank_req_addr_q[5]),
    .req_keep  (bank_req_keep_q[5]),
    .req_last  (bank_req_last_q[5]),
    .wr_valid  (bank_wr_valid_q[1]),
    .wr_layer  (bank_wr_layer_q[1]),
    .wr_buf    (bank_wr_buf_q[1]),
    .wr_addr   (bank_wr_addr_q[1]),
    .wr_data   (bank_wr_data_q[1]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_fail (bank_fail[5]),
    .rd_valid  (rd_valid[5]),
    .rd_keep   (rd_keep[5]),
    .rd_last   (rd_last[5]),
    .rd_data   (rd_data[5])
  );

  tm_bank #(
    .BANK (6)
  ) u_bank_6 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (bank_req_valid_q[6]),
    .req_buf   (bank_req_buf_q[6]),
    .req_addr  (bank_req_addr_q[6]),
    .req_keep  (bank_req_keep_q[6]),
    .req_last  (bank_req_last_q[6]),
    .wr_valid  (bank_wr_valid_q[1]),
    .wr_layer  (bank_wr_layer_q[1]),
    .wr_buf    (bank_wr_buf_q[1]),
    .wr_addr   (bank_wr_addr_q[1]),
    .wr_data   (bank_wr_data_q[1]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_fail (bank_fail[6]),
    .rd_valid  (rd_valid[6]),
    .rd_keep   (rd_keep[6]),
    .rd_last   (rd_last[6]),
    .rd_data   (rd_data[6])
  );

  tm_bank #(
    .BANK (7)
  ) u_bank_7 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (bank_req_valid_q[7]),
    .req_buf   (bank_req_buf_q[7]),
    .req_addr  (bank_req_addr_q[7]),
    .req_keep  (bank_req_keep_q[7]),
    .req_last  (bank_req_last_q[7]),
    .wr_valid  (bank_wr_valid_q[1]),
    .wr_layer  (bank_wr_layer_q[1]),
    .wr_buf    (bank_wr_buf_q[1]),
    .wr_addr   (bank_wr_addr_q[1]),
    .wr_data   (bank_wr_data_q[1]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_fail (bank_fail[7]),
    .rd_valid  (rd_valid[7]),
    .rd_keep   (rd_keep[7]),
    .rd_last   (rd_last[7]),
    .rd_data   (rd_data[7])
  );

  logic [TILES-1:0]             word_valid;
  logic [TILES-1:0]             word_keep;
  logic [TILES-1:0]             word_last;
  logic [TILES-1:0][1:0]        word_layer;
  logic [TILES-1:0][WORD_W-1:0] word_data;

  tm_xbar u_xbar (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .req_rot    (bank_req_rot_q),
    .rd_valid   (rd_valid),
    .rd_keep    (rd_keep),
    .rd_last    (rd_last),
    .rd_data    (rd_data),
    .word_valid (word_valid),
    .word_keep  (word_keep),
    .word_last  (word_last),
    .word_layer (word_layer),
    .word_data  (word_data)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [TILES-1:0]                  tile_result_valid;
  logic [TILES-1:0]                  tile_result_ready;
  logic [TILES-1:0][RESULT_W-1:0]    tile_result_data;
  // Tile scan outputs are joined to the chains by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  tm_tile u_tile_0 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_q[0]),
    .tile_id        (3'd0),
    .desc_valid     (tile_desc_valid_q[0]),
    .desc_data      (column_desc_q[0]),
    .word_valid     (word_valid[0]),
    .word_keep      (word_keep[0]),
    .word_last      (word_last[0]),
    .word_layer     (word_layer[0]),
    .word_data      (word_data[0]),
    .credit         (tile_credit[0]),
    .idle           (tile_idle[0]),
    .result_valid   (tile_result_valid[0]),
    .result_ready   (tile_result_ready[0]),
    .result_data    (tile_result_data[0]),
    .ring_in_valid  (chain_valid[0]),
    .ring_in_first  (chain_first[0]),
    .ring_in_data   (chain_data[0]),
    .ring_out_valid (chain_valid[1]),
    .ring_out_first (chain_first[1]),
    .ring_out_data  (chain_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:0]),
    .scan_out       (tile_scan_out[0])
  );

  tm_tile u_tile_1 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_q[1]),
    .tile_id        (3'd1),
    .desc_valid     (tile_desc_valid_q[1]),
    .desc_data      (column_desc_q[1]),
    .word_valid     (word_valid[1]),
    .word_keep      (word_keep[1]),
    .word_last      (word_last[1]),
    .word_layer     (word_layer[1]),
    .word_data      (word_data[1]),
    .credit         (tile_credit[1]),
    .idle           (tile_idle[1]),
    .result_valid   (tile_result_valid[1]),
    .result_ready   (tile_result_ready[1]),
    .result_data    (tile_result_data[1]),
    .ring_in_valid  (chain_valid[1]),
    .ring_in_first  (chain_first[1]),
    .ring_in_data   (chain_data[1]),
    .ring_out_valid (chain_valid[2]),
    .ring_out_first (chain_first[2]),
    .ring_out_data  (chain_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:6]),
    .scan_out       (tile_scan_out[1])
  );

  tm_tile u_tile_2 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_q[2]),
    .tile_id        (3'd2),
    .desc_valid     (tile_desc_valid_q[2]),
    .desc_data      (column_desc_q[2]),
    .word_valid     (word_valid[2]),
    .word_keep      (word_keep[2]),
    .word_last      (word_last[2]),
    .word_layer     (word_layer[2]),
    .word_data      (word_data[2]),
    .credit         (tile_credit[2]),
    .idle           (tile_idle[2]),
    .result_valid   (tile_result_valid[2]),
    .result_ready   (tile_result_ready[2]),
    .result_data    (tile_result_data[2]),
    .ring_in_valid  (chain_valid[2]),
    .ring_in_first  (chain_first[2]),
    .ring_in_data   (chain_data[2]),
    .ring_out_valid (chain_valid[3]),
    .ring_out_first (chain_first[3]),
    .ring_out_data  (chain_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:12]),
    .scan_out       (tile_scan_out[2])
  );

  tm_tile u_tile_3 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_q[3]),
    .tile_id        (3'd3),
    .desc_valid     (tile_desc_valid_q[3]),
    .desc_data      (column_desc_q[3]),
    .word_valid     (word_valid[3]),
    .word_keep      (word_keep[3]),
    .word_last      (word_last[3]),
    .word_layer     (word_layer[3]),
    .word_data      (word_data[3]),
    .credit         (tile_credit[3]),
    .idle           (tile_idle[3]),
    .result_valid   (tile_result_valid[3]),
    .result_ready   (tile_result_ready[3]),
    .result_data    (tile_result_data[3]),
    .ring_in_valid  (chain_valid[3]),
    .ring_in_first  (chain_first[3]),
    .ring_in_data   (chain_data[3]),
    .ring_out_valid (chain_valid[4]),
    .ring_out_first (chain_first[4]),
    .ring_out_data  (chain_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:18]),
    .scan_out       (tile_scan_out[3])
  );

  // The chain crosses the spine from the south row's east end to the north
  // row's west end here. One register on the way halves that wire; the ring
  // has no backpressure and the interface's credits count bytes in flight,
  // so the added cycle changes no outcome.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      hop_valid_q <= 1'b0;
    end else begin
      hop_valid_q <= chain_valid[4];
    end
  end

  always_ff @(posedge core_clk) begin
    hop_first_q <= chain_first[4];
    hop_data_q  <= chain_data[4];
  end

  tm_tile u_tile_4 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_q[4]),
    .tile_id        (3'd4),
    .desc_valid     (tile_desc_valid_q[4]),
    .desc_data      (column_desc_q[0]),
    .word_valid     (word_valid[4]),
    .word_keep      (word_keep[4]),
    .word_last      (word_last[4]),
    .word_layer     (word_layer[4]),
    .word_data      (word_data[4]),
    .credit         (tile_credit[4]),
    .idle           (tile_idle[4]),
    .result_valid   (tile_result_valid[4]),
    .result_ready   (tile_result_ready[4]),
    .result_data    (tile_result_data[4]),
    .ring_in_valid  (hop_valid_q),
    .ring_in_first  (hop_first_q),
    .ring_in_data   (hop_data_q),
    .ring_out_valid (chain_valid[5]),
    .ring_out_first (chain_first[5]),
    .ring_out_data  (chain_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[29:24]),
    .scan_out       (tile_scan_out[4])
  );

  tm_tile u_tile_5 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_q[5]),
    .tile_id        (3'd5),
    .desc_valid     (tile_desc_valid_q[5]),
    .desc_data      (column_desc_q[1]),
    .word_valid     (word_valid[5]),
    .word_keep      (word_keep[5]),
    .word_last      (word_last[5]),
    .word_layer     (word_layer[5]),
    .word_data      (word_data[5]),
    .credit         (tile_credit[5]),
    .idle           (tile_idle[5]),
    .result_valid   (tile_result_valid[5]),
    .result_ready   (tile_result_ready[5]),
    .result_data    (tile_result_data[5]),
    .ring_in_valid  (chain_valid[5]),
    .ring_in_first  (chain_first[5]),
    .ring_in_data   (chain_data[5]),
    .ring_out_valid (chain_valid[6]),
    .ring_out_first (chain_first[6]),
    .ring_out_data  (chain_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:30]),
    .scan_out       (tile_scan_out[5])
  );

  tm_tile u_tile_6 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_q[6]),
    .tile_id        (3'd6),
    .desc_valid     (tile_desc_valid_q[6]),
    .desc_data      (column_desc_q[2]),
    .word_valid     (word_valid[6]),
    .word_keep      (word_keep[6]),
    .word_last      (word_last[6]),
    .word_layer     (word_layer[6]),
    .word_data      (word_data[6]),
    .credit         (tile_credit[6]),
    .idle           (tile_idle[6]),
    .result_valid   (tile_result_valid[6]),
    .result_ready   (tile_result_ready[6]),
    .result_data    (tile_result_data[6]),
    .ring_in_valid  (chain_valid[6]),
    .ring_in_first  (chain_first[6]),
    .ring_in_data   (chain_data[6]),
    .ring_out_valid (chain_valid[7]),
    .ring_out_first (chain_first[7]),
    .ring_out_data  (chain_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[41:36]),
    .scan_out       (tile_scan_out[6])
  );

  tm_tile u_tile_7 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_q[7]),
    .tile_id        (3'd7),
    .desc_valid     (tile_desc_valid_q[7]),
    .desc_data      (column_desc_q[3]),
    .word_valid     (word_valid[7]),
    .word_keep      (word_keep[7]),
    .word_last      (word_last[7]),
    .word_layer     (word_layer[7]),
    .word_data      (word_data[7]),
    .credit         (tile_credit[7]),
    .idle           (tile_idle[7]),
    .result_valid   (tile_result_valid[7]),
    .result_ready   (tile_result_ready[7]),
    .result_data    (tile_result_data[7]),
    .ring_in_valid  (chain_valid[7]),
    .ring_in_first  (chain_first[7]),
    .ring_in_data   (chain_data[7]),
    .ring_out_valid (chain_valid[8]),
    .ring_out_first (chain_first[8]),
    .ring_out_data  (chain_data[8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:42]),
    .scan_out       (tile_scan_out[7])
  );

  // ==========================================================================
  // Result merge
  // ==========================================================================

  tm_merge u_merge (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .port_rst_n   (result_rst_sync_n),
    .scan_en      (scan_en),
    .tile_valid   (tile_result_valid),
    .tile_ready   (tile_result_ready),
    .tile_data    (tile_result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

  // ==========================================================================
  // Memory BIST and TAP
  // ==========================================================================

  // SRAM index {buffer, bank}: bank b holds buffer 0 at b and buffer 1 at b + 8
  logic [SRAMS-1:0] sram_fail;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sram_fail[b]         = bank_fail[b][0];
      sram_fail[b + BANKS] = bank_fail[b][1];
    end
  end

  logic        bist_request;
  logic        bist_start_sync;
  logic [15:0] bist_status;
  logic        bist_finished;

  tm_sync u_bist_start_sync (
    .clk (core_clk),
    .d   (bist_request),
    .q   (bist_start_sync)
  );

  tm_mbist u_mbist (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .request_sync (bist_start_sync),
    .bist_req          (bist_req),
    .bist_grant        (bist_grant),
    .bist_done         (bist_done),
    .bist_en           (bist_en),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_cmp          (bist_cmp),
    .bist_exp          (bist_exp),
    .fail              (sram_fail),
    .status            (bist_status),
    .done              (bist_finished)
  );

  tm_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .test_mode         (test_mode),
    .bist_request (bist_request),
    .bist_status       (bist_status),
    .bist_done_core    (bist_finished)
  );

endmodule
