// Result crossbar, slice-major lanes to filter-major lanes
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

  for (genvar filter = 0; filter < FILTERS; filter++) begin : g_filter
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign ret_valid[SLICES*filter + slice] = rsp_valid[FILTERS*slice + filter];
      assign ret_hit[SLICES*filter + slice] = rsp_hit[FILTERS*slice + filter];
      assign ret_tag[TAG_BITS*(SLICES*filter + slice) +: TAG_BITS] = rsp_tag[TAG_BITS*(FILTERS*slice + filter) +: TAG_BITS];
    end
  end

endmodule
