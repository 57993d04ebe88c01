module rfp_dispatch
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // stage 3 probes
  input  logic         p_valid,
  output logic         p_ready,
  input  logic [7:0]   p_lanes,
  input  logic [103:0] p_block,
  input  logic [191:0] p_pos,
  input  logic [5:0]   p_tag,

  // pops from the slices, slice s bank b at [8s+b]
  input  logic [31:0]  cred_pop,

  // request channel: valid and rank per slice, slice s lane l at [8s+l] and [24s+3l +: 3]
  output logic [31:0]  req_valid,
  output logic [95:0]  req_rank,
  output logic [23:0]  req_bank,
  output logic [63:0]  req_row,
  output logic [191:0] req_pos,
  output logic [47:0]  req_tag
);

endmodule
