// Porthcawl-NOC shared definitions

package noc_pkg;

  // sizes
  localparam int FLIT_W = 64;
  localparam int VC_COUNT = 2;
  localparam int PORT_COUNT = 5;
  localparam int TILE_SCAN_CHAINS = 20;
  localparam int TOP_OWN_SCAN_CHAINS = 8;
  localparam int TILE_COUNT = 8;

  // port index
  localparam int PORT_N = 0;
  localparam int PORT_E = 1;
  localparam int PORT_S = 2;
  localparam int PORT_W = 3;
  localparam int PORT_L = 4;

  // virtual channels
  localparam logic VC_REQUEST = 1'b0;
  localparam logic VC_RESPONSE = 1'b1;

  // flit type: bit 0 marks a head, bit 1 a tail
  localparam logic [1:0] TYPE_BODY = 2'b00;
  localparam logic [1:0] TYPE_HEAD = 2'b01;
  localparam logic [1:0] TYPE_TAIL = 2'b10;
  localparam logic [1:0] TYPE_HEAD_TAIL = 2'b11;

  // opcodes
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ_DATA = 3'd2;
  localparam logic [2:0] OP_WRITE_ACK = 3'd3;
  localparam logic [2:0] OP_ERROR = 3'd4;

  // head flit field positions
  localparam int HEAD_DEST_LSB = 0;
  localparam int HEAD_SRC_LSB = 3;
  localparam int HEAD_OPCODE_LSB = 6;
  localparam int HEAD_LENGTH_LSB = 9;
  localparam int HEAD_TAG_LSB = 12;
  localparam int HEAD_ADDR_LSB = 20;
  localparam int HEAD_GEN_LSB = 60;
  localparam int ADDR_W = 40;
  localparam int PAGE_W = 28;
  localparam int GEN_W = 4;

  // violation reasons
  localparam logic [2:0] REASON_FRAMING = 3'd1;
  localparam logic [2:0] REASON_CLASS = 3'd2;
  localparam logic [2:0] REASON_SOURCE = 3'd3;
  localparam logic [2:0] REASON_SELF = 3'd4;
  localparam logic [2:0] REASON_BOUNDARY = 3'd5;
  localparam logic [2:0] REASON_NO_ENTRY = 3'd6;
  localparam logic [2:0] REASON_RATE = 3'd7;

endpackage
