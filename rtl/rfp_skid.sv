// Elastic pipeline stage with a skid register and a registered ready
module rfp_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             load;

  // The input is taken whenever the skid register is free, so a stall reaches
  // the stage above one cycle late and the skid register catches that row.
  assign in_ready = ~skid_valid;
  assign load = out_ready | ~out_valid;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= ~load | skid_valid | in_valid;
      skid_valid <= ~load & (skid_valid | in_valid);
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
