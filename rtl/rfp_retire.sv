// Retire window. Each of the 64 entries holds a row's filter mask, pending mask and hit mask,
// results clear pending bits and record hits, and the head row leaves in tag order through the
// two-entry result output once its pending mask is empty. A registered done flag per entry
// keeps the release decision, which steers the SRAM read address, down to a one-hot select.
// The sideband SRAMs are read one cycle ahead, at the address of the next cycle's head.
module rfp_retire
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // window allocation and sideband write
  input  logic         alloc_valid,
  input  logic [5:0]   alloc_tag,
  input  logic [7:0]   alloc_mask,
  input  logic         side_write,
  input  logic [5:0]   side_addr,
  input  logic [127:0] side_data,
  output logic         release_row,

  // results, filter f slice s at [4f+s] and [24f+6s +: 6]
  input  logic [31:0]  ret_valid,
  input  logic [191:0] ret_tag,
  input  logic [31:0]  ret_hit,

  // result port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_sideband,
  output logic         res_pass,
  output logic [7:0]   res_hit,

  // clock gate test enable
  input  logic         scan_en,

  // counters, filter f in [32f +: 32]
  input  logic         count_enable,
  input  logic         count_clear,
  output logic [31:0]  count_rows,
  output logic [255:0] count_probes,
  output logic [255:0] count_hits,

  output logic         window_empty
);

  // allocation decode
  logic [WINDOW-1:0] alloc_here;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      alloc_here[e] = alloc_valid && alloc_tag == TAG_BITS'(e);
    end
  end

  // The allocation pointer is one-hot at the entry of the next tag: it turns with each
  // allocation as the row port's tag counts, and both leave reset at entry 0. The entry
  // gates open on it, so their enables come from registers beside them and not from the
  // decode of the row port's tag, which reaches only the D pins.
  logic [WINDOW-1:0] alloc_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_next <= WINDOW'(1);
    end else if (alloc_valid) begin
      alloc_next <= {alloc_next[WINDOW-2:0], alloc_next[WINDOW-1]};
    end
  end

  // result decode from the two halves of each tag
  logic [WINDOW-1:0][FILTERS-1:0] result_seen;
  logic [WINDOW-1:0][FILTERS-1:0] result_hit;

  always_comb begin
    logic [7:0] tag_high;
    logic [7:0] tag_high_hit;
    logic [7:0] tag_low;
    logic [TAG_BITS-1:0] tag;
    result_seen = '0;
    result_hit = '0;
    for (int f = 0; f < FILTERS; f++) begin
      for (int s = 0; s < SLICES; s++) begin
        tag = ret_tag[TAG_BITS*(SLICES*f + s) +: TAG_BITS];
        for (int k = 0; k < 8; k++) begin
          tag_high[k] = ret_valid[SLICES*f + s] && tag[5:3] == 3'(k);
          tag_high_hit[k] = tag_high[k] && ret_hit[SLICES*f + s];
          tag_low[k] = tag[2:0] == 3'(k);
        end
        for (int e = 0; e < WINDOW; e++) begin
          result_seen[e] = result_seen[e] | (FILTERS'(tag_high[e/8] && tag_low[e%8]) << f);
          result_hit[e] = result_hit[e] | (FILTERS'(tag_high_hit[e/8] && tag_low[e%8]) << f);
        end
      end
    end
  end

  // window entries
  logic [WINDOW-1:0][FILTERS-1:0] entry_mask;
  logic [WINDOW-1:0][FILTERS-1:0] entry_hit;
  logic [WINDOW-1:0]              entry_clear;
  logic [WINDOW-1:0]              entry_valid;

  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    logic               entry_clk;
    logic [FILTERS-1:0] mask;
    logic [FILTERS-1:0] pending;
    logic [FILTERS-1:0] hit;
    logic [FILTERS-1:0] pending_next;

    // The gate opens on registered state: while the entry is allocated and a result is still
    // pending, or while the entry is the next to be allocated. The result lanes from the
    // slices and the row port's tag then reach only the D pins, which are clocked after the
    // gate, and a cycle with neither an allocation nor a result for the entry holds them
    // (pending & ~0, hit | 0). A result is only ever returned for a pending filter.
    rfp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (alloc_next[e] || (entry_valid[e] && |pending)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    assign pending_next = pending & ~result_seen[e];

    always_ff @(posedge entry_clk) begin
      if (alloc_here[e]) begin
        mask <= alloc_mask;
        pending <= alloc_mask;
        hit <= '0;
      end else begin
        pending <= pending_next;
        hit <= hit | result_hit[e];
      end
    end

    assign entry_mask[e] = mask;
    assign entry_hit[e] = hit;
    assign entry_clear[e] = pending_next == '0;
  end

  // head row
  logic                  skid_free;
  logic [WINDOW-1:0]     entry_done;
  logic [WINDOW-1:0]     head_select;
  logic [TAG_BITS-1:0]   head;
  logic [TAG_BITS-1:0]   head_plus;
  logic                  head_release;
  logic [FILTERS-1:0]    head_mask;
  logic [FILTERS-1:0]    head_hit;

  // head_select is one-hot, so the head entry is released on its own done flag and the skid
  // flag alone: an entry's release, and its next valid and done bits, come from registers beside
  // it and not through the window-wide reduction that head_release takes.
  logic [WINDOW-1:0] release_here;

  assign release_here = head_select & entry_done & {WINDOW{skid_free}};
  assign head_release = |release_here;

  always_comb begin
    head_mask = '0;
    head_hit = '0;
    for (int e = 0; e < WINDOW; e++) begin
      head_mask = head_mask | (entry_mask[e] & {FILTERS{head_select[e]}});
      head_hit = head_hit | (entry_hit[e] & {FILTERS{head_select[e]}});
    end
  end

  // window control
  logic [WINDOW-1:0] valid_next;

  assign valid_next = (entry_valid & ~release_here) | alloc_here;

  // entry_done is built from the current valid bit, so an entry can leave from the second
  // cycle after its allocation edge and its sideband is read at least one edge after the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_done <= '0;
      head <= '0;
      head_plus <= TAG_BITS'(1);
      head_select <= WINDOW'(1);
      release_row <= 1'b0;
      window_empty <= 1'b1;
    end else begin
      entry_valid <= valid_next;
      entry_done <= entry_valid & ~release_here & entry_clear;
      if (head_release) begin
        head <= head_plus;
        head_plus <= head_plus + TAG_BITS'(1);
        head_select <= {head_select[WINDOW-2:0], head_select[WINDOW-1]};
      end
      release_row <= head_release;
      window_empty <= valid_next == '0;
    end
  end

  // sideband SRAMs, read at the head of the next cycle
  logic [TAG_BITS-1:0] side_raddr;
  logic                side_collide;
  logic [63:0]         side_low;
  logic [63:0]         side_high;

  assign side_raddr = head_release ? head_plus : head;

  // Skip the read when it meets the write of the same row. That row is not yet allowed to
  // leave, and the SRAM output is not used in the next cycle.
  assign side_collide = side_write && (head_release ? side_addr == head_plus : side_addr == head);

  rfp_side_ram u_side_low (
    .clk   (clk),
    .we    (side_write),
    .waddr (side_addr),
    .wdata (side_data[63:0]),
    .re    (!side_collide),
    .raddr (side_raddr),
    .rdata (side_low)
  );

  rfp_side_ram u_side_high (
    .clk   (clk),
    .we    (side_write),
    .waddr (side_addr),
    .wdata (side_data[127:64]),
    .re    (!side_collide),
    .raddr (side_raddr),
    .rdata (side_high)
  );

  // result output
  logic [FILTERS-1:0] release_hit;
  logic               release_pass;

  assign release_hit = head_hit & head_mask;
  assign release_pass = release_hit == head_mask;

  rfp_result_out u_result_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (head_release),
    .load_sideband ({side_high, side_low}),
    .load_pass     (release_pass),
    .load_hit      (release_hit),
    .skid_free     (skid_free),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_sideband  (res_sideband),
    .res_pass      (res_pass),
    .res_hit       (res_hit)
  );

  // counters
  rfp_counters u_counters (
    .clk          (clk),
    .rst_n        (rst_n),
    .step         (head_release),
    .step_mask    (head_mask),
    .step_hit     (release_hit),
    .count_enable (count_enable),
    .count_clear  (count_clear),
    .count_rows   (count_rows),
    .count_probes (count_probes),
    .count_hits   (count_hits)
  );

endmodule
