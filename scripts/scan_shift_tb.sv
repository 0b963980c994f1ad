// Shifts a random pattern through every scan chain of a netlist and checks it at each scan output
`timescale 1ns / 1ps
`include "scan_chains.svh"

module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 2.5;
  localparam int LONGEST = max_length();
  localparam int CYCLES = 2 * LONGEST + 32;

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] driven [CYCLES];
  int                checked [CHAINS];
  int                wrong [CHAINS];
  int                first_wrong [CHAINS];

  function automatic int max_length();
    int longest = 0;
    for (int i = 0; i < CHAINS; i++)
      longest = LENGTH[i] > longest ? LENGTH[i] : longest;
    return longest;
  endfunction

  // Shift mode: both clocks at 5 ns in phase, scan_en high, resets released
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) hclk = ~hclk;

  vpu u_vpu (
    .clk      (clk),
    .hclk     (hclk),
    .rst_n    (1'b1),
    .hresetn  (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Each falling edge first checks the bit that entered LENGTH cycles ago, then drives the next
  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      checked[i] = 0;
      wrong[i] = 0;
      first_wrong[i] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= LENGTH[i]) begin
          checked[i]++;
          if (scan_out[i] !== (driven[cycle - LENGTH[i]][i] ^ INVERTS[i])) begin
            wrong[i]++;
            if (first_wrong[i] < 0)
              first_wrong[i] = cycle;
          end
        end
      end
      driven[cycle] = CHAINS'($urandom());
      scan_in = driven[cycle];
    end
    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan_shift: chain %0d  %0d flops  %0s  %0d bits checked, %0d wrong%0s", i, LENGTH[i],
               INVERTS[i] ? "inverting" : "non-inverting", checked[i], wrong[i],
               wrong[i] > 0 ? $sformatf(", first at cycle %0d", first_wrong[i]) : "");
      if (wrong[i] > 0 || checked[i] <= LONGEST)
        failed++;
    end
    if (failed == 0)
      $display("scan_shift: PASS, %0d chains", CHAINS);
    else
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
  endtask

endmodule
