package cfm_pkg;

  // Table size
  parameter int WAYS = 5;
  parameter int BUCKETS = 512;
  parameter int BUCKET_BITS = 9;
  parameter int MACROS = 2 * WAYS + 2;
  parameter int OCCUPANCY_BITS = $clog2(WAYS + 1);

  // Beat fields
  parameter int SIG_BITS = 24;
  parameter int POS_BITS = 11;
  parameter int VEC_BITS = 12;
  parameter int FRAME_BITS = 18;
  parameter int LIMIT_BITS = 11;
  parameter int COUNT_BITS = 24;

  // Grid of 16 rows by 32 cells
  parameter int CELL_BITS = 9;
  parameter int CELLS = 512;

  // Macro words
  parameter int ENTRY_BITS = 64;
  parameter int GRID_WORD_BITS = 32;

  // Output FIFO
  parameter int FIFO_DEPTH = 16;

  // Configuration defaults
  parameter logic [LIMIT_BITS-1:0] LIMIT_X_DEFAULT = 11'd32;
  parameter logic [LIMIT_BITS-1:0] LIMIT_Y_DEFAULT = 11'd32;
  parameter logic [LIMIT_BITS-1:0] AGREE_DEFAULT = 11'd8;

  function automatic logic [BUCKET_BITS-1:0] bucket_of(input logic [SIG_BITS-1:0] signature);
    return signature[8:0] ^ signature[17:9] ^ {3'b000, signature[23:18]};
  endfunction

  function automatic logic [CELL_BITS-1:0] cell_of(input logic [POS_BITS-1:0] x, input logic [POS_BITS-1:0] y);
    return {y[10:7], x[10:6]};
  endfunction

endpackage
