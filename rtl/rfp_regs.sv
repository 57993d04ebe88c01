module rfp_regs
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // register access from the APB crossing, read data two cycles after the strobe
  input  logic         reg_strobe,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // clock gate test enable
  input  logic         scan_en,

  output logic [151:0] descriptors,
  output logic         count_enable,
  output logic         count_clear,

  input  logic [31:0]  count_rows,
  input  logic [255:0] count_probes,
  input  logic [255:0] count_hits,
  input  logic         ins_busy,
  input  logic         idle
);

endmodule
