package tde_pkg;

  // sizing
  localparam int GLCM_LANES = 2;
  localparam int PATCH_SIZE = 64;
  localparam int PAIR_BEATS = 2048;
  localparam int REF_WORDS = 512;
  localparam int LEVELS = 32;

  // scan chains per shift group
  localparam int SCAN_CHAINS_GLCM = 8;
  localparam int SCAN_CHAINS_TOP = 8;
  localparam int SCAN_CHAINS = SCAN_CHAINS_TOP + 4 * SCAN_CHAINS_GLCM;

  // broadcast beat, per patch: current pixels c, c+1 and the row above at c-1 .. c+2
  localparam int BC_PATCH_BITS = 30;
  localparam int BC_TEST_LSB = 0;
  localparam int BC_REF_LSB = 30;
  localparam int BC_ROW_LSB = 60;
  localparam int BC_COLPAIR_LSB = 66;
  localparam int BC_BITS = 71;

  // memory BIST command bus
  localparam int BIST_CMD_BITS = 16;
  localparam int BIST_ACTIVE = 0;
  localparam int BIST_EN = 1;
  localparam int BIST_OP_LSB = 2;
  localparam int BIST_PORT = 4;
  localparam int BIST_BACKGROUND = 5;
  localparam int BIST_ADDR_LSB = 6;
  localparam int BIST_CLEAR = 15;

  localparam logic [1:0] BIST_OP_IDLE = 2'd0;
  localparam logic [1:0] BIST_OP_WRITE = 2'd1;
  localparam logic [1:0] BIST_OP_READ = 2'd2;
  localparam logic [1:0] BIST_OP_SIGNATURE = 2'd3;

  // collar signature
  localparam logic [15:0] MISR_TAPS = 16'h002D;

  function automatic logic [15:0] misr_step(input logic [15:0] signature, input logic [15:0] slice);
    return {signature[14:0], 1'b0} ^ (MISR_TAPS & {16{signature[15]}}) ^ slice;
  endfunction

  // features: ten words a partition, five a matrix
  localparam int FEAT_WORDS = 10;
  localparam int DESC_WORDS = 49;

  // descriptor header
  localparam logic [7:0] DESC_VERSION = 8'h01;

  // bank hash: bin {i, j} -> bank and word address
  function automatic logic bank_of(input logic [4:0] i, input logic [4:0] j);
    return i[0] ^ j[4] ^ j[3] ^ j[0];
  endfunction

  function automatic logic [8:0] word_of(input logic [4:0] i, input logic [4:0] j);
    return {i, j[4:1]};
  endfunction

  function automatic logic [9:0] bin_of(input logic bank, input logic [8:0] word);
    logic [4:0] i;
    logic [4:0] j;
    i = word[8:4];
    j = {word[3:0], bank ^ word[4] ^ word[3] ^ word[2]};
    return {i, j};
  endfunction

endpackage
