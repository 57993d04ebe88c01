// four position bits of one block, all set for a hit
module rfp_bit_test
  import rfp_pkg::*;
(
  input  logic [BLOCK_BITS-1:0]     word,
  input  logic [PROBE_POS_BITS-1:0] pos,
  output logic                      hit
);

  logic [3:0] picked;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      picked[p] = word[pos[POS_BITS*p +: POS_BITS]];
    end
  end

  assign hit = &picked;

endmodule
