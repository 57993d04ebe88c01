// Slice-wide grant stage. A slice returns one result per filter lane a cycle,
// so the banks whose heads ask with probes of one filter compete under that
// filter's rotating priority, and at most one of them is granted. The bank
// granted last takes the lowest priority of its filter from then on.
module rfp_grant
  import rfp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // head of each bank, bank b lane at [3b +: 3]
  input  logic [BANKS-1:0]         ask,
  input  logic [BANKS*3-1:0]       head_lane,

  // filter f bank b at [BANKS*f + b]
  output logic [FILTERS*BANKS-1:0] grant,
  output logic [BANKS-1:0]         granted
);

  logic [BANKS-1:0]   after_last [FILTERS];
  logic [FILTERS-1:0] lane_onehot [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int f = 0; f < FILTERS; f++) begin
        lane_onehot[b][f] = head_lane[3*b +: 3] == 3'(f);
      end
    end
  end

  // The priority of a filter is kept as the set of banks after the one it
  // granted last. Those banks come first, and each group goes in bank order.
  logic [BANKS-1:0] ahead [FILTERS][BANKS];

  always_comb begin
    for (int f = 0; f < FILTERS; f++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < BANKS; k++) begin
          if (k < b) begin
            ahead[f][b][k] = after_last[f][k] | ~after_last[f][b];
          end else begin
            ahead[f][b][k] = after_last[f][k] & ~after_last[f][b];
          end
        end
      end
    end
  end

  // Bank k blocks bank b when its head holds the same filter and comes first
  // in that filter's order. This depends on registers alone, so the asks
  // reach the SRAM enables through one AND-OR.
  logic [BANKS-1:0] blocks [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < BANKS; k++) begin
        blocks[b][k] = 1'b0;
        for (int f = 0; f < FILTERS; f++) begin
          blocks[b][k] = blocks[b][k] | (lane_onehot[b][f] & lane_onehot[k][f] & ahead[f][b][k]);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      granted[b] = ask[b] & ~|(ask & blocks[b]);
    end
  end

  always_comb begin
    for (int f = 0; f < FILTERS; f++) begin
      for (int b = 0; b < BANKS; b++) begin
        grant[BANKS*f + b] = granted[b] & lane_onehot[b][f];
      end
    end
  end

  // rotate
  for (genvar f = 0; f < FILTERS; f++) begin : g_filter
    logic [BANKS-1:0] win;
    logic [BANKS-1:0] win_below;

    assign win = grant[BANKS*f +: BANKS];

    always_comb begin
      for (int k = 0; k < BANKS; k++) begin
        win_below[k] = |(win & BANKS'((1 << k) - 1));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        after_last[f] <= '0;
      end else if (|win) begin
        after_last[f] <= win_below;
      end
    end
  end

endmodule
