// ============================================================================
// tm_tb_ring.sv - testbench configuration ring host
// ============================================================================

module tm_tb_ring
  import tm_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_rst_n,
  output logic       ring_in_valid,
  input  logic       ring_in_ready,
  output logic       ring_in_first,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  output logic       ring_out_ready,
  input  logic       ring_out_first,
  input  logic [7:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [7:0] data;
    bit         first;
    int         id;
  } byte_t;

  // A frame that must come back on ring_out. After a reset every frame in
  // flight becomes optional, because the FIFOs may have dropped it.
  typedef struct {
    logic [31:0] word;
    int          id;
    bit          optional;
    bit          check_data;
    logic [15:0] data;
  } expect_t;

  byte_t       send_queue[$];
  expect_t     expect_queue[$];
  logic [31:0] returned[int];

  int          next_id;
  int          started_id;
  int          errors;
  int          frames_back;
  int          partial_frames;
  int          in_gap_pct;
  int          out_stall_pct;
  bit          out_hold;
  int          bytes_in;

  logic [31:0] assembly;
  int          assembled;
  bit          reset_seen;
  logic        held_first;
  logic [7:0]  held_data;
  bit          held_valid;
  bit          held_valid_out;
  bit          random_inputs;

  initial begin
    ring_in_valid  = 1'b0;
    ring_in_first  = 1'b0;
    ring_in_data   = '0;
    ring_out_ready = 1'b0;
    next_id        = 0;
    started_id     = -1;
    errors         = 0;
    frames_back    = 0;
    partial_frames = 0;
    in_gap_pct     = 0;
    out_stall_pct  = 0;
    out_hold       = 1'b0;
    bytes_in       = 0;
    assembly       = '0;
    assembled      = 0;
    reset_seen     = 1'b0;
    held_valid     = 1'b0;
    held_valid_out = 1'b0;
    random_inputs  = 1'b0;
    held_first     = 1'b0;
    held_data      = '0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0.3f ns ring: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------- queueing frames
  function automatic int send(input logic [31:0] word, input bit check_data = 1'b0,
                              input logic [15:0] data = '0);
    expect_t entry;
    int id;
    id = next_id;
    next_id++;
    for (int i = 0; i < 4; i++) begin
      send_queue.push_back('{data: word[8*i +: 8], first: (i == 0), id: id});
    end
    entry.word       = word;
    entry.id         = id;
    entry.optional   = 1'b0;
    entry.check_data = check_data;
    entry.data       = data;
    expect_queue.push_back(entry);
    return id;
  endfunction

  // The four bytes of a frame without the first flag, which every node
  // must pass on and ignore. They come back as stray bytes.
  function automatic void send_headless(input logic [31:0] word);
    for (int i = 0; i < 4; i++) begin
      send_queue.push_back('{data: word[8*i +: 8], first: 1'b0, id: -1});
    end
  endfunction

  task automatic wait_returned(input int id, input real timeout_ns, output logic [31:0] word);
    real limit;
    limit = $realtime + timeout_ns;
    while (!returned.exists(id) && $realtime < limit) begin
      @(posedge ring_clk);
    end
    if (returned.exists(id)) begin
      word = returned[id];
    end else begin
      word = 'x;
      fail($sformatf("frame %0d not back on ring_out within %0.0f ns", id, timeout_ns));
    end
  endtask

  task automatic wait_idle(input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while ((send_queue.size() != 0 || expect_queue.size() != 0) && $realtime < limit) begin
      @(posedge ring_clk);
    end
    if (send_queue.size() != 0 || expect_queue.size() != 0) begin
      fail($sformatf("%0d bytes unsent and %0d frames not back after %0.0f ns",
                     send_queue.size(), expect_queue.size(), timeout_ns));
    end
  endtask

  task automatic read(input logic [3:0] node, input logic [7:0] address, output logic [15:0] data);
    int id;
    logic [31:0] word;
    id = send(frame(OP_READ, node, address, '0));
    wait_returned(id, 20000.0, word);
    data = frame_data(word);
  endtask

  task automatic read_check(input logic [3:0] node, input logic [7:0] address,
                            input logic [15:0] want, input string what);
    logic [15:0] data;
    read(node, address, data);
    if (data !== want) begin
      fail($sformatf("%s: node %0d address %02h read %04h, expected %04h", what, node, address,
                     data, want));
    end
  endtask

  // Bytes of a frame cut short by a reset are dropped, and frames in flight
  // are no longer required back.
  function automatic void flush();
    int id;
    if (send_queue.size() != 0 && !send_queue[0].first) begin
      id = send_queue[0].id;
      while (send_queue.size() != 0 && send_queue[0].id == id) begin
        void'(send_queue.pop_front());
      end
    end
    foreach (expect_queue[i]) begin
      expect_queue[i].optional = 1'b1;
    end
    held_valid = 1'b0;
    ring_in_valid = 1'b0;
    if (assembled != 0) begin
      partial_frames++;
    end
    assembled = 0;
  endfunction

  always @(negedge ring_rst_n or negedge core_rst_n) begin
    reset_seen = 1'b1;
    flush();
  end

  // ---------------------------------------------------------------- returned frames
  function automatic bit answers(input expect_t entry, input logic [31:0] word);
    logic [3:0] node;
    node = frame_node(entry.word);
    if (frame_op(entry.word) == OP_READ && node <= 4'd8) begin
      return frame_op(word) == OP_REPLY && frame_node(word) == node &&
             frame_address(word) == frame_address(entry.word) &&
             (!entry.check_data || frame_data(word) == entry.data);
    end
    return word == entry.word;
  endfunction

  function automatic void take_frame(input logic [31:0] word);
    frames_back++;
    while (expect_queue.size() != 0) begin
      if (answers(expect_queue[0], word)) begin
        returned[expect_queue[0].id] = word;
        void'(expect_queue.pop_front());
        return;
      end
      if (!expect_queue[0].optional) begin
        fail($sformatf("ring_out gave %s, expected the return of %s", frame_text(word),
                       frame_text(expect_queue[0].word)));
        void'(expect_queue.pop_front());
        return;
      end
      void'(expect_queue.pop_front());
    end
    fail($sformatf("ring_out gave %s, which was never sent", frame_text(word)));
  endfunction

  function automatic void take_byte(input logic first, input logic [7:0] data);
    if (first) begin
      if (assembled != 0) begin
        partial_frames++;
      end
      assembly  = {24'h0, data};
      assembled = 1;
    end else if (assembled == 0) begin
      partial_frames++;
    end else begin
      assembly[8*assembled +: 8] = data;
      assembled++;
      if (assembled == 4) begin
        take_frame(assembly);
        assembled = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------- ring_clk cycle
  // Inputs change 1 ns after the rising edge, handshakes are read 100 ps before
  // the next one.
  initial begin
    forever begin
      @(posedge ring_clk);
      #1.0;
      if (random_inputs) begin
        ring_in_valid  = 1'($urandom);
        ring_in_first  = 1'($urandom);
        ring_in_data   = 8'($urandom);
        ring_out_ready = 1'($urandom);
        continue;
      end
      if (!held_valid && send_queue.size() != 0 && $urandom_range(99) >= in_gap_pct) begin
        held_valid = 1'b1;
      end
      ring_in_valid = held_valid;
      if (held_valid) begin
        ring_in_first = send_queue[0].first;
        ring_in_data  = send_queue[0].data;
      end else begin
        ring_in_first = 1'($urandom);
        ring_in_data  = 8'($urandom);
      end
      ring_out_ready = !out_hold && $urandom_range(99) >= out_stall_pct;

      #(RING_PERIOD_NS - 1.1);
      if (ring_in_valid && ring_in_ready && held_valid) begin
        if (send_queue[0].first) begin
          started_id = send_queue[0].id;
        end
        bytes_in++;
        void'(send_queue.pop_front());
        held_valid = 1'b0;
      end

      // A byte offered and not taken must stay until it is taken
      if (ring_rst_n && core_rst_n && !reset_seen) begin
        if (held_valid_out && !(ring_out_valid && ring_out_first == held_first &&
                                ring_out_data == held_data)) begin
          fail("ring_out byte changed or withdrawn before it was taken");
        end
      end
      held_valid_out = ring_out_valid && !ring_out_ready;
      held_first     = ring_out_first;
      held_data      = ring_out_data;
      reset_seen     = 1'b0;

      if (ring_out_valid && ring_out_ready) begin
        take_byte(ring_out_first, ring_out_data);
      end
    end
  end

endmodule
