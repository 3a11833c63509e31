package oropesa_pkg;

  // Frame geometry
  localparam int MAX_WIDTH = 1600;
  localparam int MAX_HEIGHT = 2044;
  localparam int COORD_BITS = 11;

  // Motion search
  localparam int BLOCK_W = 16;
  localparam int BLOCK_H = 4;
  localparam int SEARCH_DX_MIN = -10;
  localparam int SEARCH_DX_MAX = 9;
  localparam int SEARCH_DY_MIN = -2;
  localparam int SEARCH_DY_MAX = 1;
  localparam int NUM_CANDIDATES = 80;
  localparam int CENTER_X_LIMIT = 32;
  localparam int SAD_BITS = 14;
  localparam int MV_X_BITS = 7;
  localparam int MV_Y_BITS = 3;

  // Register map (byte addresses)
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_WIDTH = 8'h08;
  localparam logic [7:0] REG_HEIGHT = 8'h0C;
  localparam logic [7:0] REG_RAW_BASE = 8'h10;
  localparam logic [7:0] REG_LUMA_BASE = 8'h14;
  localparam logic [7:0] REG_COEF = 8'h18;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h1C;
  localparam logic [7:0] REG_ID = 8'h20;

  localparam logic [31:0] BLOCK_ID = 32'h4F49_0100;

  // AXI identifiers
  localparam logic [3:0] AXI_ID_WRITE = 4'd0;
  localparam logic [3:0] AXI_ID_REF_ROWS = 4'd2;
  localparam logic [3:0] AXI_ID_BLOCKS = 4'd3;

endpackage
