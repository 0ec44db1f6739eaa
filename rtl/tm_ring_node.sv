// ============================================================================
// tm_ring_node.sv - configuration ring node with shadow registers
// ============================================================================

module tm_ring_node #(
  parameter int                 REGS        = 8,
  parameter int                 STATUS      = 1,
  parameter logic [REGS*16-1:0] RESET_VALUE = '0,
  parameter bit                 TOP         = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           node_id,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic [7:0]           in_data,
  output logic                 in_ready,
  output logic                 out_valid,
  output logic                 out_first,
  output logic [7:0]           out_data,
  output logic [REGS*16-1:0]   active,
  input  logic [STATUS*16-1:0] status,
  output logic                 commit_req,
  input  logic                 commit_go
);

  import tm_pkg::*;

  logic                 accept;
  logic                 in_frame;
  logic [1:0]           position;
  logic                 write_hit;
  logic                 read_hit;
  logic [7:0]           address;
  logic [7:0]           byte_hold;
  logic [REGS*16-1:0]   shadow;

  logic [1:0]           header_op;
  logic [3:0]           header_node;
  logic                 header_own;
  logic                 header_write;
  logic                 header_read;
  logic                 header_commit;
  logic                 at_byte1;
  logic                 at_byte2;
  logic                 at_byte3;
  logic                 write_strobe;
  logic                 hold_start;
  logic                 release_commit;
  logic                 commit_copy;
  logic [15:0]          read_value;
  logic [7:0]           next_data;

  // ---------------------------------------------------------------- header decode
  assign header_op     = in_data[7:6];
  assign header_node   = in_data[3:0];
  assign header_own    = header_node == node_id;
  assign header_read   = (header_op == OP_READ) & header_own;
  assign header_commit = header_op == OP_COMMIT;

  // Tile nodes also take broadcast writes. No node answers a broadcast read.
  if (TOP) begin : g_top_write
    assign header_write = (header_op == OP_WRITE) & header_own;
  end else begin : g_tile_write
    assign header_write = (header_op == OP_WRITE) & (header_own | (header_node == NODE_ALL));
  end

  // ---------------------------------------------------------------- frame position
  assign accept   = in_valid & in_ready;
  assign at_byte1 = accept & !in_first & in_frame & (position == 2'd1);
  assign at_byte2 = accept & !in_first & in_frame & (position == 2'd2);
  assign at_byte3 = accept & !in_first & in_frame & (position == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      position <= 2'd0;
    end else if (accept) begin
      if (in_first) begin
        in_frame <= 1'b1;
        position <= 2'd1;
      end else if (in_frame) begin
        in_frame <= position != 2'd3;
        position <= position + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- frame fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hit <= 1'b0;
      read_hit  <= 1'b0;
      address   <= 8'd0;
    end else begin
      if (accept & in_first) begin
        write_hit <= header_write;
        read_hit  <= header_read;
      end
      if (at_byte1) begin
        address <= in_data;
      end
    end
  end

  // Holds the write's low byte, a reply's high byte, or a held commit header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_hold <= 8'd0;
    end else if (hold_start) begin
      byte_hold <= in_data;
    end else if (at_byte2) begin
      byte_hold <= read_hit ? read_value[15:8] : in_data;
    end
  end

  // ---------------------------------------------------------------- read mux
  always_comb begin
    read_value = 16'd0;
    for (int i = 0; i < REGS; i++) begin
      read_value = read_value | ({16{address == 8'(i)}} & shadow[i*16 +: 16]);
    end
    for (int i = 0; i < STATUS; i++) begin
      read_value = read_value | ({16{address == 8'(128 + i)}} & status[i*16 +: 16]);
    end
  end

  // ---------------------------------------------------------------- shadow registers
  assign write_strobe = at_byte3 & write_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow <= RESET_VALUE;
    end else begin
      for (int i = 0; i < REGS; i++) begin
        if (write_strobe && address == 8'(i)) begin
          shadow[i*16 +: 16] <= {in_data, byte_hold};
        end
      end
    end
  end

  // ---------------------------------------------------------------- commit
  if (TOP) begin : g_hold
    logic holding;

    // The commit header is taken and parked until control has drained the core
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holding <= 1'b0;
      end else if (hold_start) begin
        holding <= 1'b1;
      end else if (commit_go) begin
        holding <= 1'b0;
      end
    end

    assign hold_start     = accept & in_first & header_commit;
    assign release_commit = holding & commit_go;
    assign commit_copy    = release_commit;
    assign in_ready       = !holding;
    assign commit_req     = holding;
  end else begin : g_pass
    assign hold_start     = 1'b0;
    assign release_commit = 1'b0;
    assign commit_copy    = accept & in_first & header_commit;
    assign in_ready       = 1'b1;
    assign commit_req     = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= RESET_VALUE;
    end else if (commit_copy) begin
      active <= shadow;
    end
  end

  // ---------------------------------------------------------------- forwarding
  always_comb begin
    next_data = in_data;
    if (in_first && header_read) begin
      next_data = {OP_REPLY, in_data[5:0]};
    end else if (at_byte2 && read_hit) begin
      next_data = read_value[7:0];
    end else if (at_byte3 && read_hit) begin
      next_data = byte_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_data  <= 8'd0;
    end else if (release_commit) begin
      out_valid <= 1'b1;
      out_first <= 1'b1;
      out_data  <= byte_hold;
    end else begin
      out_valid <= accept & !hold_start;
      if (accept) begin
        out_first <= in_first;
        out_data  <= next_data;
      end
    end
  end

endmodule
