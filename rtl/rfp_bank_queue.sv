// Collapsing probe queue of one bank, with entry 0 as the head register and
// a thermometer of valid bits. When the head pops, every entry moves down by
// one while each pushed lane is written at the occupancy after the pop plus
// its rank. We first sort the pushed lanes by rank and then place that list
// at the tail, so the late request pins pass only two short AND-OR stages.
module rfp_bank_queue
  import rfp_pkg::*;
#(
  parameter  int DEPTH = QUEUE_DEPTH,
  localparam int PROBE_BITS = 8 + PROBE_POS_BITS + TAG_BITS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // lanes to this bank, lane l rank r at [FILTERS*l + r]
  input  logic [FILTERS-1:0]        push,
  input  logic [FILTERS*FILTERS-1:0] rank_onehot,
  input  logic [FILTERS*PROBE_BITS-1:0] lane_probe,

  input  logic                      pop,

  // head entry
  output logic                      head_valid,
  output logic [2:0]                head_lane,
  output logic [7:0]                head_row,
  output logic [PROBE_POS_BITS-1:0] head_pos,
  output logic [TAG_BITS-1:0]       head_tag
);

  localparam int LANES = FILTERS;
  localparam int ENTRY_BITS = 3 + PROBE_BITS;

  logic [DEPTH-1:0]      valid;
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  // occupancy one-hot, then after the pop
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] tail_after;

  always_comb begin
    tail[0] = ~valid[0];
    for (int k = 1; k < DEPTH; k++) begin
      tail[k] = valid[k-1] & ~valid[k];
    end
  end

  // With a pop the credit of that pop cannot have been spent yet, so the
  // list never reaches the top entry in that cycle.
  always_comb begin
    for (int k = 0; k < DEPTH - 1; k++) begin
      tail_after[k] = pop ? tail[k+1] : tail[k];
    end
    tail_after[DEPTH-1] = ~pop & tail[DEPTH-1];
  end

  // pushed lanes in rank order
  logic [LANES-1:0]      slot_lane [LANES];
  logic [LANES-1:0]      rank_present;
  logic [ENTRY_BITS-1:0] slot [LANES];

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      slot[r] = '0;
      for (int l = 0; l < LANES; l++) begin
        slot_lane[r][l] = push[l] & rank_onehot[LANES*l + r];
        slot[r] = slot[r] | ({ENTRY_BITS{slot_lane[r][l]}} & {3'(l), lane_probe[PROBE_BITS*l +: PROBE_BITS]});
      end
      rank_present[r] = |slot_lane[r];
    end
  end

  // placement at the tail
  logic [DEPTH-1:0]      written;
  logic [ENTRY_BITS-1:0] pushed [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      written[i] = 1'b0;
      pushed[i] = '0;
      for (int r = 0; r <= i && r < LANES; r++) begin
        written[i] = written[i] | (rank_present[r] & tail_after[i-r]);
        pushed[i] = pushed[i] | ({ENTRY_BITS{tail_after[i-r]}} & slot[r]);
      end
    end
  end

  // Entries, one clock gate each. The gate opens on registered state and the
  // pop alone: an entry can change only while it is empty or when the head
  // pops. The request lanes then reach the entry's D pins through a hold
  // multiplexer, inside the gated branch, and never the gate's enable, whose
  // clock pin sits ahead of the branch it drives.
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] open_gate;
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ENTRY_BITS-1:0] entry_next;
    logic [ENTRY_BITS-1:0] stored;

    if (i < DEPTH - 1) begin : g_shift
      assign load[i] = (pop & valid[i+1]) | written[i];
      assign entry_next = valid[i+1] ? entry[i+1] : pushed[i];
    end else begin : g_top
      assign load[i] = written[i];
      assign entry_next = pushed[i];
    end

    assign open_gate[i] = ~valid[i] | pop;

    rfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (open_gate[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (load[i]) begin
        stored <= entry_next;
      end
    end

    assign entry[i] = stored;
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (pop) begin
      valid <= {1'b0, valid[DEPTH-1:1]} | written;
    end else begin
      valid <= valid | written;
    end
  end

  assign head_valid = valid[0];
  assign {head_lane, head_row, head_pos, head_tag} = entry[0];

endmodule
