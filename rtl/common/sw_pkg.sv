package sw_pkg;

  // datapath widths
  localparam int VECTOR_WIDTH = 128;
  localparam int SCALAR_WIDTH = 32;

  // buffer depths
  localparam int INPUT_DEPTH = 5;
  localparam int LOCAL_DEPTH = 8;

  // cluster shape
  localparam int TILES = 8;
  localparam int CHANNELS = 4;
  localparam int TILE_CHAINS = 16;
  localparam int TOP_CHAINS = 12;

  // switch port order
  localparam int PORTS = 5;
  localparam int PORT_NORTH = 0;
  localparam int PORT_EAST = 1;
  localparam int PORT_SOUTH = 2;
  localparam int PORT_WEST = 3;
  localparam int PORT_LOCAL = 4;

  // route codes: input index plus one, zero for none
  localparam logic [2:0] ROUTE_NONE = 3'd0;
  localparam logic [2:0] ROUTE_NORTH = 3'd1;
  localparam logic [2:0] ROUTE_EAST = 3'd2;
  localparam logic [2:0] ROUTE_SOUTH = 3'd3;
  localparam logic [2:0] ROUTE_WEST = 3'd4;
  localparam logic [2:0] ROUTE_LOCAL = 3'd5;

  // tensor buffer addressing
  localparam int BUFFER_ADDRESS_WIDTH = 10;
  localparam int BANKS = 4;
  localparam int ROW_ADDRESS_WIDTH = 7;

  // configuration ring
  localparam int REGISTER_ADDRESS_WIDTH = 6;
  localparam int TILE_ID_WIDTH = 3;

  // tile register indices
  localparam logic [5:0] REG_VECTOR_ROUTE = 6'h00;
  localparam logic [5:0] REG_SCALAR_ROUTE = 6'h08;
  localparam logic [5:0] REG_WRITE_PROGRAM = 6'h10;
  localparam logic [5:0] REG_READ_PROGRAM = 6'h18;
  localparam logic [5:0] REG_CONTROL = 6'h20;
  localparam logic [5:0] REG_BUDGET = 6'h21;
  localparam logic [5:0] REG_COMMAND = 6'h22;
  localparam logic [5:0] REG_STATUS = 6'h23;

  typedef struct packed {
    logic [9:0] count2;
    logic [9:0] count1;
    logic [9:0] count0;
    logic [9:0] stride2;
    logic [9:0] stride1;
    logic [9:0] stride0;
    logic [9:0] offset;
    logic [9:0] base;
  } program_t;

endpackage
