// Probe generation: the hash register (stage 2) and the probe register (stage 3).
// Between them each filter takes the hash of its column, forms its block address
// inside its range and cuts the four bit positions from the upper hash bits.
module rfp_probe_gen
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // stage 1 in, hashed
  input  logic         s1_valid,
  output logic         s1_ready,
  input  logic [147:0] s1_hash,
  input  logic [7:0]   s1_mask,
  input  logic [5:0]   s1_tag,

  // descriptor f in [19f +: 19]: column [1:0], base [14:2], size_log2 [18:15]
  input  logic [151:0] descriptors,

  // stage 3 probes, lane f in [W*f +: W]
  output logic         p_valid,
  input  logic         p_ready,
  output logic [7:0]   p_lanes,
  output logic [103:0] p_block,
  output logic [191:0] p_pos,
  output logic [5:0]   p_tag
);

  localparam int DESC_BITS = 19;
  localparam int HASH_ROW_BITS = TAG_BITS + FILTERS + COLUMNS * HASH_BITS;
  localparam int PROBE_ROW_BITS = TAG_BITS + FILTERS + FILTERS * (PROBE_POS_BITS + ADDR_BITS);

  // stage 2, hash register
  logic                  hash_valid;
  logic                  hash_ready;
  logic [147:0]          hash_columns;
  logic [7:0]            hash_mask;
  logic [5:0]            hash_tag;

  rfp_skid #(
    .WIDTH (HASH_ROW_BITS)
  ) u_hash_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s1_valid),
    .in_ready  (s1_ready),
    .in_data   ({s1_tag, s1_mask, s1_hash}),
    .out_valid (hash_valid),
    .out_ready (hash_ready),
    .out_data  ({hash_tag, hash_mask, hash_columns})
  );

  // block address and positions per filter
  logic [103:0] block;
  logic [191:0] pos;

  for (genvar filter = 0; filter < FILTERS; filter++) begin : g_filter
    logic [1:0]            column;
    logic [ADDR_BITS-1:0]  base;
    logic [SIZE_BITS-1:0]  size_log2;
    logic [ADDR_BITS-1:0]  offset_mask;
    logic [HASH_BITS-1:0]  hash;

    assign column = descriptors[DESC_BITS*filter +: 2];
    assign base = descriptors[DESC_BITS*filter + 2 +: ADDR_BITS];
    assign size_log2 = descriptors[DESC_BITS*filter + 15 +: SIZE_BITS];
    assign hash = hash_columns[HASH_BITS*column +: HASH_BITS];

    // A size of 13 or more shifts every bit out, so the whole address is offset
    // and larger sizes act as 13.
    assign offset_mask = ~({ADDR_BITS{1'b1}} << size_log2);

    assign block[ADDR_BITS*filter +: ADDR_BITS] = (base & ~offset_mask) | ((hash[ADDR_BITS-1:0] ^ ADDR_BITS'(filter)) & offset_mask);
    assign pos[PROBE_POS_BITS*filter +: PROBE_POS_BITS] = hash[HASH_BITS-1:ADDR_BITS];
  end

  // stage 3, probe register
  rfp_skid #(
    .WIDTH (PROBE_ROW_BITS)
  ) u_probe_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (hash_valid),
    .in_ready  (hash_ready),
    .in_data   ({hash_tag, hash_mask, pos, block}),
    .out_valid (p_valid),
    .out_ready (p_ready),
    .out_data  ({p_tag, p_lanes, p_pos, p_block})
  );

endmodule
