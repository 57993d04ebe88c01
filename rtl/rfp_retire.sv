module rfp_retire
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // window allocation and sideband write
  input  logic         alloc_valid,
  input  logic [5:0]   alloc_tag,
  input  logic [7:0]   alloc_mask,
  input  logic         side_write,
  input  logic [5:0]   side_addr,
  input  logic [127:0] side_data,
  output logic         release_row,

  // results, filter f slice s at [4f+s] and [24f+6s +: 6]
  input  logic [31:0]  ret_valid,
  input  logic [191:0] ret_tag,
  input  logic [31:0]  ret_hit,

  // result port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_sideband,
  output logic         res_pass,
  output logic [7:0]   res_hit,

  // clock gate test enable
  input  logic         scan_en,

  // counters, filter f in [32f +: 32]
  input  logic         count_enable,
  input  logic         count_clear,
  output logic [31:0]  count_rows,
  output logic [255:0] count_probes,
  output logic [255:0] count_hits,

  output logic         window_empty
);

endmodule
