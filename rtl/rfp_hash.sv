module rfp_hash
  import rfp_pkg::*;
(
  input  logic [63:0] key,
  output logic [36:0] hash
);

endmodule
