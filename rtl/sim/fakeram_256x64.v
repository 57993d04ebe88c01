// Simulation model of the kit's fakeram_256x64 with its LEF pins.
// A write replaces the word (the kit's model ORs it in). Read data changes only on a read;
// a write returns the inverted old word, so a design that uses read data after a write fails its bench.
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= ~mem[addr_in];
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
