// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and polarities found in the netlist
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  // The four-slice top is the only one built with a slice count
`ifdef CSE_SLICES
  initial begin
    if (`CSE_SLICES != 4)
      $fatal(1, "scan shift: no top of %0d slices", `CSE_SLICES);
  end
`endif

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int SEGMENT = LONGEST + 64;
  localparam int CYCLES = 2 * SEGMENT + LONGEST;

  // Both clocks run at the shift rate, in phase
  logic clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Leave the functional inputs open, because every flop takes SI while scan_en is high
`ifdef SCAN_TOP
`ifdef CSE_SLICES
  cse_top4 dut (
`else
  cse_top dut (
`endif
    .clk(clk),
    .clk_export(clk),
    .rst_n(1'b1),
    .rst_export_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  cse_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Alternate, then walk a single one
  // The one enters each chain in its own cycle, so two chains swapped or shorted do not match.
  function automatic bit stimulus(int chain, int cycle);
    if (cycle < SEGMENT)
      return bit'((cycle + chain) % 2);
    return cycle == SEGMENT + 8 + chain;
  endfunction

  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int zeros [CHAINS];
  int returned [CHAINS];

  initial begin
    int failed;

    $display("scan shift: %0d chains, longest %0d flops, %0d cycles at %0.1f ns", CHAINS, LONGEST, CYCLES, PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      zeros[chain] = 0;
      returned[chain] = -1;
    end

    // Sample the outputs and drive the inputs between rising edges
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;

        seen = scan_out[chain] ^ INVERTED[chain];
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (seen !== stimulus(chain, cycle - LENGTH[chain])) begin
            if (errors[chain] == 0)
              first_error[chain] = cycle;
            errors[chain]++;
          end
        end

        // Time the walking one from its run of zeros
        if (seen === 1'b1 && zeros[chain] >= 4 && returned[chain] < 0 && cycle > SEGMENT)
          returned[chain] = cycle - (SEGMENT + 8 + chain);
        zeros[chain] = (seen === 1'b0) ? zeros[chain] + 1 : 0;

        scan_in[chain] = stimulus(chain, cycle);
      end
      if (cycle > 0 && cycle % 1000 == 0)
        $display("scan shift: cycle %0d of %0d", cycle, CYCLES);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && returned[chain] == LENGTH[chain]) begin
        $display("PASS chain %0d: %0d flops, %s, walking one back after %0d cycles, %0d bits compared", chain,
                 LENGTH[chain], INVERTED[chain] ? "inverted" : "not inverted", returned[chain], compared[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %s, walking one %s, %0d of %0d bits wrong from cycle %0d", chain,
                 LENGTH[chain], INVERTED[chain] ? "inverted" : "not inverted",
                 returned[chain] < 0 ? "never back" : $sformatf("back after %0d cycles", returned[chain]),
                 errors[chain], compared[chain], first_error[chain]);
      end
    end
    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
