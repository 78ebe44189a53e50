package orinoco_pkg;

  // block geometry
  localparam int TILES = 8;
  // Lanes per tile, 2 to 4. The tiles are hardened at this value and take no
  // override from the top, so both levels read it here.
  localparam int LANES = 3;
  localparam int WINDOW_ENTRIES = 2048;
  localparam int WINDOW_WORDS = WINDOW_ENTRIES / 2;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = WINDOW_WORDS / BANKS;
  localparam int ROW_BITS = 12;
  localparam int ENTRY_BITS = 11;
  localparam int COUNT_BITS = 29;

  // scan chains
  localparam int TILE_CHAINS = 8;
  localparam int TOP_CLK_CHAINS = 16;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CLK_CHAINS + 1;

  // credit depths across the spine
  localparam int GATHER_DEPTH = 8;
  localparam int POINTER_DEPTH = 8;
  localparam int RESULT_DEPTH = 8;

  // accumulator interleave
  localparam int ACC_SLOTS = 4;

  // arithmetic pipeline depths
  localparam int MUL_STAGES = 3;
  localparam int ADD_STAGES = 3;

  // work fields
  localparam logic [2:0] FIELD_BASE = 3'd0;
  localparam logic [2:0] FIELD_ROWS = 3'd1;
  localparam logic [2:0] FIELD_NNZ = 3'd2;
  localparam logic [2:0] FIELD_FIRST_ROW = 3'd3;
  localparam logic [2:0] FIELD_DIAG = 3'd4;
  localparam logic [2:0] FIELD_END_ROW = 3'd5;
  localparam logic [2:0] FIELD_END_NNZ = 3'd6;

  // fix-up piece kinds
  localparam logic PIECE_HEAD = 1'b0;
  localparam logic PIECE_CARRY = 1'b1;

  // register indices
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_ROWS = 4'd1;
  localparam logic [3:0] REG_FIRST_ROW = 4'd2;
  localparam logic [3:0] REG_CONTROL = 4'd3;
  localparam logic [3:0] REG_STATUS = 4'd4;
  localparam logic [3:0] REG_BLOCK_ROWS = 4'd5;
  localparam logic [3:0] REG_BLOCK_FIRST_ROW = 4'd6;

  localparam logic [31:0] FP32_NAN = 32'h7FC00000;
  localparam logic [31:0] FP32_NEG_ZERO = 32'h80000000;

endpackage
