// Filter slice: eight SRAM banks of filter blocks, each with its own probe
// queue and arbiter, a grant stage that keeps one result per filter lane a
// cycle, the bit tests and the install register. A probe is written into its
// bank queue straight from the request lanes, is granted and read at the
// head, and its result is on its filter lane two cycles after the grant.
module rfp_slice
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // probe lanes, lane l in bits [W*l +: W]
  input  logic [7:0]   req_valid,
  input  logic [23:0]  req_bank,
  input  logic [63:0]  req_row,
  input  logic [191:0] req_pos,
  input  logic [47:0]  req_tag,
  input  logic [23:0]  req_rank,

  // one pop pulse per bank
  output logic [7:0]   cred_pop,

  // result lanes, lane f carries filter f
  output logic [7:0]   rsp_valid,
  output logic [47:0]  rsp_tag,
  output logic [7:0]   rsp_hit,

  // install write
  input  logic         wr_valid,
  input  logic [2:0]   wr_bank,
  input  logic [7:0]   wr_row,
  input  logic [63:0]  wr_block,
  output logic         wr_done,

  // scan, stitched after synthesis
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANES = FILTERS;
  localparam int PROBE_BITS = 8 + PROBE_POS_BITS + TAG_BITS;

  // request lanes
  logic [LANES*PROBE_BITS-1:0] lane_probe;
  logic [LANES*LANES-1:0]      rank_onehot;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_probe[PROBE_BITS*l +: PROBE_BITS] = {req_row[8*l +: 8], req_pos[24*l +: 24], req_tag[6*l +: 6]};
    end
  end

  // Lane l never has a rank above l, because the rank counts the earlier lanes
  // of the row to the same bank, so rank bits that are always 0 are not read.
  localparam logic [3*LANES-1:0] RANK_MASK = {3'd7, 3'd7, 3'd7, 3'd7, 3'd3, 3'd3, 3'd1, 3'd0};

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < LANES; r++) begin
        rank_onehot[LANES*l + r] = (r <= l) && ((req_rank[3*l +: 3] & RANK_MASK[3*l +: 3]) == 3'(r));
      end
    end
  end

  // install register
  logic       install_pending;
  logic [2:0] install_bank;
  logic [7:0] install_row;
  logic [BLOCK_BITS-1:0] install_block;
  logic [BANKS-1:0] install_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_pending <= 1'b0;
    end else if (wr_valid) begin
      install_pending <= 1'b1;
    end else if (|install_take) begin
      install_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      install_bank <= wr_bank;
      install_row <= wr_row;
      install_block <= wr_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_done <= 1'b0;
    end else begin
      wr_done <= |install_take;
    end
  end

  // banks
  logic [BANKS-1:0]        ask;
  logic [BANKS-1:0]        granted;
  logic [LANES*BANKS-1:0]  grant;
  logic [BANKS*3-1:0]      head_lane;
  logic [PROBE_POS_BITS-1:0] head_pos [BANKS];
  logic [TAG_BITS-1:0]     head_tag [BANKS];
  logic [BLOCK_BITS-1:0]   read_word [BANKS];
  logic [PROBE_POS_BITS-1:0] read_pos [BANKS];
  logic [TAG_BITS-1:0]     read_tag [BANKS];
  logic [BANKS-1:0]        bank_hit;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANES-1:0] push;
    logic       head_valid;
    logic [7:0] head_row;
    logic       ram_ce;
    logic       ram_we;
    logic [7:0] ram_addr;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        push[l] = req_valid[l] & (req_bank[3*l +: 3] == 3'(b));
      end
    end

    rfp_bank_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (push),
      .rank_onehot (rank_onehot),
      .lane_probe  (lane_probe),
      .pop         (granted[b]),
      .head_valid  (head_valid),
      .head_lane   (head_lane[3*b +: 3]),
      .head_row    (head_row),
      .head_pos    (head_pos[b]),
      .head_tag    (head_tag[b])
    );

    rfp_bank_arbiter u_arbiter (
      .clk          (clk),
      .rst_n        (rst_n),
      .install_wait (install_pending && install_bank == 3'(b)),
      .install_row  (install_row),
      .head_valid   (head_valid),
      .head_row     (head_row),
      .ask          (ask[b]),
      .granted      (granted[b]),
      .install_take (install_take[b]),
      .ram_ce       (ram_ce),
      .ram_we       (ram_we),
      .ram_addr     (ram_addr)
    );

    rfp_bank_ram u_ram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (install_block),
      .rdata (read_word[b])
    );

    rfp_bit_test u_bit_test (
      .word (read_word[b]),
      .pos  (read_pos[b]),
      .hit  (bank_hit[b])
    );
  end

  // grant and pop
  rfp_grant u_grant (
    .clk       (clk),
    .rst_n     (rst_n),
    .ask       (ask),
    .head_lane (head_lane),
    .grant     (grant),
    .granted   (granted)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cred_pop <= '0;
    end else begin
      cred_pop <= granted;
    end
  end

  // read stage, the positions and tag of the head being read
  logic [LANES*BANKS-1:0] read_grant;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      read_pos[b] <= head_pos[b];
      read_tag[b] <= head_tag[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_grant <= '0;
    end else begin
      read_grant <= grant;
    end
  end

  // Each bank is read for one filter at most, so we test the bits next to
  // the bank and route only the hit and the tag to the filter lane.
  logic [TAG_BITS-1:0] lane_tag [LANES];
  logic [LANES-1:0]    lane_hit;

  always_comb begin
    for (int f = 0; f < LANES; f++) begin
      lane_tag[f] = '0;
      lane_hit[f] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        lane_tag[f] = lane_tag[f] | ({TAG_BITS{read_grant[BANKS*f + b]}} & read_tag[b]);
        lane_hit[f] = lane_hit[f] | (read_grant[BANKS*f + b] & bank_hit[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      for (int f = 0; f < LANES; f++) begin
        rsp_valid[f] <= |read_grant[BANKS*f +: BANKS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < LANES; f++) begin
      rsp_tag[TAG_BITS*f +: TAG_BITS] <= lane_tag[f];
    end
    rsp_hit <= lane_hit;
  end

  // Scan chains are stitched after synthesis, and scan_in is connected then.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
