module rfp_slice
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // probe lanes, lane l in bits [W*l +: W]
  input  logic [7:0]   req_valid,
  input  logic [23:0]  req_bank,
  input  logic [63:0]  req_row,
  input  logic [191:0] req_pos,
  input  logic [47:0]  req_tag,
  input  logic [23:0]  req_rank,

  // one pop pulse per bank
  output logic [7:0]   cred_pop,

  // result lanes, lane f carries filter f
  output logic [7:0]   rsp_valid,
  output logic [47:0]  rsp_tag,
  output logic [7:0]   rsp_hit,

  // install write
  input  logic         wr_valid,
  input  logic [2:0]   wr_bank,
  input  logic [7:0]   wr_row,
  input  logic [63:0]  wr_block,
  output logic         wr_done,

  // scan, stitched after synthesis
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
