// H3 hash of one key column, the 37 bits in use
module rfp_hash
  import rfp_pkg::*;
(
  input  logic [63:0] key,
  output logic [36:0] hash
);

  for (genvar row = 0; row < HASH_BITS; row++) begin : g_row
    assign hash[row] = ^(key & H3_ROWS[64*row +: 64]);
  end

endmodule
