// Core-side registers: CTRL, STATUS, ROWS, CONFIG, the descriptors and the counter read-out.
// A write takes effect at the strobe edge. A read registers the word address at the strobe
// and the selected word one cycle later, so reg_rdata is valid two cycles after the strobe
// and holds until the next one.
module rfp_regs
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // register access from the APB crossing, read data two cycles after the strobe
  input  logic         reg_strobe,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // clock gate test enable
  input  logic         scan_en,

  output logic [151:0] descriptors,
  output logic         count_enable,
  output logic         count_clear,

  input  logic [31:0]  count_rows,
  input  logic [255:0] count_probes,
  input  logic [255:0] count_hits,
  input  logic         ins_busy,
  input  logic         idle
);

  // word addresses
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_ROWS = 10'h002;
  localparam logic [9:0] WORD_CONFIG = 10'h003;
  localparam logic [9:0] WORD_DESC = 10'h008;
  localparam logic [9:0] WORD_COUNTERS = 10'h010;

  localparam int DESC_BITS = 19;

  // write decode
  logic [9:0] write_word;
  logic       write_ctrl;

  assign write_word = reg_addr[11:2];
  assign write_ctrl = reg_strobe && reg_write && write_word == WORD_CTRL;

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
      count_clear <= 1'b0;
    end else begin
      if (write_ctrl)
        count_enable <= reg_wdata[0];
      count_clear <= write_ctrl && reg_wdata[1];
    end
  end

  // descriptors, one clock gate each
  logic [FILTERS-1:0][DESC_BITS-1:0] desc;

  for (genvar f = 0; f < FILTERS; f++) begin : g_desc
    logic                 desc_clk;
    logic                 desc_write;
    logic [DESC_BITS-1:0] value;

    assign desc_write = reg_strobe && reg_write && write_word == WORD_DESC + 10'(f);

    // The gate also opens during reset so that the synchronous clear reaches the register.
    rfp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (desc_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      if (!rst_n)
        value <= '0;
      else
        value <= reg_wdata[DESC_BITS-1:0];
    end

    assign desc[f] = value;
    assign descriptors[DESC_BITS*f +: DESC_BITS] = value;
  end

  // read address, taken at the strobe
  logic [9:0] read_word;
  logic       read_pending;

  always_ff @(posedge clk) begin
    if (reg_strobe)
      read_word <= reg_addr[11:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= reg_strobe;
  end

  // STATUS.ins_busy
  // A read returns 0 only when no install was in flight at any time since the previous
  // STATUS read was sampled, because rows taken while this read crosses may have probed
  // a bank ahead of an install that lands before the sample. Writes leave the flag alone.
  logic status_read;
  logic ins_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_read <= 1'b0;
    else
      status_read <= reg_strobe && !reg_write && reg_addr[11:2] == WORD_STATUS;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ins_seen <= 1'b0;
    else
      ins_seen <= ins_busy | (ins_seen & ~status_read);
  end

  // read multiplexer
  logic [31:0] word_table [32];
  logic [31:0] read_value;

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      word_table[w] = '0;
    end
    word_table[WORD_CTRL[4:0]] = {31'b0, count_enable};
    word_table[WORD_STATUS[4:0]] = {30'b0, idle, ins_busy | ins_seen};
    word_table[WORD_ROWS[4:0]] = count_rows;
    word_table[WORD_CONFIG[4:0]] = 32'(QUEUE_DEPTH);
    for (int f = 0; f < FILTERS; f++) begin
      word_table[WORD_DESC[4:0] + 5'(f)] = {13'b0, desc[f]};
      word_table[WORD_COUNTERS[4:0] + 5'(2*f)] = count_probes[32*f +: 32];
      word_table[WORD_COUNTERS[4:0] + 5'(2*f + 1)] = count_hits[32*f +: 32];
    end
  end

  assign read_value = read_word[9:5] == '0 ? word_table[read_word[4:0]] : '0;

  always_ff @(posedge clk) begin
    if (read_pending)
      reg_rdata <= read_value;
  end

endmodule
