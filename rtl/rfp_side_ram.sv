// one 64x64 1R1W sideband register file
module rfp_side_ram (
  input  logic        clk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
