// Fluorspar-RFP shared sizes and the H3 hash matrix
package rfp_pkg;

  // build option, 4 to 10
  localparam int QUEUE_DEPTH = 4;

  // row and filter sizes
  localparam int FILTERS = 8;
  localparam int COLUMNS = 4;
  localparam int KEY_BITS = 64;
  localparam int SIDEBAND_BITS = 128;
  localparam int ROW_BITS = COLUMNS * KEY_BITS + SIDEBAND_BITS + FILTERS;

  // filter memory
  localparam int SLICES = 4;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int BLOCK_BITS = 64;
  localparam int ADDR_BITS = 13;
  localparam int SIZE_BITS = 4;

  // hash and probe
  localparam int HASH_BITS = 37;
  localparam int POS_BITS = 6;
  localparam int PROBE_POS_BITS = 4 * POS_BITS;

  // window
  localparam int WINDOW = 64;
  localparam int TAG_BITS = 6;

  // credit counter width, enough for QUEUE_DEPTH
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  // Row i of the H3 matrix is the i-th output of xorshift64 (13, 7, 17) from the seed below.
  localparam logic [63:0] H3_SEED = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [HASH_BITS*64-1:0] h3_matrix();
    logic [63:0] state;
    logic [HASH_BITS*64-1:0] rows;
    state = H3_SEED;
    rows = '0;
    for (int i = 0; i < HASH_BITS; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      rows[i*64 +: 64] = state;
    end
    return rows;
  endfunction

  localparam logic [HASH_BITS*64-1:0] H3_ROWS = h3_matrix();

endpackage
