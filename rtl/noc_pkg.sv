// Porthcawl-NOC shared definitions

package noc_pkg;

  // sizes
  localparam int FLIT_W = 64;
  localparam int VC_COUNT = 2;
  localparam int PORT_COUNT = 5;
  localparam int TILE_SCAN_CHAINS = 24;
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

  // legal crossbar turns under XY routing, one bit per output port
  function automatic logic [PORT_COUNT-1:0] turn_mask(int input_port);
    case (input_port)
      PORT_N: return 5'b10100;
      PORT_E: return 5'b11101;
      PORT_S: return 5'b10001;
      PORT_W: return 5'b10111;
      default: return 5'b01111;
    endcase
  endfunction

  // turns numbered input by input, outputs in port order
  function automatic int turn_base(int input_port);
    int base;
    base = 0;
    for (int i = 0; i < input_port; i++) begin
      base += $countones(turn_mask(i));
    end
    return base;
  endfunction

  localparam int TURN_COUNT = turn_base(PORT_COUNT);

  function automatic int turn_input(int turn);
    int input_port;
    input_port = 0;
    for (int i = 1; i < PORT_COUNT; i++) begin
      if (turn >= turn_base(i)) begin
        input_port = i;
      end
    end
    return input_port;
  endfunction

  function automatic int turn_output(int turn);
    logic [PORT_COUNT-1:0] mask;
    int rank;
    int output_port;
    mask = turn_mask(turn_input(turn));
    rank = turn - turn_base(turn_input(turn));
    output_port = 0;
    for (int o = 0; o < PORT_COUNT; o++) begin
      if (mask[o]) begin
        if (rank == 0) begin
          output_port = o;
        end
        rank--;
      end
    end
    return output_port;
  endfunction

  // turns that feed one output port
  function automatic int feed_count(int output_port);
    int count;
    count = 0;
    for (int t = 0; t < TURN_COUNT; t++) begin
      if (turn_output(t) == output_port) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int feed_turn(int output_port, int feed);
    int rank;
    int turn;
    rank = feed;
    turn = 0;
    for (int t = 0; t < TURN_COUNT; t++) begin
      if (turn_output(t) == output_port) begin
        if (rank == 0) begin
          turn = t;
        end
        rank--;
      end
    end
    return turn;
  endfunction

endpackage
