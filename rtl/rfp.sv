// Fluorspar-RFP top: row port, hash, probe generation and dispatch, four filter slices,
// result return and in-order retire, install port and the APB register interface.
module rfp
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // rows in
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [391:0] row_data,

  // results out
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_sideband,
  output logic         res_pass,
  output logic [7:0]   res_hit,

  // filter install
  input  logic         ins_valid,
  output logic         ins_ready,
  input  logic [63:0]  ins_block,
  input  logic [12:0]  ins_addr,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan, stitched after synthesis
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic rst_sync_n;
  logic [3:0] slice_rst_n;
  logic run;
  logic in_reset;

  rfp_reset_ctrl u_reset_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_sync_n  (rst_sync_n),
    .slice_rst_n (slice_rst_n),
    .run         (run),
    .in_reset    (in_reset)
  );

  // row port and stage 1
  logic         release_row;
  logic         alloc_valid;
  logic [5:0]   alloc_tag;
  logic [7:0]   alloc_mask;
  logic         side_write;
  logic [5:0]   side_addr;
  logic [127:0] side_data;
  logic         s1_valid;
  logic         s1_ready;
  logic [255:0] s1_keys;
  logic [7:0]   s1_mask;
  logic [5:0]   s1_tag;
  logic         row_in_idle;

  rfp_row_in u_row_in (
    .clk         (clk),
    .rst_n       (run),
    .ready_rst_n (rst_sync_n),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .row_data    (row_data),
    .release_row (release_row),
    .alloc_valid (alloc_valid),
    .alloc_tag   (alloc_tag),
    .alloc_mask  (alloc_mask),
    .side_write  (side_write),
    .side_addr   (side_addr),
    .side_data   (side_data),
    .s1_valid    (s1_valid),
    .s1_ready    (s1_ready),
    .s1_keys     (s1_keys),
    .s1_mask     (s1_mask),
    .s1_tag      (s1_tag),
    .idle        (row_in_idle)
  );

  // one hash per key column
  logic [147:0] s1_hash;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_hash
    rfp_hash u_hash (
      .key  (s1_keys[64*column +: 64]),
      .hash (s1_hash[37*column +: 37])
    );
  end

  // probe generation, stages 2 and 3
  logic [151:0] descriptors;
  logic         p_valid;
  logic         p_ready;
  logic [7:0]   p_lanes;
  logic [103:0] p_block;
  logic [191:0] p_pos;
  logic [5:0]   p_tag;

  rfp_probe_gen u_probe_gen (
    .clk         (clk),
    .rst_n       (run),
    .s1_valid    (s1_valid),
    .s1_ready    (s1_ready),
    .s1_hash     (s1_hash),
    .s1_mask     (s1_mask),
    .s1_tag      (s1_tag),
    .descriptors (descriptors),
    .p_valid     (p_valid),
    .p_ready     (p_ready),
    .p_lanes     (p_lanes),
    .p_block     (p_block),
    .p_pos       (p_pos),
    .p_tag       (p_tag)
  );

  // dispatch, stage 4
  logic [31:0]  cred_pop;
  logic [31:0]  req_valid;
  logic [95:0]  req_rank;
  logic [23:0]  req_bank;
  logic [63:0]  req_row;
  logic [191:0] req_pos;
  logic [47:0]  req_tag;

  rfp_dispatch u_dispatch (
    .clk       (clk),
    .rst_n     (run),
    .p_valid   (p_valid),
    .p_ready   (p_ready),
    .p_lanes   (p_lanes),
    .p_block   (p_block),
    .p_pos     (p_pos),
    .p_tag     (p_tag),
    .cred_pop  (cred_pop),
    .req_valid (req_valid),
    .req_rank  (req_rank),
    .req_bank  (req_bank),
    .req_row   (req_row),
    .req_pos   (req_pos),
    .req_tag   (req_tag)
  );

  // install port
  logic [3:0]   wr_valid;
  logic [2:0]   wr_bank;
  logic [7:0]   wr_row;
  logic [63:0]  wr_block;
  logic [3:0]   wr_done;
  logic         ins_busy;

  rfp_install u_install (
    .clk         (clk),
    .rst_n       (run),
    .ready_rst_n (rst_sync_n),
    .ins_valid   (ins_valid),
    .ins_ready   (ins_ready),
    .ins_block   (ins_block),
    .ins_addr    (ins_addr),
    .wr_valid    (wr_valid),
    .wr_bank     (wr_bank),
    .wr_row      (wr_row),
    .wr_block    (wr_block),
    .wr_done     (wr_done),
    .busy        (ins_busy)
  );

  // filter slices, one scan segment of each core chain in each
  logic [31:0]  rsp_valid;
  logic [191:0] rsp_tag;
  logic [31:0]  rsp_hit;
  logic [7:0]   slice_scan_0;
  logic [7:0]   slice_scan_1;
  logic [7:0]   slice_scan_2;
  logic [7:0]   slice_scan_3;

  rfp_slice u_slice0 (
    .clk       (clk),
    .rst_n     (slice_rst_n[0]),
    .req_valid (req_valid[7:0]),
    .req_bank  (req_bank),
    .req_row   (req_row),
    .req_pos   (req_pos),
    .req_tag   (req_tag),
    .req_rank  (req_rank[23:0]),
    .cred_pop  (cred_pop[7:0]),
    .rsp_valid (rsp_valid[7:0]),
    .rsp_tag   (rsp_tag[47:0]),
    .rsp_hit   (rsp_hit[7:0]),
    .wr_valid  (wr_valid[0]),
    .wr_bank   (wr_bank),
    .wr_row    (wr_row),
    .wr_block  (wr_block),
    .wr_done   (wr_done[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:0]),
    .scan_out  (slice_scan_0)
  );

  rfp_slice u_slice1 (
    .clk       (clk),
    .rst_n     (slice_rst_n[1]),
    .req_valid (req_valid[15:8]),
    .req_bank  (req_bank),
    .req_row   (req_row),
    .req_pos   (req_pos),
    .req_tag   (req_tag),
    .req_rank  (req_rank[47:24]),
    .cred_pop  (cred_pop[15:8]),
    .rsp_valid (rsp_valid[15:8]),
    .rsp_tag   (rsp_tag[95:48]),
    .rsp_hit   (rsp_hit[15:8]),
    .wr_valid  (wr_valid[1]),
    .wr_bank   (wr_bank),
    .wr_row    (wr_row),
    .wr_block  (wr_block),
    .wr_done   (wr_done[1]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_0),
    .scan_out  (slice_scan_1)
  );

  rfp_slice u_slice2 (
    .clk       (clk),
    .rst_n     (slice_rst_n[2]),
    .req_valid (req_valid[23:16]),
    .req_bank  (req_bank),
    .req_row   (req_row),
    .req_pos   (req_pos),
    .req_tag   (req_tag),
    .req_rank  (req_rank[71:48]),
    .cred_pop  (cred_pop[23:16]),
    .rsp_valid (rsp_valid[23:16]),
    .rsp_tag   (rsp_tag[143:96]),
    .rsp_hit   (rsp_hit[23:16]),
    .wr_valid  (wr_valid[2]),
    .wr_bank   (wr_bank),
    .wr_row    (wr_row),
    .wr_block  (wr_block),
    .wr_done   (wr_done[2]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_1),
    .scan_out  (slice_scan_2)
  );

  rfp_slice u_slice3 (
    .clk       (clk),
    .rst_n     (slice_rst_n[3]),
    .req_valid (req_valid[31:24]),
    .req_bank  (req_bank),
    .req_row   (req_row),
    .req_pos   (req_pos),
    .req_tag   (req_tag),
    .req_rank  (req_rank[95:72]),
    .cred_pop  (cred_pop[31:24]),
    .rsp_valid (rsp_valid[31:24]),
    .rsp_tag   (rsp_tag[191:144]),
    .rsp_hit   (rsp_hit[31:24]),
    .wr_valid  (wr_valid[3]),
    .wr_bank   (wr_bank),
    .wr_row    (wr_row),
    .wr_block  (wr_block),
    .wr_done   (wr_done[3]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_2),
    .scan_out  (slice_scan_3)
  );

  assign scan_out = {1'b0, slice_scan_3};

  // result return and retire
  logic [31:0]  ret_valid;
  logic [191:0] ret_tag;
  logic [31:0]  ret_hit;
  logic         count_enable;
  logic         count_clear;
  logic [31:0]  count_rows;
  logic [255:0] count_probes;
  logic [255:0] count_hits;
  logic         window_empty;

  rfp_return u_return (
    .rsp_valid (rsp_valid),
    .rsp_tag   (rsp_tag),
    .rsp_hit   (rsp_hit),
    .ret_valid (ret_valid),
    .ret_tag   (ret_tag),
    .ret_hit   (ret_hit)
  );

  rfp_retire u_retire (
    .clk          (clk),
    .rst_n        (run),
    .alloc_valid  (alloc_valid),
    .alloc_tag    (alloc_tag),
    .alloc_mask   (alloc_mask),
    .side_write   (side_write),
    .side_addr    (side_addr),
    .side_data    (side_data),
    .release_row  (release_row),
    .ret_valid    (ret_valid),
    .ret_tag      (ret_tag),
    .ret_hit      (ret_hit),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_sideband (res_sideband),
    .res_pass     (res_pass),
    .res_hit      (res_hit),
    .scan_en      (scan_en),
    .count_enable (count_enable),
    .count_clear  (count_clear),
    .count_rows   (count_rows),
    .count_probes (count_probes),
    .count_hits   (count_hits),
    .window_empty (window_empty)
  );

  // registers and the APB crossing
  logic         reg_strobe;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  rfp_regs u_regs (
    .clk          (clk),
    .rst_n        (run),
    .reg_strobe   (reg_strobe),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .descriptors  (descriptors),
    .count_enable (count_enable),
    .count_clear  (count_clear),
    .count_rows   (count_rows),
    .count_probes (count_probes),
    .count_hits   (count_hits),
    .ins_busy     (ins_busy),
    .idle         (window_empty & row_in_idle)
  );

  rfp_apb u_apb (
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst_n         (run),
    .core_in_reset (in_reset),
    .reg_strobe    (reg_strobe),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

endmodule
