// Scan shift through every chain of a stitched netlist, checked against the traced chains
`timescale 1ns/1ps

module tb_scan_shift;

`ifdef SCAN_TOP
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 3;
`endif
  localparam int MAX_CYCLES = 8192;
  localparam int TAIL = 256;

  logic scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs other than clocks and resets stay open: with scan_en high every
  // scan flop takes SI, whatever its D pin sees.
`ifdef SCAN_TOP
  rugby_lphy dut (
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  // In the top, the partition's core_clk comes after the scan mux, so it is scan_clk here.
  lphy_lane_pair dut (
    .core_clk(scan_clk),
    .core_rst_n(1'b1),
    .rx_clk_0(1'b0),
    .rx_clk_1(1'b0),
    .rx_rst_n_0(1'b1),
    .rx_rst_n_1(1'b1),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Traced chains
  int traced_length [CHAINS];
  bit traced_inverted [CHAINS];
  bit traced [CHAINS];

  task automatic read_chains(string path);
    int file;
    string line;
    int index;
    int length;
    int inverted;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d length %d inverted %d", index, length, inverted) == 3 &&
          index >= 0 && index < CHAINS) begin
        traced_length[index] = length;
        traced_inverted[index] = inverted[0];
        traced[index] = 1;
      end
    end
    $fclose(file);
  endtask

  // Patterns
  // Every chain gets its own pseudo-random sequence, so that a chain that arrives at
  // another chain's output is recognized.
  bit stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];

  function automatic void make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][cycle] = state[7];
      end
    end
  endfunction

  // Cycles from lag onward at which chain's output equals source's input, lag shifts
  // earlier and inverted if asked; 0 where an output bit is not known
  function automatic int matching(int chain, int source, int lag, bit inverted, int cycles);
    int count = 0;
    for (int cycle = lag; cycle < cycles; cycle++) begin
      if (response[chain][cycle] !== (stimulus[source][cycle - lag] ^ inverted))
        return count;
      count++;
    end
    return count;
  endfunction

  int cycles;
  int failures = 0;
  int longest = 0;
  int flops = 0;
  string path;

  initial begin
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    read_chains(path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!traced[chain])
        $fatal(1, "chain %0d is missing from %s", chain, path);
      longest = traced_length[chain] > longest ? traced_length[chain] : longest;
      flops += traced_length[chain];
    end
    cycles = longest + TAIL;
    if (cycles > MAX_CYCLES)
      $fatal(1, "chains of %0d flops are longer than the bench holds", longest);
    make_patterns();

    // Shift
    // The output is sampled before each rising edge, so after cycle shifts it shows
    // the input of cycle - length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
      #5 scan_clk = 1;
      #5 scan_clk = 0;
    end

    // Check
    // The flops start unknown, so the first known output comes exactly length
    // shifts after the start, and from then on it must be the chain's own pattern.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int length;
      bit inverted;
      int matched;
      string verdict;
      length = traced_length[chain];
      inverted = traced_inverted[chain];
      first_known = -1;
      for (int cycle = 0; cycle < cycles && first_known < 0; cycle++)
        if (!$isunknown(response[chain][cycle]))
          first_known = cycle;
      matched = matching(chain, chain, length, inverted, cycles);
      verdict = "PASS";
      if (first_known != length || matched != cycles - length) begin
        verdict = "FAIL";
        failures++;
      end
      $display("SCAN chain %0d: traced %0d flops, inverted %0d; first known output after %0d shifts; %0d of %0d bits match: %s",
               chain, length, inverted, first_known, matched, cycles - length, verdict);
      if (verdict == "FAIL" && first_known >= 0) begin
        for (int source = 0; source < CHAINS; source++)
          for (int flip = 0; flip < 2; flip++)
            if (matching(chain, source, first_known, flip[0], cycles) == cycles - first_known)
              $display("SCAN chain %0d: scan_out[%0d] carries scan_in[%0d] after %0d shifts%s",
                       chain, chain, source, first_known, flip ? ", inverted" : "");
      end
    end

    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shifts", CHAINS, flops, cycles);
    end
    $finish;
  end

endmodule
