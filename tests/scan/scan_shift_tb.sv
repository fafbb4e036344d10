// Shift testbench that flushes a marked pattern through every scan chain of one level.
module scan_shift_tb;

  // CHAIN TABLE
  // The runner writes CHAINS, LONGEST, LENGTH and NAME for the level under test.
  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam int HEADER = 20;
  localparam int STREAM = LONGEST + HEADER + 64;
  localparam int CYCLES = 2 * LONGEST + STREAM;

  logic              scan_clk;
  logic [CHAINS-1:0] chain_in;
  wire  [CHAINS-1:0] chain_out;
  logic [CHAINS-1:0] record [CYCLES];

  scan_dut u_dut (
    .scan_clk  (scan_clk),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  // PATTERN
  // Each chain gets the marker 0111, its number in Manchester code and then 0011 repeated. Three ones
  // in a row occur only in the marker, so exactly one delay matches, and the number shows which input
  // a wrongly connected chain delivers.
  function automatic logic pattern(int chain, int index);
    int bit_index;
    if (index < 0 || index >= STREAM) begin
      return 1'b0;
    end
    if (index < 4) begin
      return index != 0;
    end
    if (index < HEADER) begin
      bit_index = (index - 4) / 2;
      return chain[bit_index] ^ index[0];
    end
    return index % 4 >= 2;
  endfunction

  // Number of differing bits if the output of chain shows the pattern of source after delay clocks.
  function automatic int mismatches(int chain, int source, int delay, int limit);
    int count;
    count = 0;
    for (int index = 0; index < STREAM; index++) begin
      if (record[index + delay - 1][chain] !== pattern(source, index)) begin
        count++;
        if (count >= limit) begin
          return count;
        end
      end
    end
    return count;
  endfunction

  // SHIFT
  // Scan inputs change while the clock is low; outputs are sampled between the rising and the
  // falling edge, so record[c] holds what the chain shows after clock edge c.
  initial begin
    scan_clk = 1'b0;
    chain_in = '0;
    #(PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD / 2);
      scan_clk = 1'b1;
      #(PERIOD / 4);
      record[cycle] = chain_out;
      #(PERIOD / 4);
      scan_clk = 1'b0;
    end
  end

  // CHECK
  initial begin
    int failed;
    int errors;
    int first;
    bit found;
    failed = 0;
    #(PERIOD * (CYCLES + 2));
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, chain, LENGTH[chain], STREAM + 1);
      if (errors == 0) begin
        $display("scan_shift: chain %0d (%0s) of %0d flops: pass", chain, NAME[chain], LENGTH[chain]);
        continue;
      end
      failed++;
      first = -1;
      for (int index = 0; index < STREAM && first < 0; index++) begin
        if (record[index + LENGTH[chain] - 1][chain] !== pattern(chain, index)) begin
          first = index;
        end
      end
      $display("scan_shift: chain %0d (%0s) of %0d flops: FAIL, %0d of %0d bits differ, first at bit %0d",
               chain, NAME[chain], LENGTH[chain], errors, STREAM, first);

      // Search the pattern and delay that the chain delivers instead
      found = 0;
      for (int source = 0; source < CHAINS && !found; source++) begin
        for (int delay = 1; delay <= 2 * LONGEST && !found; delay++) begin
          if (mismatches(chain, source, delay, 1) == 0) begin
            $display("scan_shift:   it delivers the pattern of chain %0d after %0d clocks", source, delay);
            found = 1;
          end
        end
      end
      if (!found) begin
        $display("scan_shift:   no input pattern appears at its output within %0d clocks", 2 * LONGEST);
      end
    end

    if (failed == 0) begin
      $display("scan_shift: PASS, %0d of %0d chains deliver the pattern", CHAINS, CHAINS);
      $finish;
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains fail", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
