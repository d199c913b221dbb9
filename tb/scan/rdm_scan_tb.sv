// Scan shift testbench

`timescale 1ns/1ps

module rdm_scan_tb;

  `include "scan_chains.svh"

  localparam int EXTRA = 256;

  logic              scan_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Shift clock at 200 MHz
  always #2.5 scan_clk = ~scan_clk;

  int longest;
  int shifts;
  int errors;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      longest = (CHAIN_LENGTH[c] > longest) ? CHAIN_LENGTH[c] : longest;
    shifts = longest + EXTRA;

    // Draw a random pattern for each chain
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[shifts];
      foreach (pattern[c][t])
        pattern[c][t] = 1'($urandom);
    end
    $display("rdm_scan_tb: %s, %0d chains, %0d shifts at 5 ns", LEVEL, CHAINS, shifts);

    // Shift, sampling each output before the next edge
    for (int t = 0; t < shifts; t++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= CHAIN_LENGTH[c] && t - CHAIN_LENGTH[c] < EXTRA + CHAIN_LENGTH[c]) begin
          compared[c]++;
          if ($isunknown(scan_out[c]))
            unknown[c]++;
          else if (scan_out[c] !== (pattern[c][t - CHAIN_LENGTH[c]] ^ 1'(CHAIN_INVERT[c])))
            mismatches[c]++;
        end
        scan_in[c] = pattern[c][t];
      end
      if (t % 2000 == 0 && t > 0)
        $display("rdm_scan_tb: %0d shifts done", t);
    end

    // Judge every chain
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("rdm_scan_tb: chain %0d: length %0d, %s, %0d bits compared, %0d wrong, %0d unknown%s",
               c, CHAIN_LENGTH[c], CHAIN_INVERT[c] ? "inverting" : "non-inverting", compared[c],
               mismatches[c], unknown[c], CHAIN_OPEN[c] ? ", open in the netlist" : "");
      if (CHAIN_OPEN[c] || compared[c] < EXTRA || mismatches[c] > 0 || unknown[c] > 0) begin
        $error("chain %0d does not shift its pattern through %0d cells", c, CHAIN_LENGTH[c]);
        errors++;
      end
    end
    if (errors == 0)
      $display("SCAN PASS: %s, all %0d chains shift", LEVEL, CHAINS);
    else
      $display("SCAN FAIL: %s, %0d of %0d chains", LEVEL, errors, CHAINS);
    $finish;
  end

endmodule
