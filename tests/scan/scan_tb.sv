// Scan shift through every chain

`timescale 1ns/1ps

module scan_tb;

  // CHAINS, EXTRA, LENGTH and INVERTED of the netlist under test
  `include "scan_chains.svh"

  localparam real CLK_HALF = 5.0;

  logic              clk;
  logic [CHAINS-1:0] chain_in;
  wire  [CHAINS-1:0] chain_out;

  // Ports of the level, in shift mode
  `include "scan_dut.svh"

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  // Pseudo-random pattern of each chain
  bit pattern [CHAINS][];

  function automatic void fill_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[LENGTH[chain] + EXTRA];
      state = 32'h1d872b41 ^ (32'h9e3779b9 * (chain + 1));
      for (int bit_index = 0; bit_index < LENGTH[chain] + EXTRA; bit_index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][bit_index] = state[0];
      end
    end
  endfunction

  int cycles;
  int first_defined [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int matched [CHAINS];
  logic expected;
  int failures;

  initial begin
    fill_patterns();
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = LENGTH[chain] + EXTRA > cycles ? LENGTH[chain] + EXTRA : cycles;
      first_defined[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      matched[chain] = 0;
      chain_in[chain] = pattern[chain][0];
    end
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // After n rising edges a chain of length L shows pattern bit n - L
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_defined[chain] < 0 && !$isunknown(chain_out[chain])) begin
          first_defined[chain] = cycle;
        end
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + EXTRA) begin
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          if (chain_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        chain_in[chain] = cycle < LENGTH[chain] + EXTRA ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 1000 == 0) begin
        $display("scan: %0d cycles shifted", cycle);
      end
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && first_defined[chain] == LENGTH[chain]) begin
        $display("scan: chain %0d length %0d %0s: pattern arrived after %0d cycles, %0d bits matched",
                 chain, LENGTH[chain], INVERTED[chain] ? "inverting" : "non-inverting",
                 first_defined[chain], matched[chain]);
      end else begin
        failures++;
        $display("scan: chain %0d length %0d: first defined output after %0d cycles, %0d of %0d bits wrong, first after %0d cycles",
                 chain, LENGTH[chain], first_defined[chain], mismatches[chain], EXTRA,
                 first_mismatch[chain]);
        $error("scan: chain %0d does not shift as traced", chain);
      end
    end
    $display("scan: bench done, %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
