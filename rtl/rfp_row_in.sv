module rfp_row_in
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,

  // row port
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [391:0] row_data,

  // window allocation
  input  logic         release_row,
  output logic         alloc_valid,
  output logic [5:0]   alloc_tag,
  output logic [7:0]   alloc_mask,

  // sideband write
  output logic         side_write,
  output logic [5:0]   side_addr,
  output logic [127:0] side_data,

  // stage 1 to the hash
  output logic         s1_valid,
  input  logic         s1_ready,
  output logic [255:0] s1_keys,
  output logic [7:0]   s1_mask,
  output logic [5:0]   s1_tag,

  output logic         idle
);

endmodule
