module rfp_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n,
  output logic slice_rst_n,
  output logic run,
  output logic in_reset
);

endmodule
