// Scan shift harness

`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_shift_setup::*;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  scan_shift_dut u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 10 ns
  always #5 clk = ~clk;

  // Apply one pattern bit a chain each cycle and record the outputs after the edge
  initial begin
    $readmemb(PATTERN_FILE, pattern);
    if ($isunknown(pattern[CYCLES-1])) begin
      $fatal(1, "scan_shift: no pattern in %s", PATTERN_FILE);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      @(negedge clk);
      $display("scan_out %0d %b", cycle + 1, scan_out);
    end
    $display("scan_shift done");
    $finish;
  end

endmodule
