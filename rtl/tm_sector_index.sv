// ============================================================================
// tm_sector_index.sv - first hit of each sector, in flops
// ============================================================================

module tm_sector_index
  import tm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // event control
  input  logic                              clear,
  input  logic                              ix_open,
  input  logic                              ix_open_buf,

  // hits of one beat, from the loader
  input  logic                              ix_valid,
  input  logic                              ix_buf,
  input  logic [1:0]                        ix_layer,
  input  logic [HITNUM_W-1:0]               ix_base,
  input  logic [2:0]                        ix_num,
  input  logic [3:0][5:0]                   ix_sector,
  input  logic [COUNT_W-1:0]                ix_count,

  // lookup
  input  logic [LAYERS-1:0]                 lk_buf,
  input  logic [LAYERS-1:0][5:0]            lk_lo,
  input  logic [LAYERS-1:0][5:0]            lk_hi,
  output logic [LAYERS-1:0][HITNUM_W-1:0]   lk_start,
  output logic [LAYERS-1:0][COUNT_W-1:0]    lk_end,
  output logic [LAYERS-1:0][COUNT_W-1:0]    lk_count
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Sectors at and above fill[b][L] hold no hit yet. They read as the layer's
  // count, so the close of an event needs no write.
  logic [HITNUM_W-1:0] first_q [2][LAYERS][SECTORS];
  logic [6:0]          fill_q  [2][LAYERS];
  logic [COUNT_W-1:0]  count_q [2][LAYERS];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [6:0]                fill_now;
  logic [6:0]                top_next;
  logic [3:0][HITNUM_W-1:0]  number;
  logic [SECTORS-1:0]        claim;
  logic [SECTORS-1:0][1:0]   claim_hit;

  always_comb begin
    fill_now = fill_q[ix_buf][ix_layer];
    top_next = 7'(ix_sector[2'(ix_num - 3'd1)]) + 7'd1;
    for (int i = 0; i < 4; i++) begin
      number[i] = ix_base + HITNUM_W'(i);
    end
  end

  // Sector s takes the first hit of the beat with sector >= s
  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      claim[s]     = 1'b0;
      claim_hit[s] = 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (3'(i) < ix_num && 6'(s) <= ix_sector[i]) begin
          claim[s]     = 1'b1;
          claim_hit[s] = 2'(i);
        end
      end
      claim[s] = claim[s] & (7'(s) >= fill_now);
    end
  end

  // The sector writes land one cycle after the count, to keep the claim logic
  // and the enables of 5,120 flops in separate cycles. Only a closed buffer
  // is looked up, and closing takes longer than that.
  logic                      write_valid_q;
  logic                      write_buf_q;
  logic [1:0]                write_layer_q;
  logic [SECTORS-1:0]        write_claim_q;
  logic [SECTORS-1:0][1:0]   write_hit_q;
  logic [3:0][HITNUM_W-1:0]  write_number_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= ix_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (ix_valid) begin
      write_buf_q    <= ix_buf;
      write_layer_q  <= ix_layer;
      write_claim_q  <= claim;
      write_hit_q    <= claim_hit;
      write_number_q <= number;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < LAYERS; l++) begin
        for (int s = 0; s < SECTORS; s++) begin
          if (write_valid_q && write_buf_q == 1'(b) && write_layer_q == 2'(l) && write_claim_q[s]) begin
            first_q[b][l][s] <= write_number_q[write_hit_q[s]];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (!rst_n || clear || (ix_open && ix_open_buf == 1'(b))) begin
          fill_q[b][l]  <= '0;
          count_q[b][l] <= '0;
        end else if (ix_valid && ix_buf == 1'(b) && ix_layer == 2'(l)) begin
          if (top_next > fill_q[b][l]) begin
            fill_q[b][l] <= top_next;
          end
          count_q[b][l] <= ix_count;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lookup, first stage: reads
  // --------------------------------------------------------------------------

  logic [LAYERS-1:0][HITNUM_W-1:0] start_read;
  logic [LAYERS-1:0][HITNUM_W-1:0] end_read;
  logic [LAYERS-1:0]               start_empty;
  logic [LAYERS-1:0]               end_empty;
  logic [LAYERS-1:0][COUNT_W-1:0]  count_read;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      start_read[l]  <= lk_buf[l] ? first_q[1][l][lk_lo[l]] : first_q[0][l][lk_lo[l]];
      end_read[l]    <= lk_buf[l] ? first_q[1][l][6'(lk_hi[l] + 6'd1)] : first_q[0][l][6'(lk_hi[l] + 6'd1)];
      start_empty[l] <= lk_buf[l] ? (7'(lk_lo[l]) >= fill_q[1][l]) : (7'(lk_lo[l]) >= fill_q[0][l]);
      end_empty[l]   <= lk_buf[l] ? (7'(lk_hi[l]) + 7'd1 >= fill_q[1][l]) : (7'(lk_hi[l]) + 7'd1 >= fill_q[0][l]);
      count_read[l]  <= count_q[lk_buf[l]][l];
    end
  end

  // --------------------------------------------------------------------------
  // Lookup, second stage: empty sectors read as the count
  // --------------------------------------------------------------------------

  // A start of 1024 (full layer, window above every hit) is given as 1023,
  // which fits the port. It loads only the layer's last word, whose hits all
  // lie below the window, so the result is the same.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      if (!start_empty[l]) begin
        lk_start[l] <= start_read[l];
      end else if (count_read[l][COUNT_W-1]) begin
        lk_start[l] <= '1;
      end else begin
        lk_start[l] <= count_read[l][HITNUM_W-1:0];
      end
      lk_end[l]   <= end_empty[l] ? count_read[l] : COUNT_W'(end_read[l]);
      lk_count[l] <= count_read[l];
    end
  end

endmodule
