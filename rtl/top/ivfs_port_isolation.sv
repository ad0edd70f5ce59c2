// Port isolation for scan shift

module ivfs_port_isolation (
  input  logic clk,
  input  logic scan_en,
  input  logic released,
  input  logic live,
  output logic port_open
);

  logic isolated_qn;
  logic isolated_next;

  // Set on every edge in shift, clear once the reset has been seen
  // Shifting leaves the side's flops with made-up state that only its reset
  // clears, so the ports stay closed from the first shift edge until the
  // unscanned last stage of the synchronizer has shown the reset.
  assign isolated_next = scan_en | (~isolated_qn & released);

  // Keep out of the chains, so that a shift cannot clear it
  DFFHQNx1_ASAP7_75t_R u_isolate (
    .CLK (clk),
    .D   (isolated_next),
    .QN  (isolated_qn)
  );

  // Close the port at once when the enable rises
  assign port_open = live & isolated_qn & ~scan_en;

endmodule
