`timescale 1ns/1ps

// flushes a pseudo-random pattern through every chain in shift mode and
// finds each chain's length as the delay at which scan_out repeats scan_in
module djt_scan_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int Longest = `SCAN_LONGEST;
  localparam int Cycles = Longest + 1000;
  localparam int Expected [Chains] = `SCAN_LENGTHS;
  localparam logic [Chains-1:0] Inverted = `SCAN_INVERTED;

  logic clk;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;
  logic [Chains-1:0] sent [Cycles];
  logic [Chains-1:0] seen [Cycles];
  int unsigned seed;
  int lengths [Chains];
  int total;
  int failures;

  `SCAN_DUT

  initial clk = 1'b0;
  always #20 clk = ~clk;

  // scan_out is sampled after scan_in changes and before the next edge, so
  // a chain of n flops shows the bit sent n cycles earlier, and a chain
  // without flops shows the bit sent in the same cycle
  initial begin
    seed = 32'h5eed;
    failures = 0;
    total = 0;
    scan_in = '0;

    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        seed = seed * 1664525 + 1013904223;
        scan_in[chain] = seed[16];
      end
      sent[cycle] = scan_in;
      #1;
      seen[cycle] = scan_out;
    end

    // an unknown bit never matches, so X fails the chain like a wrong bit
    for (int chain = 0; chain < Chains; chain++) begin
      lengths[chain] = -1;
      for (int length = 0; length <= Longest && lengths[chain] < 0; length++) begin
        bit match;
        match = 1'b1;
        for (int cycle = length; cycle < Cycles && match; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ Inverted[chain])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          lengths[chain] = length;
        end
      end

      if (lengths[chain] < 0 && Expected[chain] < 0) begin
        failures++;
        $display("SCAN chain %0d: no length up to %0d repeats the pattern, none traced in the netlist", chain, Longest);
      end else if (lengths[chain] < 0) begin
        failures++;
        $display("SCAN chain %0d: no length up to %0d repeats the pattern, the netlist has %0d", chain, Longest, Expected[chain]);
      end else if (Expected[chain] < 0) begin
        failures++;
        $display("SCAN chain %0d: %0d flops, not traced in the netlist", chain, lengths[chain]);
      end else if (lengths[chain] != Expected[chain]) begin
        failures++;
        $display("SCAN chain %0d: %0d flops, the netlist has %0d", chain, lengths[chain], Expected[chain]);
      end else begin
        $display("SCAN chain %0d: %0d flops", chain, lengths[chain]);
      end
      if (lengths[chain] > 0) begin
        total += lengths[chain];
      end
    end

    if (total != `SCAN_FLOPS) begin
      failures++;
      $display("SCAN chains hold %0d flops, the netlist has %0d", total, `SCAN_FLOPS);
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d flops", Chains, total);
    end else begin
      $display("SCAN FAIL %0d problems", failures);
    end
    $finish;
  end

endmodule
