// Testbench predictor functions for rfp, from the interface document
package rfp_tb_pkg;

  localparam int FILTERS = 8;
  localparam int BLOCKS = 8192;
  localparam int HASH_BITS = 37;

  // descriptor fields: [1:0] column, [14:2] base, [18:15] size_log2
  typedef logic [18:0] desc_t;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ROWS = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h00C;
  localparam logic [11:0] REG_DESC = 12'h020;
  localparam logic [11:0] REG_PROBES = 12'h040;
  localparam logic [11:0] REG_HITS = 12'h044;

  // H3 matrix from xorshift64 (13, 7, 17)
  function automatic logic [HASH_BITS-1:0][63:0] xorshift_rows();
    logic [HASH_BITS-1:0][63:0] rows;
    logic [63:0] x;
    x = 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < HASH_BITS; i++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      rows[i] = x;
    end
    return rows;
  endfunction

  localparam logic [HASH_BITS-1:0][63:0] MATRIX = xorshift_rows();

  function automatic logic [HASH_BITS-1:0] h3(logic [63:0] key);
    /*verilator no_inline_task*/
    logic [HASH_BITS-1:0] h;
    for (int i = 0; i < HASH_BITS; i++) h[i] = ^(key & MATRIX[i]);
    return h;
  endfunction

  function automatic int size_of(desc_t d);
    /*verilator no_inline_task*/
    return (d[18:15] > 13) ? 13 : int'(d[18:15]);
  endfunction

  function automatic logic [12:0] range_mask(desc_t d);
    /*verilator no_inline_task*/
    logic [13:0] one;
    one = 14'd1 << size_of(d);
    return 13'(one - 14'd1);
  endfunction

  function automatic logic [12:0] block_of(desc_t d, logic [HASH_BITS-1:0] h, int f);
    /*verilator no_inline_task*/
    logic [12:0] m;
    m = range_mask(d);
    return (d[14:2] & ~m) | ((h[12:0] ^ 13'(f)) & m);
  endfunction

  function automatic logic bit_test(logic [63:0] word, logic [HASH_BITS-1:0] h);
    /*verilator no_inline_task*/
    return word[h[18:13]] & word[h[24:19]] & word[h[30:25]] & word[h[36:31]];
  endfunction

  function automatic desc_t make_desc(int column, int base, int size_log2);
    /*verilator no_inline_task*/
    desc_t d;
    d[1:0] = 2'(column);
    d[14:2] = 13'(base);
    d[18:15] = 4'(size_log2);
    return d;
  endfunction

  function automatic logic [391:0] make_row(logic [7:0] mask, logic [3:0][63:0] keys, logic [127:0] sideband);
    /*verilator no_inline_task*/
    return {mask, sideband, keys};
  endfunction

  // bank index over the whole unit: slice in [1:0], bank in [4:2]
  function automatic int bank_of(logic [12:0] block);
    /*verilator no_inline_task*/
    return int'(block[4:0]);
  endfunction

  // worked examples of the interface document
  function automatic int self_test();
    /*verilator no_inline_task*/
    int errors;
    logic [HASH_BITS-1:0] h;
    logic [12:0] block;
    errors = 0;
    if (MATRIX[0] != 64'hDC1B77AE0BF34DAD) errors++;
    if (MATRIX[1] != 64'h64F0EEB9026E6076) errors++;
    if (MATRIX[2] != 64'h7B07CE91E5906136) errors++;
    if (MATRIX[36] != 64'h7AC78FB373FFBFF6) errors++;
    h = h3(64'h0123456789ABCDEF);
    if (h != 37'h3DD6B02FB) errors++;
    if (h[18:13] != 6'd24 || h[24:19] != 6'd45 || h[30:25] != 6'd46 || h[36:31] != 6'd7) errors++;
    block = block_of(make_desc(0, 13'h1000, 10), h, 3);
    if (block != 13'h12F8) errors++;
    if (block[1:0] != 2'd0 || block[4:2] != 3'd6 || block[12:5] != 8'h97) errors++;
    if (h3(64'd1) != 37'h4FD3EDD61) errors++;
    if (h3(64'hFFFF_FFFF_FFFF_FFFF) != 37'h838884B26) errors++;
    if (h3(64'd0) != 37'd0) errors++;
    if (range_mask(make_desc(0, 0, 15)) != 13'h1FFF) errors++;
    if (range_mask(make_desc(0, 0, 0)) != 13'h0000) errors++;
    return errors;
  endfunction

endpackage
