// Release counters, ROWS, PROBES[f] and HITS[f]
module rfp_counters
  import rfp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // released row
  input  logic                  step,
  input  logic [FILTERS-1:0]    step_mask,
  input  logic [FILTERS-1:0]    step_hit,

  input  logic                  count_enable,
  input  logic                  count_clear,
  output logic [31:0]           count_rows,
  output logic [32*FILTERS-1:0] count_probes,
  output logic [32*FILTERS-1:0] count_hits
);

  // The increments are registered first to keep the release decision off the adders.
  // A clear drops the increment in flight with it, which reads the same as clearing after it.
  logic               add_row;
  logic [FILTERS-1:0] add_probe;
  logic [FILTERS-1:0] add_hit;
  logic               counted;

  assign counted = step && count_enable;

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      add_row <= 1'b0;
      add_probe <= '0;
      add_hit <= '0;
    end else begin
      add_row <= counted;
      add_probe <= counted ? step_mask : '0;
      add_hit <= counted ? step_hit : '0;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      count_rows <= '0;
      count_probes <= '0;
      count_hits <= '0;
    end else begin
      count_rows <= count_rows + 32'(add_row);
      for (int f = 0; f < FILTERS; f++) begin
        count_probes[32*f +: 32] <= count_probes[32*f +: 32] + 32'(add_probe[f]);
        count_hits[32*f +: 32] <= count_hits[32*f +: 32] + 32'(add_hit[f]);
      end
    end
  end

endmodule
