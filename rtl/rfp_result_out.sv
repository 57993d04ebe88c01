// Two-entry result output, the port register and one skid register.
// res_ready only reaches the load enables and the two valid flags, and the retire unit
// releases a row only while the registered skid_free flag is set. A row that arrives while
// the port register is held goes to the skid register, so a low res_ready never drops a row.
module rfp_result_out
  import rfp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // released row from the window
  input  logic                     load,
  input  logic [SIDEBAND_BITS-1:0] load_sideband,
  input  logic                     load_pass,
  input  logic [FILTERS-1:0]       load_hit,
  output logic                     skid_free,

  // result port
  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [SIDEBAND_BITS-1:0] res_sideband,
  output logic                     res_pass,
  output logic [FILTERS-1:0]       res_hit
);

  logic                     skid_valid;
  logic [SIDEBAND_BITS-1:0] skid_sideband;
  logic                     skid_pass;
  logic [FILTERS-1:0]       skid_hit;

  // valid flags
  logic skid_fill;

  assign skid_fill = !res_ready && (skid_valid || (load && res_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_free <= 1'b1;
    end else begin
      res_valid <= skid_valid || load || (res_valid && !res_ready);
      skid_valid <= skid_fill;
      skid_free <= !skid_fill;
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (res_ready || !res_valid) begin
      if (skid_valid) begin
        res_sideband <= skid_sideband;
        res_pass <= skid_pass;
        res_hit <= skid_hit;
      end else begin
        res_sideband <= load_sideband;
        res_pass <= load_pass;
        res_hit <= load_hit;
      end
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (!res_ready && !skid_valid) begin
      skid_sideband <= load_sideband;
      skid_pass <= load_pass;
      skid_hit <= load_hit;
    end
  end

endmodule
