module rfp_return
  import rfp_pkg::*;
(
  // from the slices, slice s lane f at [8s+f] and [48s+6f +: 6]
  input  logic [31:0]  rsp_valid,
  input  logic [191:0] rsp_tag,
  input  logic [31:0]  rsp_hit,

  // to the window, filter f slice s at [4f+s] and [24f+6s +: 6]
  output logic [31:0]  ret_valid,
  output logic [191:0] ret_tag,
  output logic [31:0]  ret_hit
);

endmodule
