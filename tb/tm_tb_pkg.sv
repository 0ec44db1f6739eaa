// ============================================================================
// tm_tb_pkg.sv - testbench constants, formats and checks
// ============================================================================

package tm_tb_pkg;

  // ---------------------------------------------------------------- clocks and resets
  localparam real RING_PERIOD_NS = 8.0;
  localparam real TCK_PERIOD_NS  = 20.0;
  localparam real CORE_RESET_NS  = 70.0;
  localparam real RING_RESET_NS  = 70.0;
  localparam real TAP_RESET_NS   = 2.0 * TCK_PERIOD_NS;

  // ---------------------------------------------------------------- case files
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_SEEDS  = 4096;
  localparam int MAX_HITS   = 8192;

  localparam int FLAG_HITS_FIRST = 0;

  // ---------------------------------------------------------------- ring frames
  localparam logic [1:0] OP_WRITE  = 2'b00;
  localparam logic [1:0] OP_READ   = 2'b01;
  localparam logic [1:0] OP_COMMIT = 2'b10;
  localparam logic [1:0] OP_REPLY  = 2'b11;

  localparam logic [3:0] NODE_TOP  = 4'd0;
  localparam logic [3:0] NODE_ALL  = 4'd15;

  // Top node
  localparam logic [7:0] REG_WIN    = 8'h00;
  localparam logic [7:0] REG_ZL     = 8'h40;
  localparam logic [7:0] REG_TANL   = 8'h44;
  localparam logic [7:0] REG_STATUS = 8'h80;
  localparam logic [7:0] REG_ERRORS = 8'h81;

  localparam int STATUS_BIST = 3;

  // Tile nodes
  localparam logic [7:0] REG_F1      = 8'h00;
  localparam logic [7:0] REG_CHI2MAX = 8'h05;
  localparam logic [7:0] REG_KQ      = 8'h07;
  localparam logic [7:0] REG_BUSY    = 8'h80;

  // Reset values
  localparam logic [15:0] RESET_WIN     = 16'h0040;
  localparam logic [15:0] RESET_F1      = 16'h2AAB;
  localparam logic [15:0] RESET_CHI2MAX = 16'h0FFF;
  localparam logic [15:0] RESET_KQ      = 16'h0100;

  // Reset value of a writable register, or 0 where a node has none
  function automatic logic [15:0] reset_value(input logic [3:0] node, input logic [7:0] address);
    logic [15:0] tile_reset [0:7];
    logic [15:0] zl_reset   [0:3];
    logic [15:0] tanl_reset [0:3];
    tile_reset = '{16'h2AAB, 16'hD555, 16'h0010, 16'h0FF0, 16'h0010, 16'h0FFF, 16'h5762, 16'h0100};
    zl_reset   = '{16'd23000, 16'd23500, 16'd25500, 16'd26000};
    tanl_reset = '{16'h0000, 16'h0B2E, 16'hF4D2, 16'h0000};
    if (node == NODE_TOP) begin
      if (address < 8'h40) return RESET_WIN;
      if (address < 8'h44) return zl_reset[address[1:0]];
      if (address < 8'h48) return tanl_reset[address[1:0]];
      return 16'h0000;
    end
    if (address < 8'h08) return tile_reset[address[2:0]];
    return 16'h0000;
  endfunction

  // ---------------------------------------------------------------- TAP
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_SCAN_MODE   = 4'b0010;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0011;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam logic [31:0] IDCODE         = 32'h10C01001;

  localparam int BIST_DONE    = 0;
  localparam int BIST_FAIL    = 1;
  localparam int BIST_RUNNING = 14;

  // ---------------------------------------------------------------- SRAM faults
  // +sram_fault=PATH:ADDRESS:BIT:VALUE[,PATH:ADDRESS:BIT:VALUE...] sticks one
  // bit of one word at VALUE in every SRAM model whose instance path contains
  // PATH. The faults act while sram_faults_on is set.
  typedef struct {
    string path;
    int    address;
    int    bit_index;
    logic  value;
  } sram_fault_t;

  typedef sram_fault_t sram_fault_list_t[$];

  bit sram_faults_on      = 1'b1;
  int sram_fault_matches  = 0;

  // Position of part in text, or -1
  function automatic int text_find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic sram_fault_list_t sram_faults();
    sram_fault_list_t faults;
    sram_fault_t      fault;
    string            text;
    string            fields [4];
    int               field;
    int               start;
    if (!$value$plusargs("sram_fault=%s", text)) begin
      return faults;
    end
    text  = {text, ","};
    field = 0;
    start = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == ":" || text.getc(i) == ",") begin
        if (field < 4) begin
          fields[field] = text.substr(start, i - 1);
        end
        field++;
        start = i + 1;
      end
      if (text.getc(i) == ",") begin
        if (field != 4) begin
          $display("BENCH FAIL +sram_fault entry %0d does not read PATH:ADDRESS:BIT:VALUE", faults.size());
        end else begin
          fault.path      = fields[0];
          fault.address   = fields[1].atoi();
          fault.bit_index = fields[2].atoi();
          fault.value     = 1'(fields[3].atoi());
          faults.push_back(fault);
        end
        field = 0;
      end
    end
    return faults;
  endfunction

  typedef enum logic [3:0] {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // ---------------------------------------------------------------- frame words
  // Byte 0 in bits 7:0 up to byte 3 in bits 31:24, as in config.hex
  function automatic logic [31:0] frame(input logic [1:0] op, input logic [3:0] node,
                                        input logic [7:0] address, input logic [15:0] data);
    return {data, address, op, 2'b00, node};
  endfunction

  function automatic logic [1:0]  frame_op(input logic [31:0] word);      return word[7:6];   endfunction
  function automatic logic [3:0]  frame_node(input logic [31:0] word);    return word[3:0];   endfunction
  function automatic logic [7:0]  frame_address(input logic [31:0] word); return word[15:8];  endfunction
  function automatic logic [15:0] frame_data(input logic [31:0] word);    return word[31:16]; endfunction

  function automatic string frame_text(input logic [31:0] word);
    string op_name;
    case (frame_op(word))
      OP_WRITE:  op_name = "write";
      OP_READ:   op_name = "read";
      OP_COMMIT: op_name = "commit";
      default:   op_name = "reply";
    endcase
    return $sformatf("%s node %0d address %02h data %04h", op_name, frame_node(word),
                     frame_address(word), frame_data(word));
  endfunction

  // ---------------------------------------------------------------- results
  function automatic string result_text(input logic [63:0] r);
    return $sformatf("tag %04h event %0d found %0b overflow %0b charge %0b error %0b qop %0d chi2 %0d ranks %0d %0d %0d %0d",
                     r[15:0], r[63:60], r[16], r[17], r[18], r[19], $signed(r[35:20]), r[47:36],
                     r[50:48], r[53:51], r[56:54], r[59:57]);
  endfunction

  // Names of the fields that differ, or an empty string
  function automatic string result_diff(input logic [63:0] got, input logic [63:0] want);
    string text;
    text = "";
    if (got[15:0]  != want[15:0])  text = {text, " tag"};
    if (got[16]    != want[16])    text = {text, " found"};
    if (got[17]    != want[17])    text = {text, " overflow"};
    if (got[18]    != want[18])    text = {text, " charge"};
    if (got[19]    != want[19])    text = {text, " event_error"};
    if (got[35:20] != want[35:20]) text = {text, " qop"};
    if (got[47:36] != want[47:36]) text = {text, " chi2"};
    if (got[50:48] != want[50:48]) text = {text, " rank0"};
    if (got[53:51] != want[53:51]) text = {text, " rank1"};
    if (got[56:54] != want[56:54]) text = {text, " rank2"};
    if (got[59:57] != want[59:57]) text = {text, " rank3"};
    if (got[63:60] != want[63:60]) text = {text, " event"};
    return text;
  endfunction

  // ---------------------------------------------------------------- events
  // Event numbers wrap at 16. Distance of b ahead of a.
  function automatic int event_ahead(input logic [3:0] a, input logic [3:0] b);
    return int'(4'(b - a));
  endfunction

endpackage
