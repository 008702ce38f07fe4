package bge_pkg;

  // array size
  localparam int TILE_COLUMNS = 4;
  localparam int TILE_ROWS = 4;
  localparam int PE_ROWS = 8;
  localparam int PE_COLUMNS = 2 * TILE_COLUMNS;
  localparam int TILE_PE_ROWS = 2;
  localparam int TILE_PE_COLUMNS = 2;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = PE_COLUMNS + 3;

  // gradient lane tag
  localparam int GRAD_TAG_BITS = 6;
  localparam int GRAD_VALID = 0;
  localparam int GRAD_DG = 1;
  localparam int GRAD_WG = 2;
  localparam int GRAD_FIRST = 3;
  localparam int GRAD_LAST = 4;
  localparam int GRAD_SWAP = 5;

  // activation lane tag
  localparam int ACT_TAG_BITS = 5;
  localparam int ACT_VALID = 0;
  localparam int ACT_WEIGHT = 1;
  localparam int ACT_ROW_LSB = 2;

  // buffers and banks
  localparam int BUFFER_ROWS = 256;
  localparam int BANK_BLOCKS = 16;
  localparam int BLOCK_WORDS = 16;

  // ring
  localparam int RING_BITS = 48;
  localparam logic [31:0] RING_ID = 32'h4247_4531;

endpackage
