// Self-checking top-level testbench of rfp
`timescale 1ns/1ps

module rfp_tb;
  import rfp_tb_pkg::*;

  localparam int COUNTERS = 17;
  localparam int LATENCY_BOUND = 16;
  localparam int READY_BOUND = 16;
  localparam int HELD_ROWS = 68;
  localparam int INSTALL_BOUND = 64;
  localparam realtime CORE_RESET_NS = 50.0;
  localparam realtime APB_RESET_NS = 20.0;
  localparam realtime APB_PERIOD_NS = 10.0;

  // run options
  string test_name = "";
  int seed = 1;
  real period_ns = 0.888;
  int errors = 0;
  longint max_cycles = 400000;

  // clocks
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock edges fall on odd picoseconds and every clk edge on an even one,
  // so the two clocks never share a time step.
  initial begin
    #3.001;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // design under test
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic row_valid = 1'b0;
  logic row_ready;
  logic [391:0] row_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [127:0] res_sideband;
  logic res_pass;
  logic [7:0] res_hit;
  logic ins_valid = 1'b0;
  logic ins_ready;
  logic [63:0] ins_block = '0;
  logic [12:0] ins_addr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // reporting
  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string reason);
    if (finished) return;
    errors++;
    $display("BENCH FAIL %s cycle %0d at %0t: %s", test_name, cycle, $realtime, reason);
    if (errors >= 20) finish_run();
  endfunction

  function automatic void note(string text);
    if (!finished) $display("%s", text);
  endfunction

  // Ends the run from a sequence and holds the calling process, so that nothing
  // is printed after the last line.
  task automatic stop_run();
    finish_run();
    forever @(posedge clk);
  endtask

  // rows in flight, oldest first
  typedef struct packed {
    logic [391:0] data;
    logic [3:0][HASH_BITS-1:0] hash;
    logic [7:0][3:0][18:0] desc;
    logic [7:0][2:0] desc_count;
    logic [7:0] desc_any;
    logic [31:0] settled;
    logic [63:0] accept_cycle;
    logic sparse;
    logic valid_seen;
  } row_t;

  typedef struct packed {
    logic [391:0] data;
    logic [15:0] gap;
  } row_item_t;

  typedef struct packed {
    logic [12:0] addr;
    logic [63:0] block;
    logic [15:0] gap;
  } ins_item_t;

  row_t expect_q[$];
  row_item_t row_src_q[$];
  ins_item_t ins_src_q[$];

  // bench state
  longint cycle = 0;
  bit checks_on = 1'b0;
  bit apb_checks_on = 1'b0;
  longint rows_accepted = 0;
  longint results_taken = 0;
  bit row_taken = 1'b0;
  bit ins_taken = 1'b0;
  bit row_wait_ready = 1'b0;
  bit ins_wait_ready = 1'b0;
  int row_id = 0;
  int outstanding_min = 0;
  int outstanding_max = 0;
  int occupancy_max = 0;

  // result port state
  int res_mode = 0;
  int res_low_percent = 50;
  int res_period = 8;
  longint last_ready_low_cycle = -1;
  bit result_held = 1'b0;
  logic [136:0] held_result = '0;
  int stall_cycles = 0;

  // statistics
  int sparse_checked = 0;
  int latency_max = 0;
  int filter_checks = 0;
  int filter_unchecked = 0;
  int bound_checks = 0;
  int read_checks = 0;
  bit outcome_by_bound = 1'b0;
  bit outcome_by_read = 1'b0;
  int cover_pass_inactive_miss = 0;
  int cover_fail_active_hit = 0;
  int cover_empty_mask = 0;
  int cover_new_block_seen = 0;
  int apb_normal = 0;
  int apb_errors = 0;
  int apb_aborted = 0;

  // core reset state
  int core_resets = 0;
  bit rst_low = 1'b1;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;
  longint rst_rise_cycle = 0;
  int reset_edges = 0;
  bit rst_pulsed = 1'b0;
  bit ready_wait = 1'b0;
  bit row_ready_seen = 1'b0;
  bit ins_ready_seen = 1'b0;
  int apb_resets = 0;
  bit apb_reset_fell = 1'b0;

  // descriptor and control model
  desc_t desc_set [FILTERS][$];
  bit desc_open [FILTERS];
  desc_t desc_open_value [FILTERS];
  bit [1:0] enable_set = 2'b10;

  // counter model: ROWS, then PROBES[f], then HITS[f]
  longint xcount [COUNTERS];
  longint base_lo [COUNTERS];
  longint base_hi [COUNTERS];
  bit counters_known = 1'b1;

  // install log and the settle point
  logic [12:0] log_addr [$];
  logic [63:0] log_value [$];
  bit log_maybe [$];
  longint log_cycle [$];
  int history [BLOCKS][$];
  int ins_count = 0;
  int settled = 0;
  longint last_ins_cycle = -1000;
  int reinstall_q[$];

  // STATUS reads in progress and past
  typedef struct packed {
    row_t row;
    logic [127:0] sideband;
    logic pass;
    logic [7:0] hit;
  } result_t;

  result_t deferred_q[$];
  bit status_open = 1'b0;
  longint status_start_cycle = 0;
  bit status_known = 1'b0;
  longint status_end_cycle = 0;

  // scene: what the test wants in the filter memory and descriptors
  logic [63:0] scene_block [BLOCKS];
  desc_t scene_desc [FILTERS];

  // background traffic
  bit feed_rows = 1'b0;
  bit feed_installs = 1'b0;
  bit feed_apb = 1'b0;
  bit apb_loop_busy = 1'b0;
  int feed_gap_max = 0;
  int feed_install_gap_max = 8;
  bit feeding_workload = 1'b0;
  bit empty_feed = 1'b0;
  int res_low_percent_list [3] = '{50, 90, 10};

  // directed vectors
  localparam int VECTOR_ROWS = 4096;
  localparam int VECTOR_INSTALLS = 8192;
  logic [31:0] vector_desc [FILTERS];
  logic [79:0] vector_install [VECTOR_INSTALLS];
  logic [391:0] vector_row [VECTOR_ROWS];
  logic [143:0] vector_result [VECTOR_ROWS];
  logic [31:0] vector_summary [19];
  bit vector_mode = 1'b0;
  int vector_next = 0;

  // predictor

  function automatic row_t with_candidate(row_t r, int f, desc_t d);
    int n;
    n = int'(r.desc_count[f]);
    for (int i = 0; i < n; i++) if (r.desc[f][i] == d) return r;
    if (n == 4) begin
      r.desc_any[f] = 1'b1;
      return r;
    end
    r.desc[f][n] = d;
    r.desc_count[f] = 3'(n + 1);
    return r;
  endfunction

  function automatic bit distinct_banks(row_t r);
    bit [31:0] used;
    logic [12:0] block;
    used = '0;
    for (int f = 0; f < FILTERS; f++) begin
      if (!r.data[384 + f]) continue;
      if (r.desc_count[f] != 1) return 1'b0;
      block = block_of(r.desc[f][0], r.hash[r.desc[f][0][1:0]], f);
      if (used[bank_of(block)]) return 1'b0;
      used[bank_of(block)] = 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic row_t snapshot(logic [391:0] data);
    row_t r;
    r = '0;
    r.data = data;
    for (int c = 0; c < 4; c++) r.hash[c] = h3(data[64*c +: 64]);
    for (int f = 0; f < FILTERS; f++) begin
      foreach (desc_set[f][i]) r = with_candidate(r, f, desc_set[f][i]);
      if (desc_open[f]) r = with_candidate(r, f, desc_open_value[f]);
    end
    r.settled = settled;
    r.accept_cycle = cycle;
    r.sparse = expect_q.size() == 0 && res_mode == 0 && last_ready_low_cycle < cycle &&
               !ins_valid && ins_src_q.size() == 0 && cycle - last_ins_cycle > 40 &&
               cycle - rst_rise_cycle > 40 && distinct_banks(r);
    return r;
  endfunction

  // Outcomes that the filter memory allows for one probe: bit 1 hit, bit 0 miss. An install
  // is certain for the row once a STATUS read has covered it or once the row was accepted
  // INSTALL_BOUND cycles or more after its handshake. The second case sets outcome_by_bound,
  // and the first one alone sets outcome_by_read.
  function automatic bit [1:0] probe_outcomes(logic [12:0] block, logic [HASH_BITS-1:0] h, int row_settled,
                                              longint row_cycle);
    bit [1:0] outcomes;
    int entry;
    outcomes = 2'b00;
    for (int k = history[block].size() - 1; k >= 0; k--) begin
      entry = history[block][k];
      outcomes[bit_test(log_value[entry], h) ? 1 : 0] = 1'b1;
      if (log_maybe[entry]) continue;
      if (entry < row_settled) begin
        if (row_cycle - log_cycle[entry] < INSTALL_BOUND) outcome_by_read = 1'b1;
        return outcomes;
      end
      if (row_cycle - log_cycle[entry] >= INSTALL_BOUND) begin
        outcome_by_bound = 1'b1;
        return outcomes;
      end
    end
    return 2'b11;
  endfunction

  function automatic bit [1:0] filter_outcomes(row_t r, int f);
    bit [1:0] outcomes;
    desc_t d;
    logic [HASH_BITS-1:0] h;
    outcome_by_bound = 1'b0;
    outcome_by_read = 1'b0;
    if (r.desc_any[f]) return 2'b11;
    outcomes = 2'b00;
    for (int i = 0; i < int'(r.desc_count[f]); i++) begin
      d = r.desc[f][i];
      h = r.hash[d[1:0]];
      outcomes |= probe_outcomes(block_of(d, h, f), h, int'(r.settled), longint'(r.accept_cycle));
    end
    return outcomes;
  endfunction

  // value of a block that every row accepted from now on must see, bit 64 set when known
  function automatic logic [64:0] certain_value(int block);
    int entry;
    if (history[block].size() == 0) return '0;
    entry = history[block][history[block].size() - 1];
    if (entry >= settled || log_maybe[entry]) return '0;
    return {1'b1, log_value[entry]};
  endfunction

  function automatic void check_result(row_t r, logic [127:0] sideband, logic pass, logic [7:0] hit);
    logic [7:0] mask;
    bit [1:0] outcomes;
    logic [7:0] would_miss;
    mask = r.data[391:384];
    would_miss = '0;
    if (sideband !== r.data[383:256])
      fail($sformatf("sideband %h, expected %h (row id %0d)", sideband, r.data[383:256], r.data[287:256]));
    if (pass !== (hit == mask))
      fail($sformatf("res_pass %b with res_hit %h and mask %h", pass, hit, mask));
    for (int f = 0; f < FILTERS; f++) begin
      outcomes = filter_outcomes(r, f);
      if (outcomes == 2'b01) would_miss[f] = 1'b1;
      if (!mask[f]) begin
        if (hit[f] !== 1'b0) fail($sformatf("res_hit[%0d] set for an inactive filter (mask %h)", f, mask));
        continue;
      end
      if (outcomes == 2'b11) begin
        filter_unchecked++;
        continue;
      end
      filter_checks++;
      if (outcome_by_bound) bound_checks++;
      if (outcome_by_read) read_checks++;
      if (hit[f] !== outcomes[1])
        fail($sformatf("res_hit[%0d] = %b, expected %b (row id %0d, mask %h)", f, hit[f], outcomes[1],
                       r.data[287:256], mask));
    end
    if (mask == 0) cover_empty_mask++;
    if (pass === 1'b1 && (~mask & would_miss) != 0) cover_pass_inactive_miss++;
    if (pass === 1'b0 && (hit & mask) != 0) cover_fail_active_hit++;
  endfunction

  // against the reference model's results, and the predictor against the model
  function automatic void check_vector(row_t r);
    logic [143:0] want;
    bit [1:0] outcomes;
    if (vector_next >= VECTOR_ROWS) begin
      fail("more results than vectors");
      return;
    end
    want = vector_result[vector_next];
    if (res_sideband !== want[127:0] || res_hit !== want[135:128] || res_pass !== want[136])
      fail($sformatf("vector %0d: sideband %h hit %h pass %b, the model gives %h %h %b", vector_next,
                     res_sideband, res_hit, res_pass, want[127:0], want[135:128], want[136]));
    for (int f = 0; f < FILTERS; f++) begin
      if (!r.data[384 + f]) continue;
      outcomes = filter_outcomes(r, f);
      if (outcomes == 2'b11) fail($sformatf("vector %0d: filter %0d reads a block of unknown contents", vector_next, f));
      else if (outcomes[1] != want[128 + f])
        fail($sformatf("vector %0d: predictor and model disagree on filter %0d", vector_next, f));
    end
    vector_next++;
  endfunction

  function automatic void take_result();
    row_t r;
    if (expect_q.size() == 0) begin
      fail($sformatf("result with no row in flight (sideband %h)", res_sideband));
      return;
    end
    r = expect_q.pop_front();

    // A row taken after a STATUS read started waits for the read's value.
    if (status_open && r.accept_cycle > status_start_cycle && !vector_mode)
      deferred_q.push_back('{r, res_sideband, res_pass, res_hit});
    else
      check_result(r, res_sideband, res_pass, res_hit);
    if (vector_mode) check_vector(r);
    results_taken++;
    if (enable_set == 2'b11) counters_known = 1'b0;
    if (enable_set == 2'b10) begin
      xcount[0]++;
      for (int f = 0; f < FILTERS; f++) begin
        xcount[1 + f] += longint'(r.data[384 + f]);
        xcount[9 + f] += longint'(res_hit[f] & r.data[384 + f]);
      end
    end
  endfunction

  // Rows taken after a STATUS read started see the installs taken before it, given in
  // covered, when that read returned ins_busy = 0.
  function automatic void release_deferred(int covered, longint start_cycle);
    result_t item;
    foreach (expect_q[i])
      if (expect_q[i].accept_cycle > start_cycle && expect_q[i].settled < covered) expect_q[i].settled = covered;
    while (deferred_q.size() != 0) begin
      item = deferred_q.pop_front();
      if (item.row.settled < covered) item.row.settled = covered;
      check_result(item.row, item.sideband, item.pass, item.hit);
    end
  endfunction

  // upper bound on what the released rows still in the result output add to a counter
  function automatic longint pending_count(int index);
    longint sum;
    sum = 0;
    for (int i = 0; i < 2 && i < expect_q.size(); i++) begin
      if (index == 0) sum++;
      else sum += longint'(expect_q[i].data[384 + (index - 1) % 8]);
    end
    return sum;
  endfunction

  // clk domain monitor
  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles) begin
      fail("watchdog: run exceeded its cycle budget");
      finish_run();
    end

    if (!rst_n || rst_pulsed) begin
      rst_pulsed = 1'b0;
      if (checks_on) begin
        if (reset_edges == 0) begin
          if (res_valid && res_ready) take_result();
        end else if (res_valid !== 1'b0) begin
          fail("res_valid high after the first edge of a core reset");
        end
        if (row_valid && row_ready !== 1'b0) fail("row_ready high at an edge where rst_n is low");
        if (ins_valid && ins_ready !== 1'b0) fail("ins_ready high at an edge where rst_n is low");
      end
      expect_q.delete();
      result_held = 1'b0;
      stall_cycles = 0;
      reset_edges++;
    end else begin
      reset_edges = 0;

      // ready after reset
      if (ready_wait && checks_on) begin
        if (row_ready === 1'b1) row_ready_seen = 1'b1;
        if (ins_ready === 1'b1) ins_ready_seen = 1'b1;
        if (row_ready_seen && ins_ready_seen) begin
          ready_wait = 1'b0;
        end else if (cycle - rst_rise_cycle >= READY_BOUND) begin
          fail($sformatf("row_ready %b ins_ready %b still low %0d cycles after rst_n rose",
                         row_ready, ins_ready, cycle - rst_rise_cycle));
          ready_wait = 1'b0;
        end
      end

      // results
      if (checks_on) begin
        if (result_held) begin
          if (res_valid !== 1'b1) fail("res_valid fell before its transfer");
          else if ({res_sideband, res_pass, res_hit} !== held_result) fail("result changed before its transfer");
        end
        if (res_valid === 1'b1) begin
          if (expect_q.size() == 0) begin
            fail($sformatf("res_valid with no row in flight (sideband %h)", res_sideband));
          end else if (!expect_q[0].valid_seen) begin
            expect_q[0].valid_seen = 1'b1;
            if (expect_q[0].sparse) begin
              sparse_checked++;
              if (cycle - expect_q[0].accept_cycle > latency_max) latency_max = int'(cycle - expect_q[0].accept_cycle);
              if (cycle - expect_q[0].accept_cycle > LATENCY_BOUND)
                fail($sformatf("latency %0d cycles for a row without bank conflicts", cycle - expect_q[0].accept_cycle));
            end
          end
        end else if (res_valid !== 1'b0) begin
          fail("res_valid unknown");
        end
        result_held = res_valid === 1'b1 && res_ready !== 1'b1;
        held_result = {res_sideband, res_pass, res_hit};
        if (res_valid === 1'b1 && res_ready) take_result();
      end
      if (!res_ready) last_ready_low_cycle = cycle;

      if (checks_on && $isunknown({row_ready, ins_ready})) fail("row_ready or ins_ready unknown");

      // rows
      if (row_valid && row_ready === 1'b1) begin
        expect_q.push_back(snapshot(row_data));
        rows_accepted++;
        row_taken = 1'b1;
        if (expect_q.size() > occupancy_max) occupancy_max = expect_q.size();
        if (checks_on && expect_q.size() > HELD_ROWS)
          fail($sformatf("%0d rows held between the ports", expect_q.size()));
      end

      // installs
      if (ins_valid && ins_ready === 1'b1) begin
        log_addr.push_back(ins_addr);
        log_value.push_back(ins_block);
        log_maybe.push_back(1'b0);
        log_cycle.push_back(cycle);
        history[ins_addr].push_back(ins_count);
        ins_count++;
        last_ins_cycle = cycle;
        ins_taken = 1'b1;
      end

      // progress
      if (row_taken || ins_taken || (res_valid && res_ready)) begin
        stall_cycles = 0;
      end else if ((expect_q.size() != 0 || row_valid || ins_valid) && res_ready) begin
        stall_cycles++;
        if (stall_cycles > 4000) begin
          fail($sformatf("no transfer for 4000 cycles with %0d rows in flight", expect_q.size()));
          finish_run();
        end
      end
    end
    if (expect_q.size() < outstanding_min) outstanding_min = expect_q.size();
    if (expect_q.size() > outstanding_max) outstanding_max = expect_q.size();
  end

  // core reset edges
  always @(negedge rst_n) begin
    core_resets++;
    rst_pulsed = 1'b1;
    rst_low = 1'b1;
    rst_fall_time = $realtime;
    for (int f = 0; f < FILTERS; f++) begin
      desc_set[f].delete();
      desc_set[f].push_back('0);
    end
    enable_set = 2'b10;
    for (int s = settled; s < ins_count; s++) begin
      log_maybe[s] = 1'b1;
      reinstall_q.push_back(int'(log_addr[s]));
    end
    #0.02;
    if (checks_on && (row_ready !== 1'b0 || ins_ready !== 1'b0))
      fail($sformatf("row_ready %b ins_ready %b did not fall with rst_n", row_ready, ins_ready));
  end

  always @(posedge rst_n) begin
    rst_low = 1'b0;
    rst_rise_time = $realtime;
    rst_rise_cycle = cycle;
    ready_wait = 1'b1;
    row_ready_seen = 1'b0;
    ins_ready_seen = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      base_lo[i] = xcount[i];
      base_hi[i] = xcount[i];
    end
    counters_known = 1'b1;
    status_known = 1'b1;
    status_end_cycle = cycle;
    if (!checks_on) checks_on = 1'b1;
  end

  always @(negedge apb_presetn) begin
    apb_resets++;
    apb_reset_fell = 1'b1;
  end

  always @(posedge apb_presetn) apb_checks_on = 1'b1;

  // APB monitor
  always @(posedge apb_pclk) begin
    if (apb_checks_on) begin
      if (!apb_presetn && apb_pready !== 1'b0) fail("apb_pready high while apb_presetn is low");
      if (apb_presetn && $isunknown(apb_pready)) fail("apb_pready unknown");
      // apb_prdata and apb_pslverr may hold their values through the cycle in which apb_presetn falls
      if (apb_pready !== 1'b1 && !apb_reset_fell && (apb_prdata !== '0 || apb_pslverr !== 1'b0))
        fail($sformatf("apb_prdata %h apb_pslverr %b while apb_pready is low (psel %b penable %b, %0d APB resets)",
                       apb_prdata, apb_pslverr, apb_psel, apb_penable, apb_resets));
    end
    apb_reset_fell = 1'b0;
  end

  // row driver
  initial begin
    forever begin
      @(negedge clk);
      if (row_taken) begin
        row_valid = 1'b0;
        row_taken = 1'b0;
      end
      if (!row_valid && row_src_q.size() != 0) begin
        if (row_src_q[0].gap != 0) begin
          row_src_q[0].gap = row_src_q[0].gap - 1;
        end else if (!row_wait_ready || row_ready === 1'b1) begin
          row_data = row_src_q[0].data;
          row_valid = 1'b1;
          void'(row_src_q.pop_front());
        end
      end
    end
  end

  // install driver
  initial begin
    forever begin
      @(negedge clk);
      if (ins_taken) begin
        ins_valid = 1'b0;
        ins_taken = 1'b0;
      end
      if (!ins_valid && ins_src_q.size() != 0) begin
        if (ins_src_q[0].gap != 0) begin
          ins_src_q[0].gap = ins_src_q[0].gap - 1;
        end else if (!ins_wait_ready || ins_ready === 1'b1) begin
          ins_addr = ins_src_q[0].addr;
          ins_block = ins_src_q[0].block;
          ins_valid = 1'b1;
          void'(ins_src_q.pop_front());
        end
      end
    end
  end

  // result receiver
  initial begin
    forever begin
      @(negedge clk);
      case (res_mode)
        0: res_ready = 1'b1;
        1: res_ready = $urandom_range(99) >= res_low_percent;
        2: res_ready = 1'b0;
        default: res_ready = (cycle % res_period) != 0;
      endcase
    end
  end

  // APB master

  bit apb_keep_select = 1'b0;
  logic [31:0] config_value = '0;

  function automatic int counter_index(logic [11:0] addr);
    if (addr == REG_ROWS) return 0;
    if (addr >= REG_PROBES && addr < REG_PROBES + 12'h040) return (addr[2] ? 9 : 1) + int'(addr[5:3]);
    return -1;
  endfunction

  function automatic bit desc_member(desc_t d, desc_t set_a [$], desc_t set_b [$]);
    foreach (set_a[i]) if (set_a[i] == d) return 1'b1;
    foreach (set_b[i]) if (set_b[i] == d) return 1'b1;
    return 1'b0;
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit ended,
                              input bit keep_select);
    logic [11:0] word;
    realtime start_time;
    realtime end_time;
    realtime window_end;
    longint start_cycle;
    longint end_cycle;
    bit status_read;
    int resets_at_start;
    bit touched;
    bit fell;
    int ins_at_start;
    longint accepted_at_start;
    longint x_start [COUNTERS];
    desc_t set_start [$];
    bit [1:0] enable_start;
    int f;
    int index;
    int edges;
    longint low;
    longint high;

    word = {addr[11:2], 2'b00};
    f = int'(word[4:2]);
    status_read = !write && word == REG_STATUS;
    rdata = '0;
    error = 1'b0;
    ended = 1'b0;

    wait (apb_presetn === 1'b1);
    if (!apb_keep_select) @(negedge apb_pclk);
    apb_keep_select = 1'b0;
    if (!apb_presetn) return;

    // setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    start_time = $realtime;
    start_cycle = cycle;
    if (status_read) begin
      status_open = 1'b1;
      status_start_cycle = cycle;
    end
    resets_at_start = core_resets;
    ins_at_start = ins_count;
    accepted_at_start = rows_accepted;
    outstanding_min = expect_q.size();
    outstanding_max = expect_q.size();
    for (int i = 0; i < COUNTERS; i++) x_start[i] = xcount[i];
    if (word >= REG_DESC && word < REG_DESC + 12'h020) begin
      set_start = desc_set[f];
      if (write) begin
        desc_open[f] = 1'b1;
        desc_open_value[f] = wdata[18:0];
        for (int i = 0; i < expect_q.size(); i++) begin
          expect_q[i] = with_candidate(expect_q[i], f, wdata[18:0]);
        end
      end
    end
    enable_start = enable_set;

    @(posedge apb_pclk);
    if (apb_presetn) begin
      @(negedge apb_pclk);
      if (apb_presetn) apb_penable = 1'b1;
      edges = 0;
      while (apb_presetn) begin
        @(posedge apb_pclk);
        if (!apb_presetn) break;
        if (apb_pready === 1'b1) begin
          ended = 1'b1;
          rdata = apb_prdata;
          error = apb_pslverr;
          break;
        end
        edges++;
        if (edges > 200) begin
          fail($sformatf("APB access to %h did not end in 200 cycles", addr));
          break;
        end
      end
    end
    end_time = $realtime;
    end_cycle = cycle;

    // release the bus
    if (ended) begin
      @(negedge apb_pclk);
      apb_penable = 1'b0;
      apb_psel = keep_select;
      apb_keep_select = keep_select;
    end else begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    if (word >= REG_DESC && word < REG_DESC + 12'h020 && write) desc_open[f] = 1'b0;

    fell = core_resets != resets_at_start;
    window_end = rst_low ? 1.0e12 : rst_rise_time + CORE_RESET_NS;
    touched = fell || start_time <= window_end && end_time >= rst_fall_time;

    // rows taken during a STATUS read
    if (status_read) begin
      status_open = 1'b0;
      release_deferred(ended && !error && !touched && rdata[0] === 1'b0 && start_time > rst_rise_time ?
                       ins_at_start : 0, start_cycle);
      if (!ended || error || touched) status_known = 1'b0;
    end

    if (!ended) apb_aborted++;
    else if (error) apb_errors++;
    else apb_normal++;

    // aborted by an APB reset: a write may or may not have taken effect
    if (!ended) begin
      if (!write) return;
      if (word >= REG_DESC && word < REG_DESC + 12'h020) begin
        if (!desc_member(wdata[18:0], desc_set[f], set_start) || desc_set[f].size() == 0)
          desc_set[f].push_back(wdata[18:0]);
      end else if (word == REG_CTRL) begin
        enable_set[wdata[0]] = 1'b1;
        if (wdata[1]) counters_known = 1'b0;
      end
      return;
    end

    if (error) begin
      if (!touched)
        fail($sformatf("apb_pslverr on %s %h with the core out of reset", write ? "write" : "read", addr));
      if (!write && rdata !== '0) fail($sformatf("read of %h with apb_pslverr returned %h", addr, rdata));
      return;
    end

    // writes
    if (write) begin
      if (word >= REG_DESC && word < REG_DESC + 12'h020) begin
        if (!fell) desc_set[f].delete();
        if (!desc_member(wdata[18:0], desc_set[f], desc_set[f])) desc_set[f].push_back(wdata[18:0]);
      end else if (word == REG_CTRL) begin
        if (fell || outstanding_max != 0 && enable_set != (2'b01 << wdata[0])) begin
          counters_known = 1'b0;
        end
        if (fell) enable_set[wdata[0]] = 1'b1;
        else enable_set = 2'b01 << wdata[0];
        if (wdata[1]) begin
          if (fell) begin
            counters_known = 1'b0;
          end else begin
            for (int i = 0; i < COUNTERS; i++) begin
              base_lo[i] = x_start[i];
              base_hi[i] = xcount[i] + pending_count(i);
            end
          end
        end
      end
      return;
    end

    // reads
    if (word == REG_CTRL) begin
      if (rdata[31:1] !== '0) fail($sformatf("CTRL reads %h, reserved bits or count_clear set", rdata));
      if (!enable_start[rdata[0]] && !enable_set[rdata[0]]) fail($sformatf("CTRL.count_enable reads %b", rdata[0]));
      if (!touched) enable_set = 2'b01 << rdata[0];
    end else if (word == REG_STATUS) begin
      if (rdata[31:2] !== '0) fail($sformatf("STATUS reads %h, reserved bits set", rdata));
      if (!touched) begin
        if (rdata[1] && outstanding_min > 2)
          fail($sformatf("STATUS.idle reads 1 with at least %0d rows in flight", outstanding_min));
        if (!rdata[1] && outstanding_max == 0 && rows_accepted == accepted_at_start)
          fail("STATUS.idle reads 0 with no row in flight");
        if (rdata[0] && ins_count == 0) fail("STATUS.ins_busy reads 1 before any install");
        if (!rdata[0] && status_known && last_ins_cycle > status_end_cycle && last_ins_cycle <= start_cycle &&
            last_ins_cycle > rst_rise_cycle)
          fail($sformatf("STATUS.ins_busy reads 0, yet an install was taken %0d cycles after the previous %s",
                         last_ins_cycle - status_end_cycle, "STATUS read ended"));
        if (!rdata[0] && start_time > rst_rise_time && ins_at_start > settled) settled = ins_at_start;
        status_known = 1'b1;
        status_end_cycle = end_cycle;
      end
    end else if (word == REG_CONFIG) begin
      if (config_value == 0) begin
        config_value = rdata;
        note($sformatf("CONFIG reads queue depth %0d", rdata));
      end
      if (rdata < 4 || rdata > 10 || rdata !== config_value)
        fail($sformatf("CONFIG reads %h, earlier %h", rdata, config_value));
    end else if (word >= REG_DESC && word < REG_DESC + 12'h020) begin
      if (rdata[31:19] !== '0) fail($sformatf("DESC[%0d] reads %h, reserved bits set", f, rdata));
      if (!desc_member(rdata[18:0], set_start, desc_set[f]))
        fail($sformatf("DESC[%0d] reads %h, not a value it can hold", f, rdata));
      if (!touched) begin
        desc_set[f].delete();
        desc_set[f].push_back(rdata[18:0]);
      end
    end else if (counter_index(word) >= 0) begin
      index = counter_index(word);
      if (counters_known && !touched) begin
        low = x_start[index] - base_hi[index];
        high = xcount[index] + pending_count(index) - base_lo[index];
        if (longint'(rdata) < low || longint'(rdata) > high)
          fail($sformatf("counter %h reads %0d, expected %0d to %0d", word, rdata, low, high));
      end
    end else if (rdata !== '0) begin
      fail($sformatf("unlisted address %h reads %h", word, rdata));
    end
  endtask

  // Every access goes through one server process, so that the checking code above is
  // elaborated once rather than at every call site.
  typedef struct packed {
    logic write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic keep_select;
  } apb_request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic error;
    logic ended;
  } apb_response_t;

  apb_request_t apb_request_q[$];
  apb_response_t apb_response [int];
  int apb_issued = 0;
  int apb_served = 0;

  initial begin
    apb_request_t request;
    apb_response_t response;
    logic [31:0] rdata;
    bit error;
    bit ended;
    forever begin
      wait (apb_request_q.size() != 0);
      request = apb_request_q.pop_front();
      apb_transfer(request.write, request.addr, request.wdata, rdata, error, ended, request.keep_select);
      response.rdata = rdata;
      response.error = error;
      response.ended = ended;
      apb_response[apb_served] = response;
      apb_served++;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit ended,
                            input bit keep_select = 1'b0);
    int ticket;
    apb_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.keep_select = keep_select;
    ticket = apb_issued;
    apb_issued++;
    apb_request_q.push_back(request);
    wait (apb_served > ticket);
    rdata = apb_response[ticket].rdata;
    error = apb_response[ticket].error;
    ended = apb_response[ticket].ended;
    apb_response.delete(ticket);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit ended;
    apb_access(1'b1, addr, data, rdata, error, ended);
    if (!ended || error) fail($sformatf("write of %h to %h did not complete", data, addr));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    bit ended;
    apb_access(1'b0, addr, '0, rdata, error, ended);
    if (!ended || error) fail($sformatf("read of %h did not complete", addr));
  endtask

  task automatic apb_check(logic [11:0] addr);
    logic [31:0] rdata;
    apb_read(addr, rdata);
  endtask

  // sequences

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic push_row(logic [391:0] data, int gap = 0);
    row_item_t item;
    while (row_src_q.size() >= 64) @(negedge clk);
    item.data = data;
    item.gap = 16'(gap);
    row_src_q.push_back(item);
  endtask

  function automatic logic [127:0] next_sideband();
    row_id++;
    return {$urandom, $urandom, $urandom, 32'(row_id)};
  endfunction

  function automatic logic [63:0] random_key();
    case ($urandom_range(9))
      0: return 64'($urandom_range(15));
      1: return ~64'($urandom_range(15));
      default: return {$urandom, $urandom};
    endcase
  endfunction

  function automatic logic [391:0] random_row(logic [7:0] mask);
    logic [3:0][63:0] keys;
    for (int c = 0; c < 4; c++) keys[c] = random_key();
    return make_row(mask, keys, next_sideband());
  endfunction

  function automatic logic [7:0] random_mask();
    case ($urandom_range(7))
      0: return 8'h00;
      1: return 8'hFF;
      2: return 8'h01 << $urandom_range(7);
      default: return 8'($urandom);
    endcase
  endfunction

  task automatic wait_drained(int limit = 20000);
    int waited;
    waited = 0;
    while (row_src_q.size() != 0 || row_valid || expect_q.size() != 0 || ins_src_q.size() != 0 || ins_valid) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("rows did not drain in %0d cycles (%0d in flight)", limit, expect_q.size()));
        stop_run();
      end
    end
    wait_cycles(4);
  endtask

  function automatic logic [63:0] random_block(int density);
    logic [63:0] a, b, c, d;
    a = {$urandom, $urandom};
    b = {$urandom, $urandom};
    c = {$urandom, $urandom};
    d = {$urandom, $urandom};
    case (density)
      0: return a & b;
      1: return a;
      2: return a | b | (c & d);
      default: return a | b | c;
    endcase
  endfunction

  task automatic install(int addr, logic [63:0] value, int gap = 0);
    ins_item_t item;
    while (ins_src_q.size() >= 64) @(negedge clk);
    item.addr = 13'(addr);
    item.block = value;
    item.gap = 16'(gap);
    ins_src_q.push_back(item);
    scene_block[addr] = value;
  endtask

  task automatic install_range(int first, int count, int density);
    for (int b = first; b < first + count; b++) install(b, random_block(density));
  endtask

  // wait for a STATUS read that started after the last install to return ins_busy = 0
  task automatic settle_installs();
    logic [31:0] status;
    int tries;
    while (ins_src_q.size() != 0 || ins_valid) @(negedge clk);
    tries = 0;
    while (settled < ins_count) begin
      apb_read(REG_STATUS, status);
      tries++;
      if (tries > 100) begin
        fail("STATUS.ins_busy stayed 1");
        stop_run();
      end
    end
  endtask

  task automatic set_desc(int f, desc_t d);
    scene_desc[f] = d;
    apb_write(REG_DESC + 12'(4 * f), 32'(d));
  endtask

  task automatic apply_scene();
    for (int f = 0; f < FILTERS; f++) apb_write(REG_DESC + 12'(4 * f), 32'(scene_desc[f]));
  endtask

  // random descriptors whose ranges lie in the installed blocks [0, 2048)
  task automatic random_scene();
    for (int f = 0; f < FILTERS; f++)
      set_desc(f, make_desc($urandom_range(3), $urandom_range(2047), $urandom_range(11)));
  endtask

  task automatic workload_scene();
    for (int f = 0; f < FILTERS; f++) set_desc(f, make_desc(f / 2, 128 * f, 7));
  endtask

  // after a core reset: wait out the APB error window, write back the blocks whose installs
  // may have been lost, restore the descriptors and settle
  task automatic recover_core();
    int addr;
    wait (rst_n === 1'b1);
    #(CORE_RESET_NS + 5.0);
    while (reinstall_q.size() != 0) begin
      addr = reinstall_q.pop_front();
      install(addr, scene_block[addr]);
    end
    apply_scene();
    settle_installs();
  endtask

  task automatic check_counters_exact();
    wait_drained();
    apb_check(REG_ROWS);
    for (int f = 0; f < FILTERS; f++) begin
      apb_check(REG_PROBES + 12'(8 * f));
      apb_check(REG_HITS + 12'(8 * f));
    end
    if (!counters_known) fail("counters not known after draining");
    for (int i = 0; i < COUNTERS; i++)
      if (base_lo[i] != base_hi[i]) fail("counter bounds not exact after draining");
  endtask

  task automatic clear_counters();
    wait_drained();
    apb_write(REG_CTRL, 32'h3);
    counters_known = 1'b1;
  endtask

  task automatic core_reset(realtime low_ns);
    @(negedge clk);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(realtime low_ns);
    @(negedge clk);
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(low_ns);
    apb_presetn = 1'b1;
  endtask

  // a key whose probe by filter f reads block target and tells values a and b apart
  function automatic logic [63:0] find_key_for_block(int f, desc_t d, int target, logic [63:0] a, logic [63:0] b);
    logic [63:0] key;
    logic [HASH_BITS-1:0] h;
    for (int i = 0; i < 200000; i++) begin
      key = {$urandom, $urandom};
      h = h3(key);
      if (int'(block_of(d, h, f)) == target && bit_test(a, h) != bit_test(b, h)) return key;
    end
    fail($sformatf("no key found for block %h", target));
    return '0;
  endfunction

  task automatic bring_up();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #60.0;
    @(negedge clk);
    apb_presetn = 1'b1;
    #3.0;
    @(negedge clk);
    rst_n = 1'b1;
    #(CORE_RESET_NS + 5.0);
    wait_cycles(4);
    apb_check(REG_CONFIG);
  endtask

  task automatic report_statistics();
    note($sformatf("rows accepted %0d, results %0d, filter results checked %0d, ambiguous %0d",
             rows_accepted, results_taken, filter_checks, filter_unchecked));
    note($sformatf("filter results decided by the age of an install %0d, by a STATUS read alone %0d", bound_checks,
             read_checks));
    note($sformatf("rows without bank conflicts %0d, their largest latency %0d cycles, most rows held %0d",
             sparse_checked, latency_max, occupancy_max));
    note($sformatf("APB accesses: %0d normal, %0d with apb_pslverr, %0d ended by an APB reset",
             apb_normal, apb_errors, apb_aborted));
    note($sformatf("%0d cycles of clk", cycle));
  endtask

  // background rows, installs and register traffic
  initial begin
    forever begin
      wait (feed_rows);
      while (feed_rows) push_row(random_row(random_mask()), $urandom_range(feed_gap_max));
    end
  end

  initial begin
    int addr;
    forever begin
      wait (feed_installs);
      while (feed_installs) begin
        addr = $urandom_range(2047);
        install(addr, random_block(2), $urandom_range(feed_install_gap_max));
      end
    end
  end

  // random register traffic that keeps the counters and descriptors checkable
  task automatic random_access();
    logic [31:0] rdata;
    bit error;
    bit ended;
    int f;
    f = $urandom_range(7);
    case ($urandom_range(5))
      0: apb_access(1'b1, REG_DESC + 12'(4 * f), 32'(make_desc($urandom_range(3), $urandom_range(2047),
                    $urandom_range(11))), rdata, error, ended);
      1: apb_access(1'b0, REG_DESC + 12'(4 * f), '0, rdata, error, ended);
      2: apb_access(1'b0, REG_STATUS, '0, rdata, error, ended);
      3: apb_access(1'b0, REG_CONFIG, '0, rdata, error, ended);
      4: apb_access(1'b0, REG_ROWS, '0, rdata, error, ended);
      default: apb_access(1'b0, REG_PROBES + 12'(8 * f) + ($urandom_range(1) ? 12'h4 : 12'h0), '0, rdata, error, ended);
    endcase
  endtask

  initial begin
    forever begin
      wait (feed_apb);
      apb_loop_busy = 1'b1;
      while (feed_apb) random_access();
      apb_loop_busy = 1'b0;
    end
  end

  task automatic stop_apb_loop();
    feed_apb = 1'b0;
    wait (!apb_loop_busy);
  endtask

  // keys chosen so that every active filter reads a known block
  function automatic logic [391:0] known_row(logic [7:0] mask, bit want_distinct_banks = 1'b0);
    logic [3:0][63:0] keys;
    logic [HASH_BITS-1:0] h;
    logic [64:0] word;
    bit [31:0] used;
    bit good;
    int bank;
    for (int i = 0; i < 20000; i++) begin
      for (int c = 0; c < 4; c++) keys[c] = random_key();
      good = 1'b1;
      used = '0;
      for (int f = 0; f < FILTERS; f++) begin
        if (!mask[f]) continue;
        h = h3(keys[scene_desc[f][1:0]]);
        word = certain_value(int'(block_of(scene_desc[f], h, f)));
        bank = bank_of(block_of(scene_desc[f], h, f));
        if (!word[64] || want_distinct_banks && used[bank]) good = 1'b0;
        used[bank] = 1'b1;
      end
      if (good) return make_row(mask, keys, next_sideband());
    end
    fail($sformatf("no row found for mask %h", mask));
    return make_row(mask, keys, next_sideband());
  endfunction

  // a row on which the filters in care hit where want is set and miss elsewhere
  function automatic logic [391:0] outcome_row(logic [7:0] mask, logic [7:0] care, logic [7:0] want);
    logic [3:0][63:0] keys;
    logic [HASH_BITS-1:0] h;
    logic [64:0] word;
    bit good;
    for (int i = 0; i < 50000; i++) begin
      for (int c = 0; c < 4; c++) keys[c] = {$urandom, $urandom};
      good = 1'b1;
      for (int f = 0; f < FILTERS; f++) begin
        if (!care[f]) continue;
        h = h3(keys[scene_desc[f][1:0]]);
        word = certain_value(int'(block_of(scene_desc[f], h, f)));
        if (!word[64] || bit_test(word[63:0], h) != want[f]) good = 1'b0;
      end
      if (good) return make_row(mask, keys, next_sideband());
    end
    fail($sformatf("no row found with outcome %h on filters %h", want, care));
    return '0;
  endfunction

  task automatic check_counters_bounded();
    wait_drained();
    apb_check(REG_ROWS);
    for (int f = 0; f < FILTERS; f++) begin
      apb_check(REG_PROBES + 12'(8 * f));
      apb_check(REG_HITS + 12'(8 * f));
    end
  endtask

  task automatic read_descriptors();
    for (int f = 0; f < FILTERS; f++) apb_check(REG_DESC + 12'(4 * f));
  endtask

  // count transfers over a window of cycles
  task automatic count_results(int window, output longint count);
    longint first;
    @(negedge clk);
    first = results_taken;
    repeat (window) @(negedge clk);
    count = results_taken - first;
  endtask

  task automatic test_workload();
    longint first_results;
    longint first_cycle;
    longint released;
    real rate;
    real rate_floor;
    bit dry;
    max_cycles = 60000;
    install_range(0, 1024, 2);
    workload_scene();
    settle_installs();
    clear_counters();

    // every row has all eight filters active and uniform keys
    feeding_workload = 1'b1;
    while (results_taken < 1000) @(negedge clk);
    first_results = results_taken;
    first_cycle = cycle;
    dry = 1'b0;
    repeat (20000) begin
      @(negedge clk);
      if (row_src_q.size() == 0 && !row_valid) dry = 1'b1;
    end
    released = results_taken - first_results;
    feeding_workload = 1'b0;
    if (dry) fail("row source ran dry in the measured window");
    rate = real'(released) * 1000.0 / real'(cycle - first_cycle);
    note($sformatf("FIGURE rows_per_kcycle %0.1f", rate));
    note($sformatf("released %0d rows in %0d cycles", released, cycle - first_cycle));

    // The interface gives the rate at depths 4 and 8 only.
    rate_floor = config_value == 4 ? 900.0 : config_value == 8 ? 950.0 : 0.0;
    if (rate_floor == 0.0) note($sformatf("no rate is given for queue depth %0d, so it is not checked", config_value));
    else if (rate < rate_floor) fail($sformatf("%0.1f rows per 1,000 cycles at queue depth %0d, below %0.0f", rate,
                                          config_value, rate_floor));
    check_counters_exact();
    apb_check(REG_STATUS);

    // all-zero keys
    for (int i = 0; i < 300; i++) push_row(make_row(8'hFF, '0, next_sideband()));
    check_counters_exact();
  endtask

  initial begin
    forever begin
      wait (feeding_workload);
      while (feeding_workload)
        push_row(make_row(8'hFF, {{$urandom, $urandom}, {$urandom, $urandom}, {$urandom, $urandom},
                                  {$urandom, $urandom}}, next_sideband()));
    end
  end

  task automatic test_basic();
    logic [11:0] unlisted [9];
    logic [7:0] mask;
    int a;
    int b;
    unlisted = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h080, 12'h0FC, 12'h100, 12'h7F0, 12'hFFC};

    // reset values and the register map
    apb_check(REG_CTRL);
    apb_check(REG_STATUS);
    apb_check(REG_CONFIG);
    read_descriptors();
    check_counters_exact();
    foreach (unlisted[i]) begin
      apb_write(unlisted[i], 32'hFFFF_FFFF);
      apb_check(unlisted[i]);
    end
    apb_check(REG_CTRL);
    read_descriptors();
    apb_write(REG_DESC + 12'h00D, 32'hFFFF_FFFF);
    apb_check(REG_DESC + 12'h00E);
    apb_check(REG_DESC + 12'h00F);
    apb_write(REG_DESC + 12'h00C, 32'h0);
    apb_check(REG_DESC + 12'h00C);

    install_range(0, 2048, 2);
    random_scene();
    settle_installs();

    // rows without bank conflicts, one at a time
    for (int i = 0; i < 60; i++) push_row(known_row(i < 10 ? 8'hFF : random_mask(), 1'b1), 40);
    wait_drained();
    if (sparse_checked < 50) fail($sformatf("latency measured on %0d rows only", sparse_checked));

    // empty masks into an empty window, then single ones at idle
    for (int i = 0; i < 300; i++) push_row(random_row(8'h00));
    wait_drained();
    for (int i = 0; i < 20; i++) push_row(random_row(8'h00), 30);
    wait_drained();
    if (cover_empty_mask < 320) fail($sformatf("only %0d empty-mask rows checked", cover_empty_mask));

    // an active filter misses, an inactive one would miss
    for (int i = 0; i < 40; i++) begin
      a = $urandom_range(7);
      b = (a + 1 + $urandom_range(6)) % 8;
      mask = (8'h01 << a) | (8'h01 << b);
      push_row(outcome_row(8'h01 << a, mask, 8'h01 << a), $urandom_range(3));
      push_row(outcome_row(mask, mask, 8'h01 << a), $urandom_range(3));
      push_row(outcome_row(8'h01 << b, mask, 8'h01 << a), $urandom_range(3));
      push_row(outcome_row(mask | 8'($urandom), mask, 8'h01 << a), $urandom_range(3));
    end
    for (int i = 0; i < 600; i++) push_row(known_row(random_mask()), $urandom_range(1));
    wait_drained();
    if (cover_pass_inactive_miss == 0) fail("no passing row had an inactive filter that would miss");
    if (cover_fail_active_hit == 0) fail("no failing row had an active filter that hit");

    // all-zero keys and repeated keys
    for (int i = 0; i < 200; i++) push_row(make_row(random_mask() | 8'h01, '0, next_sideband()));
    for (int i = 0; i < 100; i++) begin
      logic [63:0] key;
      key = random_key();
      push_row(make_row(random_mask(), {key, key, key, key}, next_sideband()));
    end
    wait_drained();

    // sizes above 13 act as 13, unaligned bases, single blocks
    set_desc(0, make_desc(0, $urandom_range(8191), 14));
    set_desc(1, make_desc(1, $urandom_range(8191), 15));
    set_desc(2, make_desc(2, 13'h7FF, 0));
    set_desc(3, make_desc(3, $urandom_range(2047), 5));
    set_desc(4, make_desc(0, $urandom_range(2047), 13));
    set_desc(5, make_desc(1, $urandom_range(2047), 1));
    set_desc(6, make_desc(2, $urandom_range(2047), 11));
    set_desc(7, make_desc(3, $urandom_range(2047), 10));
    for (int i = 0; i < 200; i++) push_row(known_row(random_mask()), $urandom_range(2));
    wait_drained();

    // counters, count_enable and count_clear
    check_counters_exact();
    apb_write(REG_CTRL, 32'h0);
    apb_check(REG_CTRL);
    for (int i = 0; i < 50; i++) push_row(known_row(random_mask()));
    check_counters_exact();
    apb_write(REG_CTRL, 32'h1);
    for (int i = 0; i < 50; i++) push_row(known_row(random_mask()));
    check_counters_exact();
    apb_write(REG_CTRL, 32'h3);
    apb_check(REG_CTRL);
    check_counters_exact();
    for (int i = 0; i < 50; i++) push_row(known_row(random_mask()));
    check_counters_exact();
    apb_check(REG_STATUS);
  endtask

  task automatic test_backpressure();
    longint high_count;
    longint low_count;
    install_range(0, 2048, 2);
    random_scene();
    settle_installs();

    // res_ready random every cycle
    res_mode = 1;
    foreach (res_low_percent_list[i]) begin
      res_low_percent = res_low_percent_list[i];
      for (int r = 0; r < 500; r++) push_row(known_row(random_mask()), $urandom_range(1));
      wait_drained();
    end
    row_wait_ready = 1'b1;
    ins_wait_ready = 1'b1;
    for (int r = 0; r < 300; r++) push_row(known_row(random_mask()), $urandom_range(2));
    wait_drained();
    row_wait_ready = 1'b0;
    ins_wait_ready = 1'b0;

    // results held back until the unit stops taking rows
    res_mode = 2;
    feed_gap_max = 0;
    feed_rows = 1'b1;
    wait_cycles(400);
    if (!row_valid || row_ready) fail("row port still open after 400 cycles with res_ready low");
    apb_check(REG_STATUS);
    feed_rows = 1'b0;
    res_mode = 0;
    wait_drained();
    note($sformatf("most rows held with res_ready low: %0d", occupancy_max));
    apb_check(REG_STATUS);

    // a single low cycle of res_ready costs at most one cycle
    for (int period = 8; period >= 2; period -= 6) begin
      empty_feed = 1'b1;
      res_mode = 0;
      wait_cycles(200);
      count_results(2000, high_count);
      res_period = period;
      res_mode = 3;
      wait_cycles(200);
      count_results(2000, low_count);
      res_mode = 0;
      empty_feed = 1'b0;
      wait_drained();
      note($sformatf("empty-mask rows in 2000 cycles: %0d with res_ready high, %0d with one low cycle in %0d",
               high_count, low_count, period));
      if (low_count < high_count - 2000 / period - 4)
        fail($sformatf("single low cycles of res_ready cost %0d results over %0d low cycles",
                       high_count - low_count, 2000 / period));
    end

    // random masks and random gaps with res_ready random
    res_mode = 1;
    res_low_percent = 30;
    feed_installs = 1'b0;
    for (int r = 0; r < 600; r++) push_row(known_row(8'hFF), 0);
    wait_drained();
    res_mode = 0;
    check_counters_exact();
  endtask

  initial begin
    forever begin
      wait (empty_feed);
      while (empty_feed) push_row(random_row(8'h00));
    end
  end

  // Size-5 descriptors at bases 32 * (24 + f) give each filter all 32 banks, and the low five
  // hash bits of its column pick the one it reads.
  function automatic desc_t spread_desc(int f);
    return make_desc(f % 4, 32 * (24 + f), 5);
  endfunction

  function automatic logic [63:0] bank_key(int f, int slice, int bank);
    logic [63:0] key;
    logic [HASH_BITS-1:0] h;
    for (int i = 0; i < 4000; i++) begin
      key = {$urandom, $urandom};
      h = h3(key);
      if ((int'(h[4:0]) ^ f) == 4 * bank + slice) return key;
    end
    fail($sformatf("no key sends filter %0d to slice %0d bank %0d", f, slice, bank));
    return key;
  endfunction

  // The filters of mask must use distinct columns, and filter f reads bank banks[f].
  function automatic logic [391:0] bank_row(logic [7:0] mask, int slice, int banks [FILTERS]);
    logic [3:0][63:0] keys;
    for (int c = 0; c < 4; c++) keys[c] = {$urandom, $urandom};
    for (int f = 0; f < FILTERS; f++) if (mask[f]) keys[f % 4] = bank_key(f, slice, banks[f]);
    return make_row(mask, keys, next_sideband());
  endfunction

  // Filter f is last granted in bank last, then its probes reach the heads of banks near and
  // far in the same cycle. Probes of filters f ^ 1 and f ^ 2 go ahead of the one in near and
  // hold it back for the two cycles by which the row to far comes later. Exactly one of the
  // two may win, so a double grant shows as a wrong or lost result and a lock as a hang.
  task automatic grant_case(int slice, int f, int near, int far, int last);
    int banks [FILTERS];
    logic [7:0] leaders;
    leaders = (8'h01 << (f ^ 1)) | (8'h01 << (f ^ 2));
    foreach (banks[i]) banks[i] = near;
    wait_drained();
    banks[f] = last;
    push_row(bank_row(8'h01 << f, slice, banks));
    push_row(bank_row(leaders, slice, banks));
    banks[f] = near;
    push_row(bank_row(8'h01 << f, slice, banks));
    banks[f] = far;
    push_row(bank_row(8'h01 << f, slice, banks));
  endtask

  // every filter, every pair of banks, and the last grant below, between and above the pair
  task automatic grant_order();
    int cases;
    int last;
    cases = 0;
    for (int f = 0; f < FILTERS; f++) set_desc(f, spread_desc(f));
    for (int f = 0; f < FILTERS; f++)
      for (int near = 0; near < 8; near++)
        for (int far = near + 1; far < 8; far++)
          for (int region = 0; region < 3; region++) begin
            case (region)
              0: last = near == 0 ? -1 : $urandom_range(near - 1);
              1: last = $urandom_range(far - 1, near);
              default: last = $urandom_range(7, far);
            endcase
            if (last < 0) continue;
            grant_case(cases % 4, f, near, far, last);
            cases++;
          end
    wait_drained();
    note($sformatf("grant order: %0d cases", cases));
  endtask

  task automatic test_bank_conflict();
    int bank;
    install_range(0, 2048, 2);
    for (int pass = 0; pass < 2; pass++) begin
      bank = $urandom_range(31);

      // eight filters of one block each in one bank
      for (int f = 0; f < FILTERS; f++) set_desc(f, make_desc(f % 4, 32 * (f + 8 * pass) + bank, 0));
      settle_installs();
      for (int r = 0; r < 200; r++) push_row(random_row(8'hFF));
      for (int r = 0; r < 100; r++) push_row(random_row(random_mask()), $urandom_range(1));
      wait_drained();

      // five in one bank, three elsewhere
      for (int f = 0; f < FILTERS; f++)
        set_desc(f, make_desc(f % 4, f < 5 ? 32 * (f + 20) + bank : 32 * f + (bank ^ f), 0));
      for (int r = 0; r < 200; r++) push_row(random_row(8'hFF));
      res_mode = 1;
      res_low_percent = 20;
      for (int r = 0; r < 100; r++) push_row(random_row(random_mask()), $urandom_range(1));
      wait_drained();
      res_mode = 0;

      // small ranges around one bank mixed with a wide one
      for (int f = 0; f < FILTERS; f++)
        set_desc(f, make_desc($urandom_range(3), f == 7 ? 0 : 32 * f + bank, f == 7 ? 11 : $urandom_range(2)));
      for (int r = 0; r < 300; r++) push_row(known_row(8'hFF));
      wait_drained();
    end
    grant_order();
    check_counters_exact();
  endtask

  task automatic test_install();
    int bank;
    int target;
    int blocks [16];
    logic [63:0] previous [16];
    logic [63:0] first [16];
    logic [63:0] value;
    logic [63:0] key;
    logic [HASH_BITS-1:0] h;
    desc_t wide;
    install_range(0, 2048, 2);
    random_scene();
    wide = make_desc(0, 0, 9);
    set_desc(0, wide);
    settle_installs();

    for (int round = 0; round < 6; round++) begin
      bank = $urandom_range(31);
      for (int i = 0; i < 16; i++) begin
        blocks[i] = 32 * i + bank;
        previous[i] = scene_block[blocks[i]];
      end

      // probes of the bank while installs to it go back to back
      for (int r = 0; r < 40; r++) begin
        for (int i = 0; i < 100000; i++) begin
          key = {$urandom, $urandom};
          h = h3(key);
          if (int'(block_of(wide, h, 0)) % 32 == bank) break;
        end
        push_row(make_row(8'h01 | 8'($urandom), {random_key(), random_key(), random_key(), key}, next_sideband()));
      end
      for (int i = 0; i < 16; i++) begin
        first[i] = random_block(2);
        if (i % 4 == 0) install(blocks[i], first[i]);
        install(blocks[i], random_block(2));
      end
      settle_installs();

      // every row from now on sees the last install of each block
      for (int i = 0; i < 16; i++) begin
        value = scene_block[blocks[i]];
        push_row(make_row(8'h01, {64'h0, 64'h0, 64'h0, find_key_for_block(0, wide, blocks[i], value, previous[i])},
                          next_sideband()));
        if (i % 4 == 0)
          push_row(make_row(8'h01, {64'h0, 64'h0, 64'h0, find_key_for_block(0, wide, blocks[i], value, first[i])},
                            next_sideband()));
        cover_new_block_seen++;
      end
      wait_drained();
    end

    // random installs among random rows, settled now and then
    for (int round = 0; round < 8; round++) begin
      feed_install_gap_max = round % 2 ? 0 : 12;
      feed_installs = 1'b1;
      for (int r = 0; r < 150; r++) push_row(random_row(random_mask()), $urandom_range(2));
      feed_installs = 1'b0;
      settle_installs();
      for (int r = 0; r < 100; r++) push_row(known_row(random_mask()), $urandom_range(1));
      wait_drained();
    end
    if (cover_new_block_seen < 90) fail("too few probes of freshly installed blocks");
    status_races(6);
    check_counters_exact();
  endtask

  // installs that meet the start of a STATUS read
  bit race_feed = 1'b0;
  logic [7:0] race_mask = '0;
  logic [3:0][63:0] race_keys = '0;
  logic [31:0] race_status = '0;
  bit race_read_done = 1'b0;
  int race_aligned [3] = '{0, 0, 0};
  bit [3:0] race_lead_missed [3] = '{4'b0, 4'b0, 4'b0};
  int race_zero = 0;

  initial begin
    forever begin
      wait (race_feed);
      while (race_feed) push_row(make_row(race_mask, race_keys, next_sideband()));
    end
  end

  function automatic int edges_before(realtime fall_time, realtime limit);
    int count;
    count = 0;
    for (realtime rise = fall_time + period_ns / 2.0; rise < limit; rise += period_ns) count++;
    return count;
  endfunction

  function automatic logic [63:0] with_outcome(logic [63:0] value, logic [HASH_BITS-1:0] h, bit hit);
    if (hit) return value | (64'd1 << h[18:13]) | (64'd1 << h[24:19]) | (64'd1 << h[30:25]) | (64'd1 << h[36:31]);
    return value & ~(64'd1 << h[18:13]);
  endfunction

  // One to three installs to one slice, the last of them to the target block, with the last
  // handshake on the last clk edge before PSEL of a STATUS read rises. Rows probe the target
  // every cycle. The predictor holds the rows taken after PSEL rose to the installs when the
  // read returns 0.
  task automatic status_race(int count, bit other_access);
    int f;
    int column;
    int target;
    int addr [3];
    logic [63:0] value [3];
    logic [64:0] known;
    logic [63:0] key;
    logic [HASH_BITS-1:0] h;
    desc_t d;
    bit old_hit;
    realtime psel_time;
    realtime fall_time;
    int lead;
    int offset;
    int next;
    logic [31:0] status;

    // target block with known contents
    wait_drained();
    f = $urandom_range(7);
    column = $urandom_range(3);
    target = $urandom_range(BLOCKS - 1);
    known = certain_value(target);
    if (!known[64]) begin
      install(target, random_block(2));
      settle_installs();
      known = certain_value(target);
    end

    // key and block values
    d = make_desc(column, target, 2);
    for (int i = 0; i < 1000; i++) begin
      key = {$urandom, $urandom};
      h = h3(key);
      if (int'(block_of(d, h, f)) == target) break;
    end
    old_hit = bit_test(known[63:0], h);
    for (int i = 0; i < count; i++) begin
      addr[i] = target;
      if (i < count - 1 && $urandom_range(1)) addr[i] = 32 * $urandom_range(255) + 4 * $urandom_range(7) + target % 4;
      value[i] = with_outcome(random_block(1), h, i == count - 1 ? !old_hit : old_hit);
    end
    set_desc(f, d);
    race_mask = 8'h01 << f;
    for (int c = 0; c < 4; c++) race_keys[c] = c == column ? key : random_key();
    race_feed = 1'b1;
    wait_cycles(20);

    // PSEL rises at the falling apb_pclk edge after next
    @(negedge apb_pclk);
    #1.0;
    psel_time = $realtime - 1.0 + APB_PERIOD_NS;
    race_read_done = 1'b0;
    fork
      begin
        apb_read(REG_STATUS, race_status);
        race_read_done = 1'b1;
      end
    join_none

    // The earlier installs start lead edges ahead of the last, and a lead that once left the
    // last install waiting for ins_ready past PSEL is not drawn again. The install driver clears
    // ins_valid at the falling clk edge after a handshake, so the pins are driven 20 ps later.
    do offset = $urandom_range(3);
    while (race_lead_missed[count - 1][offset] && race_lead_missed[count - 1] != 4'hF);
    lead = count - 1 + offset;
    next = 0;
    forever begin
      @(negedge clk);
      fall_time = $realtime;
      #0.02;
      if (ins_valid) continue;
      if (next == count) break;
      if (edges_before(fall_time, psel_time) <= (next < count - 1 ? lead + 1 : 1)) begin
        ins_addr = 13'(addr[next]);
        ins_block = value[next];
        ins_valid = 1'b1;
        scene_block[addr[next]] = value[next];
        next++;
      end
    end
    wait (race_read_done);
    if (last_ins_cycle == status_start_cycle) race_aligned[count - 1]++;
    else race_lead_missed[count - 1][offset] = 1'b1;
    if (race_status[0] === 1'b0) race_zero++;

    // when the read returned 1
    settle_installs();
    race_feed = 1'b0;
    wait_drained();

    // An install that has landed, then an access to another register or a write to STATUS,
    // which is read-only, leave ins_busy set.
    if (other_access) begin
      install(target, value[count - 1]);
      while (ins_src_q.size() != 0 || ins_valid) @(negedge clk);
      wait_cycles(INSTALL_BOUND);
      case ($urandom_range(2))
        0: apb_check(REG_CONFIG);
        1: set_desc(f, d);
        default: apb_write(REG_STATUS, 32'h0);
      endcase
      apb_read(REG_STATUS, status);
      settle_installs();
    end
  endtask

  task automatic status_races(int rounds);
    for (int round = 0; round < rounds; round++)
      for (int count = 1; count <= 3; count++) status_race(count, (round + count) % 3 == 0);
    note($sformatf("STATUS races: the last install met PSEL in %0d, %0d and %0d of %0d with 1, 2 and 3 installs",
                   race_aligned[0], race_aligned[1], race_aligned[2], rounds));
    note($sformatf("STATUS races: %0d first reads returned 0", race_zero));
    for (int count = 1; count <= 3; count++)
      if (2 * race_aligned[count - 1] < rounds)
        fail($sformatf("the last of %0d installs met PSEL in only %0d of %0d races", count, race_aligned[count - 1],
                       rounds));
  endtask

  task automatic test_install_status();
    status_races(8);
  endtask

  // Size-2 descriptors take only the slice from the hash, so with these bases all eight
  // filters of a row read distinct blocks of one bank, and the keys pick the slice.
  function automatic int probe_block(int f, int slice, int bank);
    return 32 * (8 + f) + 4 * bank + slice;
  endfunction

  task automatic point_filters(int bank);
    for (int f = 0; f < FILTERS; f++) set_desc(f, make_desc(f % 4, probe_block(f, 0, bank), 2));
  endtask

  // a random key whose hash has the given low bits
  function automatic logic [63:0] steered_key(int bits, int value);
    logic [63:0] key;
    logic [HASH_BITS-1:0] h;
    for (int i = 0; i < 1000; i++) begin
      key = {$urandom, $urandom};
      h = h3(key);
      if ((int'(h[2:0]) & ((1 << bits) - 1)) == value) return key;
    end
    fail($sformatf("no key found with hash bits %0d of %0d", value, bits));
    return key;
  endfunction

  // filter f reads slice h[1:0] ^ f[1:0], so each column gets its own steering
  function automatic logic [3:0][63:0] slice_keys(int slice);
    logic [3:0][63:0] keys;
    for (int c = 0; c < 4; c++) keys[c] = steered_key(2, slice ^ c);
    return keys;
  endfunction

  // as slice_keys, with hash bit 2 of column c set to high[c]
  function automatic logic [3:0][63:0] pair_keys(int slice, logic [3:0] high);
    logic [3:0][63:0] keys;
    for (int c = 0; c < 4; c++) keys[c] = steered_key(3, 4 * int'(high[c]) + (slice ^ c));
    return keys;
  endfunction

  // Size-3 descriptors send filter f to the bank of the base's pair whose low bit is hash
  // bit 2 xor f[2]. Bank near takes three probes and a fourth one cycle later, while its
  // neighbour far holds the same filter at its head and wins the grant, because near took
  // that filter last. The fourth probe is then written at the top of a queue whose head
  // stayed where it was.
  task automatic fill_queue(int slice, int pair, int near_low, int install_gap);
    logic [3:0] near;
    logic [3:0] far;
    logic [3:0][63:0] keys;
    int target;
    int first_bound;
    logic [63:0] previous;
    desc_t d;
    near = {4{1'(near_low)}};
    far = ~near;
    keys = pair_keys(slice, near);
    d = make_desc(0, 32 * 8 + 8 * pair, 3);
    target = int'(block_of(d, h3(keys[0]), 0));
    previous = scene_block[target];
    wait_drained();
    push_row(make_row(8'h01, pair_keys(slice, near), next_sideband()));
    wait_drained();
    wait_cycles(8);
    install(target, ~previous, install_gap);
    install(32 * 41 + 4 * ((2 * pair + 2) % 8) + slice, random_block(2));

    // filters 4-5 and 0-1 into far, then three probes and one more into near
    push_row(make_row(8'h30, pair_keys(slice, near), next_sideband()));
    push_row(make_row(8'h03, pair_keys(slice, far), next_sideband()));
    push_row(make_row(8'h07, keys, next_sideband()));
    push_row(make_row(8'h08, pair_keys(slice, near), next_sideband()));
    wait_drained();

    // the installed block, read only after INSTALL_BOUND cycles
    wait_cycles(INSTALL_BOUND);
    first_bound = bound_checks;
    push_row(make_row(8'h01, {4{find_key_for_block(0, d, target, scene_block[target], previous)}}, next_sideband()));
    wait_drained();
    if (bound_checks == first_bound) fail($sformatf("install to block %h not checked by its age", target));
  endtask

  // Rows with 4, 5, 7 and 8 probes in one bank, each into an idle unit. The masks with a gap put
  // a lane other than their own into the upper rank slots, which a queue of six or more entries takes
  // in one cycle.
  task automatic conflict_sweep(int slice);
    logic [7:0] masks [6];
    masks = '{8'h0F, 8'hF0, 8'h1F, 8'hFF, 8'hFE, 8'hDF};
    foreach (masks[i]) begin
      wait_drained();
      wait_cycles(8);
      push_row(make_row(masks[i], slice_keys(slice), next_sideband()));
    end
    wait_drained();
  endtask

  // One bank kept busy by rows whose eight probes all read it, while installs go back to
  // back to its probed blocks, to other banks of its slice and to the next slice. Each
  // install to a probed block flips it between all zeros and all ones, so every row
  // accepted INSTALL_BOUND cycles after the handshake tells the new block from the old.
  task automatic saturate_bank(int slice, int bank);
    int target;
    int first_bound;
    int waited;
    bit stop;
    first_bound = bound_checks;
    stop = 1'b0;
    fork
      while (!stop) begin
        if (row_src_q.size() + expect_q.size() < 16) push_row(make_row(8'hFF, slice_keys(slice), next_sideband()));
        else @(negedge clk);
      end
      begin
        wait_cycles(24);
        for (int f = 0; f < FILTERS; f++) begin
          target = probe_block(f, slice, bank);
          install(target, ~scene_block[target]);
          install(32 * (16 + f) + 4 * ((bank + 1 + f % 7) % 8) + slice, random_block(2));
          if (f % 2 == 1) install(32 * (16 + f) + 4 * bank + (slice + 1) % 4, random_block(2));
        end

        // Rows keep coming for a while even when the installs stall, so that a starved
        // install shows as a wrong result rather than as a hang.
        waited = 0;
        while ((ins_src_q.size() != 0 || ins_valid) && waited < 600) begin
          @(negedge clk);
          waited++;
        end
        wait_cycles(INSTALL_BOUND + 100);
        stop = 1'b1;
      end
    join
    wait_drained();
    if (bound_checks - first_bound < 16)
      fail($sformatf("slice %0d bank %0d: only %0d results checked against installs by their age", slice, bank,
                     bound_checks - first_bound));
  endtask

  // Size-5 descriptors spread each filter over all 32 banks, and the keys keep every probe
  // of a row in one slice, so that slice's banks compete for the filter lanes while
  // installs go to it back to back. Each installed block is then read by a row accepted
  // INSTALL_BOUND cycles or more after the last handshake.
  task automatic crowd_slice(int slice);
    int targets [$];
    logic [63:0] previous [$];
    int f;
    int waited;
    int first_bound;
    bit stop;
    desc_t d;
    for (int k = 0; k < FILTERS; k++) set_desc(k, make_desc(k % 4, 32 * (24 + k), 5));
    for (int k = 0; k < 64; k++) targets.push_back(32 * (24 + k / 8) + 4 * (k % 8) + slice);
    targets.shuffle();
    stop = 1'b0;
    fork
      while (!stop) begin
        if (row_src_q.size() < 4)
          push_row(make_row($urandom_range(3) == 0 ? random_mask() : 8'hFF, slice_keys(slice), next_sideband()));
        else @(negedge clk);
      end
      begin
        wait_cycles(24);
        for (int i = 0; i < 24; i++) begin
          previous.push_back(scene_block[targets[i]]);
          install(targets[i], ~scene_block[targets[i]]);
        end
        waited = 0;
        while ((ins_src_q.size() != 0 || ins_valid) && waited < 600) begin
          @(negedge clk);
          waited++;
        end
        wait_cycles(INSTALL_BOUND + 40);
        stop = 1'b1;
      end
    join
    first_bound = bound_checks;
    foreach (previous[i]) begin
      f = targets[i] / 32 - 24;
      d = make_desc(f % 4, 32 * (24 + f), 5);
      push_row(make_row(8'h01 << f, {4{find_key_for_block(f, d, targets[i], scene_block[targets[i]], previous[i])}},
                        next_sideband()));
    end
    wait_drained();
    if (bound_checks - first_bound < previous.size())
      fail($sformatf("slice %0d: %0d of %0d installed blocks checked by their age", slice, bound_checks - first_bound,
                     previous.size()));
  endtask

  task automatic test_saturate();
    install_range(0, 2048, 2);
    for (int bank = 0; bank < 8; bank++)
      for (int slice = 0; slice < 4; slice++)
        for (int f = 0; f < FILTERS; f++) install(probe_block(f, slice, bank), f % 2 == 1 ? '0 : '1);
    for (int block = 32 * 24; block < 32 * 32; block++) install(block, $urandom_range(1) ? '1 : '0);
    settle_installs();
    for (int slice = 0; slice < 4; slice++) crowd_slice(slice);
    for (int pair = 0; pair < 4; pair++) begin
      for (int f = 0; f < FILTERS; f++) set_desc(f, make_desc(f % 4, 32 * (8 + f) + 8 * pair, 3));
      // An install gap of 4 brings the install to near in the cycle of the lost grant, so it
      // waits three cycles with the next install to that slice queued behind it.
      for (int slice = 0; slice < 4; slice++) begin
        fill_queue(slice, pair, 0, 4);
        fill_queue(slice, pair, 1, 4);
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      point_filters(bank);
      for (int slice = 0; slice < 4; slice++) begin
        conflict_sweep(slice);
        saturate_bank(slice, bank);
      end
    end
    check_counters_exact();
  endtask

  task automatic test_apb();
    logic [31:0] rdata;
    bit error;
    bit ended;
    int f;
    install_range(0, 2048, 2);
    random_scene();
    settle_installs();

    // descriptor writes while rows are in flight
    feed_gap_max = 1;
    feed_rows = 1'b1;
    for (int i = 0; i < 40; i++) begin
      f = $urandom_range(7);
      set_desc(f, make_desc($urandom_range(3), $urandom_range(2047), $urandom_range(11)));
      if (i % 5 == 0) apb_check(REG_DESC + 12'(4 * f));
    end

    // counter reads while counting
    for (int i = 0; i < 60; i++) begin
      f = $urandom_range(7);
      case (i % 3)
        0: apb_check(REG_ROWS);
        1: apb_check(REG_PROBES + 12'(8 * f));
        default: apb_check(REG_HITS + 12'(8 * f));
      endcase
    end

    // count_clear while counting
    apb_write(REG_CTRL, 32'h3);
    for (int i = 0; i < 20; i++) apb_check(i % 2 ? REG_ROWS : REG_HITS + 12'(8 * $urandom_range(7)));
    feed_rows = 1'b0;
    check_counters_bounded();
    read_descriptors();
    clear_counters();
    check_counters_exact();

    // count_enable off and on while idle
    apb_write(REG_CTRL, 32'h0);
    for (int i = 0; i < 100; i++) push_row(random_row(random_mask()));
    check_counters_exact();
    apb_write(REG_CTRL, 32'h1);
    apb_check(REG_CTRL);

    // back-to-back accesses
    for (int i = 0; i < 8; i++) begin
      f = $urandom_range(7);
      if (i % 2) apb_access(1'b1, REG_DESC + 12'(4 * f), 32'(make_desc($urandom_range(3), $urandom_range(2047), 4)),
                            rdata, error, ended, i != 7);
      else apb_access(1'b0, REG_DESC + 12'(4 * f), '0, rdata, error, ended, 1'b1);
      if (!ended || error) fail("back-to-back access did not complete");
    end
    read_descriptors();

    // STATUS.idle with rows held back and after they leave
    res_mode = 2;
    for (int i = 0; i < 20; i++) push_row(random_row(8'hFF));
    wait_cycles(100);
    apb_check(REG_STATUS);
    res_mode = 0;
    wait_drained();
    apb_check(REG_STATUS);
    for (int i = 0; i < 30; i++) random_access();
    check_counters_bounded();
  endtask

  // access that starts in the first apb_pclk cycle after a reset ends
  task automatic first_cycle_access(int f);
    logic [31:0] rdata;
    bit error;
    bit ended;
    @(posedge apb_pclk);
    apb_access(1'b0, REG_DESC + 12'(4 * f), '0, rdata, error, ended);
  endtask

  task automatic test_reset_traffic();
    int f;
    int target;
    logic [63:0] previous;
    ins_item_t item;
    desc_t single;
    logic [31:0] rdata;
    bit error;
    bit ended;
    install_range(0, 2048, 2);
    random_scene();
    settle_installs();

    // core reset alone in mid-traffic
    for (int i = 0; i < 4; i++) begin
      feed_gap_max = i % 2;
      feed_install_gap_max = 6;
      feed_rows = 1'b1;
      feed_installs = 1'b1;
      res_mode = i == 3 ? 1 : 0;
      wait_cycles($urandom_range(600, 100));
      core_reset(i == 0 ? CORE_RESET_NS : CORE_RESET_NS + real'($urandom_range(100)));

      // an install at the head of the queue in the first cycle after the reset
      target = $urandom_range(2047);
      previous = scene_block[target];
      item.addr = 13'(target);
      item.block = ~previous;
      item.gap = '0;
      ins_src_q.push_front(item);
      scene_block[target] = ~previous;
      first_cycle_access($urandom_range(7));
      wait_cycles(200);
      feed_rows = 1'b0;
      feed_installs = 1'b0;
      res_mode = 0;
      wait_drained();
      recover_core();
      for (int r = 0; r < 200; r++) push_row(known_row(random_mask()), $urandom_range(1));
      wait_drained();

      // rows that tell the new contents of that block from the old
      single = make_desc(1, target, 0);
      set_desc(0, single);
      for (int r = 0; r < 8; r++)
        push_row(make_row(8'h01, {64'h0, 64'h0, find_key_for_block(0, single, target, scene_block[target], previous),
                                  64'h0}, next_sideband()));
      check_counters_bounded();
    end

    // APB reset alone in mid-traffic
    for (int i = 0; i < 4; i++) begin
      feed_gap_max = 1;
      feed_rows = 1'b1;
      f = $urandom_range(7);
      fork
        apb_access(1'b1, REG_DESC + 12'(4 * f), 32'(make_desc($urandom_range(3), $urandom_range(2047),
                   $urandom_range(11))), rdata, error, ended);
        begin
          repeat ($urandom_range(6)) @(posedge apb_pclk);
          #(real'($urandom_range(9)));
          apb_reset(APB_RESET_NS);
        end
      join
      first_cycle_access(f);
      read_descriptors();
      for (int k = 0; k < FILTERS; k++) scene_desc[k] = desc_set[k][0];
      wait_cycles(300);
      feed_rows = 1'b0;
      check_counters_bounded();
    end

    // ready falls with rst_n while rows and installs are offered
    for (int i = 0; i < 8; i++) begin
      feed_gap_max = 0;
      feed_install_gap_max = 0;
      feed_rows = 1'b1;
      feed_installs = 1'b1;
      wait_cycles(50 + $urandom_range(50));
      @(posedge clk);
      #(0.05 + 0.1 * i);
      rst_n = 1'b0;
      #(CORE_RESET_NS);
      rst_n = 1'b1;
      wait_cycles(100);
      feed_rows = 1'b0;
      feed_installs = 1'b0;
      wait_drained();
      recover_core();
      for (int r = 0; r < 100; r++) push_row(known_row(random_mask()), $urandom_range(1));
      wait_drained();
    end
  endtask

  // reset_kind is 0 for a core reset, 1 for an APB reset and 2 for both, started in cycle offset of the access
  task automatic handshake_case(int reset_kind, bit write, int offset);
    logic [31:0] rdata;
    bit error;
    bit ended;
    int f;
    f = $urandom_range(7);
    for (int r = 0; r < 8; r++) push_row(known_row(random_mask()));
    fork
      if (write) apb_access(1'b1, REG_DESC + 12'(4 * f), 32'(make_desc($urandom_range(3), $urandom_range(2047),
                            $urandom_range(11))), rdata, error, ended);
      else apb_access(1'b0, REG_CONFIG, '0, rdata, error, ended);
      begin
        @(negedge apb_pclk);
        repeat (offset) @(posedge apb_pclk);
        #(0.3 + real'($urandom_range(90)) / 10.0);
        case (reset_kind)
          0: core_reset(CORE_RESET_NS);
          1: apb_reset(APB_RESET_NS);
          default: fork
            core_reset(CORE_RESET_NS);
            apb_reset(APB_RESET_NS);
          join
        endcase
      end
    join
    first_cycle_access(f);
    wait_drained();
    #(CORE_RESET_NS + 10.0);
    apb_check(REG_DESC + 12'(4 * f));
    for (int k = 0; k < FILTERS; k++) scene_desc[k] = desc_set[k][0];
    for (int r = 0; r < 8; r++) push_row(known_row(random_mask()));
    wait_drained();
  endtask

  // both resets, one starting inside the other, and a write that starts in the first
  // apb_pclk cycle after the APB reset ends
  task automatic staggered_case(realtime lead, bit apb_first);
    logic [31:0] rdata;
    bit error;
    bit ended;
    int f;
    f = $urandom_range(7);
    for (int r = 0; r < 8; r++) push_row(known_row(random_mask()));
    fork
      begin
        if (apb_first) #(lead);
        core_reset(CORE_RESET_NS);
      end
      begin
        if (!apb_first) #(lead);
        apb_reset(APB_RESET_NS);
        @(posedge apb_pclk);
        apb_access(1'b1, REG_DESC + 12'(4 * f), 32'(make_desc($urandom_range(3), $urandom_range(2047),
                   $urandom_range(11))), rdata, error, ended);
      end
    join
    wait_drained();
    #(CORE_RESET_NS + 10.0);
    apb_check(REG_DESC + 12'(4 * f));
    for (int k = 0; k < FILTERS; k++) scene_desc[k] = desc_set[k][0];
    for (int r = 0; r < 8; r++) push_row(known_row(random_mask()));
    wait_drained();
  endtask

  task automatic test_reset_handshake();
    logic [31:0] rdata;
    realtime start;
    int length;
    install_range(0, 2048, 2);
    random_scene();
    settle_installs();

    // length of an undisturbed access in apb_pclk cycles
    start = $realtime;
    apb_read(REG_CONFIG, rdata);
    length = int'(($realtime - start) / APB_PERIOD_NS) + 1;
    note($sformatf("an APB access takes about %0d apb_pclk cycles", length));

    for (int reset_kind = 0; reset_kind < 3; reset_kind++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset <= length + 1; offset++) handshake_case(reset_kind, write != 0, offset);
    for (int lead = 0; lead < 48; lead += 3) staggered_case(real'(lead), 1'b0);
    for (int lead = 0; lead < 20; lead += 5) staggered_case(real'(lead), 1'b1);
    check_counters_bounded();
  endtask

  task automatic test_reset_random();
    int kind;
    install_range(0, 2048, 2);
    random_scene();
    settle_installs();
    for (int i = 0; i < 12; i++) begin
      feed_gap_max = $urandom_range(2);
      feed_install_gap_max = $urandom_range(20);
      res_mode = $urandom_range(1);
      res_low_percent = $urandom_range(60);
      feed_rows = 1'b1;
      feed_installs = $urandom_range(1);
      feed_apb = 1'b1;
      wait_cycles($urandom_range(1500, 50));
      kind = i % 3;
      case (kind)
        0: core_reset(CORE_RESET_NS + real'($urandom_range(1) * $urandom_range(60)));
        1: apb_reset(APB_RESET_NS + real'($urandom_range(1) * $urandom_range(30)));
        default: fork
          core_reset(CORE_RESET_NS);
          begin
            #(real'($urandom_range(40)));
            apb_reset(APB_RESET_NS);
          end
        join
      endcase
      stop_apb_loop();
      first_cycle_access($urandom_range(7));
      wait_cycles(100);
      feed_rows = 1'b0;
      feed_installs = 1'b0;
      res_mode = 0;
      wait_drained();
      if (kind != 1) begin
        recover_core();
      end else begin
        read_descriptors();
        for (int k = 0; k < FILTERS; k++) scene_desc[k] = desc_set[k][0];
        settle_installs();
      end
      for (int r = 0; r < 150; r++) push_row(known_row(random_mask()), $urandom_range(1));
      check_counters_bounded();
    end
  endtask

  task automatic test_reset_pulse();
    longint first;
    int span;
    install(0, random_block(3));
    install_range(1, 2047, 2);
    settle_installs();

    // descriptors at their reset value send every probe to block 0
    for (int r = 0; r < 6; r++) push_row(random_row(8'hFF));
    wait (rows_accepted > 0);
    first = cycle;
    wait_drained();
    span = int'(cycle - first);
    note($sformatf("a burst of six rows with all probes in one bank takes %0d cycles", span));

    // one-cycle rst_n pulse in each cycle of the burst
    for (int offset = 0; offset < span; offset++) begin
      first = rows_accepted;
      for (int r = 0; r < 6; r++) push_row(random_row(8'hFF));
      wait (rows_accepted > first);
      wait_cycles(offset + 1);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      for (int r = 0; r < 6; r++) push_row(random_row(r % 2 ? 8'hFF : random_mask()));
      wait_drained();
    end

    // pulses of one cycle and of minimum length among probes spread over every bank
    random_scene();
    settle_installs();
    for (int i = 0; i < 16; i++) begin
      first = rows_accepted;
      for (int r = 0; r < 16; r++) push_row(known_row(8'hFF));
      wait (rows_accepted > first);
      wait_cycles(1 + $urandom_range(24));
      if (i % 2) begin
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end else begin
        core_reset(CORE_RESET_NS);
      end
      for (int r = 0; r < 8; r++) push_row(random_row(8'hFF));
      wait_drained();
      recover_core();
      for (int r = 0; r < 40; r++) push_row(known_row(random_mask()));
      wait_drained();
    end
    check_counters_bounded();
  endtask

  // directed vectors of the reference model
  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic test_vectors();
    string folder;
    string names [5];
    int installs;
    int rows;
    logic [31:0] value;
    folder = "tests/cases";
    names = '{"desc.hex", "install.hex", "rows.hex", "results.hex", "summary.hex"};
    foreach (names[i]) begin
      if (!readable({folder, "/", names[i]})) begin
        fail($sformatf("cannot read %s/%s", folder, names[i]));
        stop_run();
      end
    end
    vector_summary[0] = 32'hFFFF_FFFF;
    vector_summary[1] = 32'hFFFF_FFFF;
    $readmemh({folder, "/desc.hex"}, vector_desc);
    $readmemh({folder, "/install.hex"}, vector_install);
    $readmemh({folder, "/rows.hex"}, vector_row);
    $readmemh({folder, "/results.hex"}, vector_result);
    $readmemh({folder, "/summary.hex"}, vector_summary);
    installs = int'(vector_summary[0]);
    rows = int'(vector_summary[1]);
    if (installs <= 0 || installs > VECTOR_INSTALLS || rows <= 0 || rows > VECTOR_ROWS) begin
      fail($sformatf("summary gives %0d installs and %0d rows", installs, rows));
      stop_run();
    end
    note($sformatf("vectors: %0d installs, %0d rows", installs, rows));

    for (int f = 0; f < FILTERS; f++) set_desc(f, vector_desc[f][18:0]);
    read_descriptors();
    for (int i = 0; i < installs; i++) begin
      if (vector_install[i][79:77] !== 3'b000 || $isunknown(vector_install[i]))
        fail($sformatf("install line %0d is malformed", i));
      install(int'(vector_install[i][76:64]), vector_install[i][63:0]);
    end
    settle_installs();

    vector_mode = 1'b1;
    for (int i = 0; i < rows; i++) push_row(vector_row[i], i % 7 == 6 ? 3 : 0);
    wait_drained();
    vector_mode = 1'b0;
    if (vector_next != rows) fail($sformatf("%0d of %0d vector results compared", vector_next, rows));

    apb_read(REG_ROWS, value);
    if (value !== vector_summary[2]) fail($sformatf("ROWS reads %0d, the model gives %0d", value, vector_summary[2]));
    for (int f = 0; f < FILTERS; f++) begin
      apb_read(REG_PROBES + 12'(8 * f), value);
      if (value !== vector_summary[3 + f])
        fail($sformatf("PROBES[%0d] reads %0d, the model gives %0d", f, value, vector_summary[3 + f]));
      apb_read(REG_HITS + 12'(8 * f), value);
      if (value !== vector_summary[11 + f])
        fail($sformatf("HITS[%0d] reads %0d, the model gives %0d", f, value, vector_summary[11 + f]));
    end
    check_counters_exact();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "basic": test_basic();
      "backpressure": test_backpressure();
      "bank_conflict": test_bank_conflict();
      "install": test_install();
      "install_status": test_install_status();
      "saturate": test_saturate();
      "apb": test_apb();
      "reset_traffic": test_reset_traffic();
      "reset_handshake": test_reset_handshake();
      "reset_random": test_reset_random();
      "reset_pulse": test_reset_pulse();
      "vectors": test_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int f = 0; f < FILTERS; f++) begin
      desc_set[f].push_back('0);
      desc_open[f] = 1'b0;
      scene_desc[f] = '0;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      xcount[i] = 0;
      base_lo[i] = 0;
      base_hi[i] = 0;
    end
    if (self_test() != 0) fail("predictor disagrees with the worked examples of the interface document");
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    bring_up();
    run_test();
    wait_drained();
    report_statistics();
    finish_run();
  end

endmodule
