// No unknown control output of rfp after both resets, in four-state simulation
`timescale 1ps/1ps

module reset_xstate_tb;

  localparam CLK_HALF = 444;
  localparam APB_HALF = 5000;
  localparam CORE_RESET = 50000;
  localparam APB_RESET = 20000;
  localparam CYCLES = 200;
  localparam PRINT_LIMIT = 20;

  // clocks
  // The APB edges fall on odd picoseconds and the core edges on even ones,
  // so no edge of one clock meets an edge of the other.
  reg clk = 1'b0;
  reg apb_pclk = 1'b0;

  always #CLK_HALF clk = ~clk;

  initial begin
    #1001;
    forever #APB_HALF apb_pclk = ~apb_pclk;
  end

  // design
  reg          rst_n = 1'b0;
  reg          apb_presetn = 1'b0;
  reg          row_valid = 1'b0;
  wire         row_ready;
  reg  [391:0] row_data;
  wire         res_valid;
  reg          res_ready = 1'b1;
  wire [127:0] res_sideband;
  wire         res_pass;
  wire [7:0]   res_hit;
  reg          ins_valid = 1'b0;
  wire         ins_ready;
  reg  [63:0]  ins_block;
  reg  [12:0]  ins_addr;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'h000;
  reg  [31:0]  apb_pwdata = 32'h0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [8:0]   scan_out;

  rfp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_data     (row_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_sideband (res_sideband),
    .res_pass     (res_pass),
    .res_hit      (res_hit),
    .ins_valid    (ins_valid),
    .ins_ready    (ins_ready),
    .ins_block    (ins_block),
    .ins_addr     (ins_addr),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_in      (9'h000),
    .scan_out     (scan_out)
  );

  // random but known data
  integer seed = 7;

  function [391:0] random_row;
    input integer unused;
    integer word;
    begin
      for (word = 0; word < 13; word = word + 1)
        random_row[32 * word +: 32] = $random(seed);
    end
  endfunction

  initial begin
    row_data = random_row(0);
    ins_block = {$random(seed), $random(seed)};
    ins_addr = $random(seed);
  end

  // resets, each held for its minimum length with both clocks running
  initial begin
    #APB_RESET apb_presetn = 1'b1;
  end

  initial begin
    #CORE_RESET rst_n = 1'b1;
  end

  // core side traffic
  // Rows carry random masks, so filters whose blocks were never installed
  // give unknown hits. Those are data and only counted.
  integer core_cycle = 0;
  integer rows_taken = 0;
  integer results_taken = 0;
  integer installs_taken = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      core_cycle <= core_cycle + 1;
      res_ready <= $random(seed) % 4 != 0;
      if (row_valid && row_ready === 1'b1)
        rows_taken <= rows_taken + 1;
      if (res_valid === 1'b1 && res_ready)
        results_taken <= results_taken + 1;
      if (ins_valid && ins_ready === 1'b1)
        installs_taken <= installs_taken + 1;
      if (!row_valid || row_ready === 1'b1) begin
        row_valid <= $random(seed) % 3 != 0;
        row_data <= random_row(0);
      end
      if (!ins_valid || ins_ready === 1'b1) begin
        ins_valid <= installs_taken < 4 && $random(seed) % 8 == 0;
        ins_block <= {$random(seed), $random(seed)};
        ins_addr <= $random(seed);
      end
    end
  end

  // APB accesses from the first cycle after apb_presetn rises:
  // STATUS, DESC[0] written, CONFIG, ROWS, over and over
  integer apb_cycle = 0;
  integer access = 0;
  integer accesses_done = 0;
  integer accesses_failed = 0;

  always @(posedge apb_pclk) begin
    if (apb_presetn) begin
      apb_cycle <= apb_cycle + 1;
      if (!apb_psel) begin
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        case (access % 4)
          0: begin apb_paddr <= 12'h004; apb_pwrite <= 1'b0; end
          1: begin apb_paddr <= 12'h020; apb_pwrite <= 1'b1; apb_pwdata <= 32'h0004_8005; end
          2: begin apb_paddr <= 12'h00c; apb_pwrite <= 1'b0; end
          default: begin apb_paddr <= 12'h008; apb_pwrite <= 1'b0; end
        endcase
      end else if (!apb_penable) begin
        apb_penable <= 1'b1;
      end else if (apb_pready === 1'b1) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        access <= access + 1;
        accesses_done <= accesses_done + 1;
        if (apb_pslverr === 1'b1)
          accesses_failed <= accesses_failed + 1;
      end
    end
  end

  // samples at every edge of each clock, over CYCLES cycles after its reset
  integer control_unknown = 0;
  integer core_samples = 0;
  integer apb_samples = 0;
  integer result_data_unknown = 0;
  integer read_data_unknown = 0;
  integer idle_data_unknown = 0;
  integer printed = 0;

  task report_unknown;
    input [8*16-1:0] clock_name;
    input [8*16-1:0] signal_name;
    input [7:0] value;
    begin
      control_unknown = control_unknown + 1;
      if (printed < PRINT_LIMIT) begin
        printed = printed + 1;
        $display("XSTATE unknown %0s %0s %b at %0t", clock_name, signal_name, value[0], $time);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && core_cycle < CYCLES) begin
      core_samples = core_samples + 1;
      if (^row_ready === 1'bx) report_unknown("clk", "row_ready", row_ready);
      if (^res_valid === 1'bx) report_unknown("clk", "res_valid", res_valid);
      if (^ins_ready === 1'bx) report_unknown("clk", "ins_ready", ins_ready);
      if (res_valid === 1'b1 && ^{res_sideband, res_pass, res_hit} === 1'bx)
        result_data_unknown = result_data_unknown + 1;
      if (res_valid !== 1'b1 && ^{res_sideband, res_pass, res_hit} === 1'bx)
        idle_data_unknown = idle_data_unknown + 1;
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_presetn && apb_cycle < CYCLES) begin
      apb_samples = apb_samples + 1;
      if (^apb_pready === 1'bx) report_unknown("apb_pclk", "apb_pready", apb_pready);
      if (^apb_pslverr === 1'bx) report_unknown("apb_pclk", "apb_pslverr", apb_pslverr);
      if (apb_pready === 1'b1 && !apb_pwrite && ^apb_prdata === 1'bx)
        read_data_unknown = read_data_unknown + 1;
    end
  end

  // summary once both windows have passed
  initial begin
    wait (core_cycle >= CYCLES && apb_cycle >= CYCLES);
    $display("XSTATE samples clk %0d apb_pclk %0d", core_samples, apb_samples);
    $display("XSTATE control_unknown %0d", control_unknown);
    $display("XSTATE data_unknown result %0d idle_result %0d read %0d",
      result_data_unknown, idle_data_unknown, read_data_unknown);
    $display("XSTATE traffic rows %0d results %0d installs %0d apb %0d apb_errors %0d",
      rows_taken, results_taken, installs_taken, accesses_done, accesses_failed);
    $display("XSTATE done");
    $finish;
  end

endmodule
