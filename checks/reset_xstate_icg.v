// Four-state model of the kit's ICGx1_ASAP7_75t_L for Icarus
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  // latch open while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule
