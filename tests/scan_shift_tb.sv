// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 16;
`endif
  localparam int PATTERN_BITS = 96;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic clk;
  logic tck;
  logic rst_n;
  logic trst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Connect the scan ports only
`ifdef TOP_LEVEL
  angolar_isu dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(tck),
    .trst_n(trst_n)
  );
`else
  issue_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int max_length;
  int flops;
  int cycles;
  logic sent [CHAINS][];
  logic seen [CHAINS][];
  int lengths [CHAINS];
  logic inverts [CHAINS];

  // Find a chain's length and polarity
  function automatic bit chain_match(int chain, int length, logic invert);
    for (int t = length; t < cycles; t++) begin
      if (seen[chain][t] !== (sent[chain][t - length] ^ invert)) return 0;
    end
    return 1;
  endfunction

  function automatic int chain_length(int chain, output logic invert);
    for (int length = 1; length <= max_length; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (chain_match(chain, length, 1'(polarity))) begin
          invert = 1'(polarity);
          return length;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    int failures;
    int total;
    if (!$value$plusargs("max_length=%d", max_length)) max_length = 4096;
    if (!$value$plusargs("flops=%d", flops)) flops = -1;
    cycles = max_length + PATTERN_BITS;
    $display("scan: %0d chains, up to %0d flops a chain, %0d shift cycles", CHAINS, max_length, cycles);

    // Hold shift mode
    clk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // Shift a random pattern
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][t] = 1'($urandom);
        scan_in[chain] = sent[chain][t];
      end
      #(SHIFT_PERIOD_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][t] = scan_out[chain];
      clk = 1'b1;
      tck = 1'b1;
      #(SHIFT_PERIOD_NS / 2);
      clk = 1'b0;
      tck = 1'b0;
      if (t % 1000 == 999) $display("scan: %0d cycles shifted", t + 1);
    end

    // Match outputs to inputs
    // Every SDFH has only QN, so a chain inverts when it holds an odd number of flops. A chain whose
    // polarity does not follow its length ends in falling-edge flops, the first of which adds no
    // shift cycle.
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = chain_length(chain, inverts[chain]);
      if (lengths[chain] < 0) begin
        $display("scan: chain %0d FAIL, the output repeats no input pattern within %0d flops", chain, max_length);
        failures++;
      end else if (inverts[chain] == lengths[chain][0]) begin
        $display("scan: chain %0d passes, %0d flops, %s", chain, lengths[chain],
                 inverts[chain] ? "inverting" : "not inverting");
        total += lengths[chain];
      end else begin
        $display("scan: chain %0d passes, %0d flops, %s, ending on the falling edge", chain,
                 lengths[chain] + 1, inverts[chain] ? "inverting" : "not inverting");
        total += lengths[chain] + 1;
      end
    end

    // Count the chained flops
    if (flops >= 0 && failures == 0) begin
      if (total == flops) begin
        $display("scan: %0d flops on chains, every scan flop of the netlist", total);
      end else begin
        $display("scan: FAIL, %0d flops on chains against %0d scan flops in the netlist", total, flops);
        failures++;
      end
    end

    if (failures == 0) $display("SCAN PASS");
    else $error("SCAN FAIL, %0d chains broken or short", failures);
    $finish;
  end

endmodule
