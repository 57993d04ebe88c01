module rfp_apb
  import rfp_pkg::*;
(
  // APB side
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // core side
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_in_reset,
  output logic         reg_strobe,
  output logic         reg_write,
  output logic [11:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [31:0]  reg_rdata
);

endmodule
