// Each lane of the row in the probe register that is still pending is sent when its
// rank (the number of earlier pending lanes of the row to the same bank) is below that
// bank's credit count. Sent lanes are marked in a mask, and the row leaves once no
// lane is left. The dispatch register always loads and drives the request channel.
module rfp_dispatch
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // stage 3 probes
  input  logic         p_valid,
  output logic         p_ready,
  input  logic [7:0]   p_lanes,
  input  logic [103:0] p_block,
  input  logic [191:0] p_pos,
  input  logic [5:0]   p_tag,

  // pops from the slices, slice s bank b at [8s+b]
  input  logic [31:0]  cred_pop,

  // request channel: valid and rank per slice, slice s lane l at [8s+l] and [24s+3l +: 3]
  output logic [31:0]  req_valid,
  output logic [95:0]  req_rank,
  output logic [23:0]  req_bank,
  output logic [63:0]  req_row,
  output logic [191:0] req_pos,
  output logic [47:0]  req_tag
);

  localparam int LANES = FILTERS;
  localparam int QUEUES = SLICES * BANKS;
  localparam int QUEUE_BITS = $clog2(QUEUES);
  localparam int RANK_BITS = $clog2(LANES);
  localparam int WANT_BITS = $clog2(LANES + 1);
  localparam int COUNT_BITS = (CREDIT_BITS > WANT_BITS) ? CREDIT_BITS : WANT_BITS;

  // lane fields, queue index 8 * slice + bank
  logic [1:0]            lane_slice [LANES];
  logic [QUEUE_BITS-1:0] lane_queue [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_slice[lane] = p_block[ADDR_BITS*lane +: 2];
    assign lane_queue[lane] = {p_block[ADDR_BITS*lane +: 2], p_block[ADDR_BITS*lane + 2 +: 3]};
  end

  // pending lanes and their ranks
  // The rank is built as a thermometer (bit j set when at least j earlier pending
  // lanes go to the same queue), so the credit check is a bitwise compare against the
  // selected credit decoded the same way, which is shallower than a popcount and a
  // magnitude compare.
  logic [LANES-1:0]     sent;
  logic [LANES-1:0]     pending;
  logic [LANES-1:0]     rank_steps [LANES];
  logic [RANK_BITS-1:0] rank [LANES];

  assign pending = {LANES{p_valid}} & p_lanes & ~sent;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank_steps[lane] = LANES'(1);
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (pending[earlier] && lane_queue[earlier] == lane_queue[lane]) begin
          rank_steps[lane] = {rank_steps[lane][LANES-2:0], 1'b1};
        end
      end
      rank[lane] = '0;
      for (int step = 1; step < LANES; step++) begin
        if (rank_steps[lane][step]) begin
          rank[lane] = RANK_BITS'(step);
        end
      end
    end
  end

  // credits
  // The pops from the slices are registered once, in returned, and a returned
  // credit is available to the check in that same cycle, which keeps the credit
  // loop at four cycles.
  logic [QUEUES-1:0]      returned;
  logic [CREDIT_BITS-1:0] credit [QUEUES];
  logic [CREDIT_BITS-1:0] available [QUEUES];

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      available[queue] = credit[queue] + CREDIT_BITS'(returned[queue]);
    end
  end

  // credit check
  logic [LANES-1:0] credit_steps [LANES];
  logic [LANES-1:0] send;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int step = 0; step < LANES; step++) begin
        credit_steps[lane][step] = COUNT_BITS'(available[lane_queue[lane]]) > COUNT_BITS'(step);
      end
      send[lane] = pending[lane] & ((rank_steps[lane] & ~credit_steps[lane]) == '0);
    end
  end

  assign p_ready = (pending & ~send) == '0;

  // The sent mask clears whenever the row leaves, and p_ready is high while the
  // probe register is empty, so it needs no reset of its own.
  always_ff @(posedge clk) begin
    sent <= p_ready ? '0 : (sent | send);
  end

  // credit counters
  // Lanes to one queue are sent in rank order, so a queue spends one credit for each
  // pending lane, or all of them when it has fewer credits than lanes. Counting from
  // the pending lanes rather than from send keeps the update beside the credit check
  // instead of behind it.
  logic [WANT_BITS-1:0]   want [QUEUES];
  logic [QUEUES-1:0]      drained;
  logic [CREDIT_BITS-1:0] credit_next [QUEUES];

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      want[queue] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        want[queue] = want[queue] + WANT_BITS'(pending[lane] & (lane_queue[lane] == QUEUE_BITS'(queue)));
      end
      drained[queue] = COUNT_BITS'(want[queue]) >= COUNT_BITS'(available[queue]);
      if (drained[queue]) begin
        credit_next[queue] = '0;
      end else begin
        credit_next[queue] = available[queue] - CREDIT_BITS'(want[queue]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= cred_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (!rst_n) begin
        credit[queue] <= CREDIT_BITS'(QUEUE_DEPTH);
      end else begin
        credit[queue] <= credit_next[queue];
      end
    end
  end

  // dispatch register
  logic [RANK_BITS*LANES-1:0] lane_rank;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!rst_n) begin
          req_valid[LANES*slice + lane] <= 1'b0;
        end else begin
          req_valid[LANES*slice + lane] <= send[lane] & (lane_slice[lane] == 2'(slice));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rank[RANK_BITS*lane +: RANK_BITS] <= rank[lane];
      req_bank[3*lane +: 3] <= p_block[ADDR_BITS*lane + 2 +: 3];
      req_row[8*lane +: 8] <= p_block[ADDR_BITS*lane + 5 +: 8];
      req_tag[TAG_BITS*lane +: TAG_BITS] <= p_tag;
    end
    req_pos <= p_pos;
  end

  assign req_rank = {SLICES{lane_rank}};

endmodule
