// Scan flush testbench for a stitched netlist of rfp or rfp_slice

`timescale 1ns / 1ps

module flush_tb;

  localparam int Chains = `FLUSH_CHAINS;
  localparam int MaxCycles = `FLUSH_CYCLES;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // Functional inputs stay open, and the resets stay released so that only
  // scan_en keeps the clock gates open.
  `FLUSH_DUT dut (
    .clk         (clk),
    .rst_n       (1'b1),
`ifdef FLUSH_APB
    .apb_pclk    (clk),
    .apb_presetn (1'b1),
`endif
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [Chains];
  bit invert [Chains];
  bit sent [Chains][MaxCycles];
  bit seen [Chains][MaxCycles];
  logic [15:0] lfsr [Chains];

  // expected chains from the netlist trace
  task automatic read_expectations();
    string path;
    int file;
    int chain;
    int flops;
    int inverted;
    if (!$value$plusargs("expect=%s", path)) $fatal(1, "no +expect= file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int k = 0; k < Chains; k++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, inverted) != 3 || chain != k)
        $fatal(1, "%s: no line for chain %0d", path, k);
      length[k] = flops;
      invert[k] = inverted[0];
    end
    $fclose(file);
  endtask

  // The walking one gives the exact latency, the alternating bits make every
  // flop toggle, and the LFSR phase tells the chains apart.
  function automatic bit pattern(int chain, int cycle, int phase);
    bit value;
    if (cycle < phase) begin
      value = (cycle == chain + 1);
    end else if (cycle < 2 * phase) begin
      value = cycle[0] ^ chain[0];
    end else begin
      value = lfsr[chain][0];
      lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
    end
    return value;
  endfunction

  // the delay and polarity at which scan_out repeats scan_in, or -1
  function automatic int find_delay(int chain, int cycles, output bit inverted);
    bit matched;
    for (int delay = 1; delay < cycles / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        matched = 1'b1;
        for (int n = delay; n < cycles && matched; n++) begin
          if (seen[chain][n] != (sent[chain][n - delay] ^ polarity[0])) matched = 1'b0;
        end
        if (matched) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    int longest;
    int phase;
    int cycles;
    int failed;
    int wrong;
    int first;
    int delay;
    bit inverted;
    string polarity;

    read_expectations();
    longest = 0;
    for (int k = 0; k < Chains; k++) begin
      if (length[k] > longest) longest = length[k];
      lfsr[k] = 16'hace1 ^ 16'(k * 16'h1357);
    end
    phase = longest + 16;
    cycles = 3 * phase;
    if (cycles > MaxCycles) $fatal(1, "%0d cycles needed, room for %0d", cycles, MaxCycles);

    // Sample with the clocks low, when the lockup latches are open and the
    // flops are settled, then change scan_in ahead of the rising edge.
    for (int n = 0; n < cycles; n++) begin
      #2;
      for (int k = 0; k < Chains; k++) seen[k][n] = scan_out[k];
      #1;
      for (int k = 0; k < Chains; k++) begin
        sent[k][n] = pattern(k, n, phase);
        scan_in[k] = sent[k][n];
      end
      #2 clk = 1'b1;
      #5 clk = 1'b0;
    end

    failed = 0;
    for (int k = 0; k < Chains; k++) begin
      wrong = 0;
      first = -1;
      polarity = invert[k] ? "inverted" : "not inverted";
      for (int n = length[k]; n < cycles; n++) begin
        if (seen[k][n] != (sent[k][n - length[k]] ^ invert[k])) begin
          wrong++;
          if (first < 0) first = n;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: length %0d, %s, %0d bits out, pass", k, length[k], polarity,
                 cycles - length[k]);
      end else begin
        failed++;
        $display("chain %0d: length %0d, %s, FAIL: %0d of %0d bits wrong, first at cycle %0d",
                 k, length[k], polarity, wrong, cycles - length[k], first);
        delay = find_delay(k, cycles, inverted);
        if (delay < 0) $display("chain %0d: scan_out never repeats scan_in", k);
        else $display("chain %0d: scan_out repeats scan_in after %0d cycles, %s", k, delay,
                      inverted ? "inverted" : "not inverted");
      end
    end
    if (failed == 0) $display("FLUSH PASS: %0d chains, %0d cycles", Chains, cycles);
    else $display("FLUSH FAIL: %0d of %0d chains", failed, Chains);
    $finish;
  end

endmodule
