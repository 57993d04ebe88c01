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

  // The released row is registered first as the window gives it, and the increments from that
  // register, so that neither the release decision nor the window's head-row mux reaches the
  // adders or the wire to them. A row is counted on the third edge after its release cycle,
  // which is before an APB read that starts after its result transfer can sample a counter.
  // A clear drops the increments in flight with it, which reads the same as clearing after them.
  logic               step_row;
  logic [FILTERS-1:0] step_probe;
  logic [FILTERS-1:0] step_probe_hit;
  logic               add_row;
  logic [FILTERS-1:0] add_probe;
  logic [FILTERS-1:0] add_hit;

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      step_row <= 1'b0;
      add_row <= 1'b0;
      add_probe <= '0;
      add_hit <= '0;
    end else begin
      step_row <= step && count_enable;
      add_row <= step_row;
      add_probe <= step_row ? step_probe : '0;
      add_hit <= step_row ? step_probe_hit : '0;
    end
  end

  always_ff @(posedge clk) begin
    step_probe <= step_mask;
    step_probe_hit <= step_hit;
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
