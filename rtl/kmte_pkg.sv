// ============================================================================
// kmte_pkg.sv : common sizes, opcodes and field positions
// ============================================================================

package kmte_pkg;

  // Array and buffer sizes
  localparam int ROWS           = 4;
  localparam int COLS           = 4;
  localparam int TILES          = 8;
  localparam int BUF_DEPTH      = 256;
  localparam int VN_ROWS        = BUF_DEPTH / ROWS;
  localparam int VN_SLOTS       = VN_ROWS * COLS;
  localparam int OB_SUMS        = 256;
  localparam int OB_HALF_SUMS   = OB_SUMS / 2;
  localparam int OVN_ROWS_HALF  = OB_HALF_SUMS / ROWS;
  localparam int OVN_SLOTS_HALF = OVN_ROWS_HALF * COLS;
  localparam int IN_DEPTH       = 8;

  // Descriptor opcodes
  localparam logic [2:0] OP_SET_W   = 3'b000;
  localparam logic [2:0] OP_SET_I   = 3'b001;
  localparam logic [2:0] OP_SET_O   = 3'b010;
  localparam logic [2:0] OP_STREAM  = 3'b011;
  localparam logic [2:0] OP_WRITE   = 3'b100;
  localparam logic [2:0] OP_LOAD    = 3'b101;
  localparam logic [2:0] OP_ACT     = 3'b110;
  localparam logic [2:0] OP_MAP     = 3'b111;

  // Descriptor engines, bit positions of desc_ready
  localparam int ENG_STREAM = 0;
  localparam int ENG_DRAIN  = 1;
  localparam int ENG_MAP    = 2;

  // Packet types
  localparam logic [7:0] PKT_CONFIG = 8'h01;
  localparam logic [7:0] PKT_LOAD   = 8'h02;
  localparam logic [7:0] PKT_RESULT = 8'h03;

  // Status codes
  localparam logic [3:0] ERR_NONE     = 4'd0;
  localparam logic [3:0] ERR_TYPE     = 4'd1;
  localparam logic [3:0] ERR_LENGTH   = 4'd2;
  localparam logic [3:0] ERR_OPCODE   = 4'd3;
  localparam logic [3:0] ERR_FIELD    = 4'd4;
  localparam logic [3:0] ERR_CAPACITY = 4'd5;
  localparam logic [3:0] ERR_LOAD     = 4'd6;
  localparam logic [3:0] ERR_REFUSED  = 4'd7;

endpackage
