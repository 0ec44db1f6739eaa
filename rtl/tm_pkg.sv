// ============================================================================
// tm_pkg.sv - shared sizes, formats and reset values
// ============================================================================

package tm_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int LANES        = 5;
  localparam int TILES        = 8;
  localparam int LAYERS       = 4;
  localparam int BANKS        = 8;
  localparam int SRAMS        = 16;
  localparam int CAND_DEPTH   = 8;
  localparam int SECTORS      = 64;
  localparam int WORDS        = 256;
  localparam int TILE_CREDITS = 3;
  localparam int TILE_CHAINS  = 6;
  localparam int CORE_CHAINS  = 48;

  // ---------------------------------------------------------------- widths
  localparam int POS_W    = 16;
  localparam int SEED_W   = 96;
  localparam int HIT_W    = 32;
  localparam int WORD_W   = 128;
  localparam int RESULT_W = 64;
  localparam int EVENT_W  = 4;
  localparam int CHI2_W   = 12;
  localparam int RANK_W   = 3;
  localparam int COEF_W   = 12;
  localparam int HITNUM_W = 10;
  localparam int COUNT_W  = 11;

  // ---------------------------------------------------------------- latencies
  localparam int LOOKUP_LAT       = 2;
  localparam int BANK_LAT         = 3;
  localparam int BIST_LAT         = 4;
  localparam int RING_CHAIN_DEPTH = 48;

  // ---------------------------------------------------------------- seed fields
  localparam int SEED_X_LSB   = 0;
  localparam int SEED_Y_LSB   = 16;
  localparam int SEED_TX_LSB  = 32;
  localparam int SEED_TY_LSB  = 48;
  localparam int SEED_Z_LSB   = 64;
  localparam int SEED_TAG_LSB = 80;

  // ---------------------------------------------------------------- hit fields
  localparam int HIT_X_LSB     = 0;
  localparam int HIT_LAYER_LSB = 29;
  localparam int HIT_VALID_BIT = 31;

  // ---------------------------------------------------------------- result fields
  localparam int RES_TAG_LSB    = 0;
  localparam int RES_FOUND_BIT  = 16;
  localparam int RES_OVF_BIT    = 17;
  localparam int RES_CHARGE_BIT = 18;
  localparam int RES_EVERR_BIT  = 19;
  localparam int RES_QOP_LSB    = 20;
  localparam int RES_CHI2_LSB   = 36;
  localparam int RES_RANK_LSB   = 48;
  localparam int RES_EVENT_LSB  = 60;

  // ---------------------------------------------------------------- track descriptor
  typedef struct packed {
    logic [3:0]        trunc;
    logic [15:0]       off3;
    logic [15:0]       hi3;
    logic [15:0]       lo3;
    logic [15:0]       off2;
    logic [15:0]       hi2;
    logic [15:0]       lo2;
    logic [15:0]       off1;
    logic [15:0]       hi1;
    logic [15:0]       lo1;
    logic [15:0]       off0;
    logic [15:0]       hi0;
    logic [15:0]       lo0;
    logic [15:0]       tx;
    logic              skip;
    logic              event_error;
    logic [EVENT_W-1:0] event_num;
    logic [15:0]       tag;
  } desc_t;

  localparam int DESC_W = $bits(desc_t);

  // ---------------------------------------------------------------- ring frames
  localparam logic [1:0] OP_WRITE  = 2'b00;
  localparam logic [1:0] OP_READ   = 2'b01;
  localparam logic [1:0] OP_COMMIT = 2'b10;
  localparam logic [1:0] OP_REPLY  = 2'b11;
  localparam logic [3:0] NODE_TOP  = 4'd0;
  localparam logic [3:0] NODE_ALL  = 4'd15;

  // ---------------------------------------------------------------- register maps
  localparam int TOP_REGS    = 72;
  localparam int TOP_STATUS  = 2;
  localparam int TILE_REGS   = 8;
  localparam int TILE_STATUS = 1;

  localparam int REG_WIN   = 'h00;
  localparam int REG_ZL    = 'h40;
  localparam int REG_TANL  = 'h44;
  localparam int REG_F1    = 'h00;
  localparam int REG_F2    = 'h01;
  localparam int REG_CA    = 'h02;
  localparam int REG_CB    = 'h03;
  localparam int REG_CC    = 'h04;
  localparam int REG_CHI2  = 'h05;
  localparam int REG_SLOPE = 'h06;
  localparam int REG_KQ    = 'h07;

  // Reset values, register 0 in the lowest 16 bits
  localparam logic [TILE_REGS*16-1:0] TILE_RESET = {
    16'h0100,
    16'h5762,
    16'h0FFF,
    16'h0010,
    16'h0FF0,
    16'h0010,
    16'hD555,
    16'h2AAB
  };

  localparam logic [TOP_REGS*16-1:0] TOP_RESET = {
    16'h0000,
    16'hF4D2,
    16'h0B2E,
    16'h0000,
    16'd26000,
    16'd25500,
    16'd23500,
    16'd23000,
    {64{16'h0040}}
  };

  // ---------------------------------------------------------------- TAP
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_SCAN_MODE   = 4'b0010;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0011;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE   = 32'h10C0_1001;

endpackage
