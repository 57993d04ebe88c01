module rfp_install
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,

  // install port
  input  logic         ins_valid,
  output logic         ins_ready,
  input  logic [63:0]  ins_block,
  input  logic [12:0]  ins_addr,

  // write lanes, one valid per slice
  output logic [3:0]   wr_valid,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_row,
  output logic [63:0]  wr_block,
  input  logic [3:0]   wr_done,

  output logic         busy
);

endmodule
