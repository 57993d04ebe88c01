module rfp_probe_gen
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // stage 1 in, hashed
  input  logic         s1_valid,
  output logic         s1_ready,
  input  logic [147:0] s1_hash,
  input  logic [7:0]   s1_mask,
  input  logic [5:0]   s1_tag,

  // descriptor f in [19f +: 19]: column [1:0], base [14:2], size_log2 [18:15]
  input  logic [151:0] descriptors,

  // stage 3 probes, lane f in [W*f +: W]
  output logic         p_valid,
  input  logic         p_ready,
  output logic [7:0]   p_lanes,
  output logic [103:0] p_block,
  output logic [191:0] p_pos,
  output logic [5:0]   p_tag
);

endmodule
