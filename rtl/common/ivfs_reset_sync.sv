// Reset synchronizer

module ivfs_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in_n,
  input  logic              scan_en,
  output logic [COPIES-1:0] reset_out_n,
  output logic              released
);

  logic              stage1_qn;
  logic              stage2_qn;
  logic [COPIES-1:0] stage3_qn;

  // Assert the first two stages at once, release through both
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (~stage1_qn),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  // The last stage has no clear, so both edges of the output follow a clock
  // edge. Ready gates of the ports are driven from it, so a reset that falls
  // just before an edge never changes a ready inside a neighbour's setup window.
  DFFHQNx1_ASAP7_75t_R u_stage3 (
    .CLK (clk),
    .D   (~stage2_qn),
    .QN  (stage3_qn[0])
  );

  // Copy the last stage for ports on other edges
  // Each copy loads the same D as u_stage3, so every output releases in the
  // same cycle. The copies are scanned, unlike the stages, and are named to
  // fit u_stage? so that synthesis keeps them apart instead of merging them.
  for (genvar copy = 1; copy < COPIES; copy++) begin : g_copy
    DFFHQNx1_ASAP7_75t_R u_stage4 (
      .CLK (clk),
      .D   (~stage2_qn),
      .QN  (stage3_qn[copy])
    );
  end

  // Hold the reset inactive during scan shift
  assign reset_out_n = ~stage3_qn | {COPIES{scan_en}};

  // Unscanned state of the last stage, for the port isolation
  assign released = ~stage3_qn[0];

endmodule
