// Simulation model of the kit's fakeregfile_64x64 with the 1R1W pins of its LEF and Liberty.
// A read of the word written at the same edge returns the inverted old word, so a design that
// relies on either value fails its bench.
module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in)
      rdata_out <= ~mem[raddr_in];
    else if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
