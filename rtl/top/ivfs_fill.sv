// Table fill port

module ivfs_fill #(
  parameter int BEATS = 2048,
  parameter int SETTLE_CYCLES = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         port_live,

  // fill port
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_first,
  input  logic         fill_last,
  input  logic [255:0] fill_data,

  // batch control
  input  logic         scanning,
  input  logic         batch_start,
  output logic         fill_waiting,

  // towards the groups
  output logic         write_valid,
  output logic [10:0]  write_addr,
  output logic [255:0] write_data,

  output logic         error_discard,
  output logic         error_count
);

  logic         ready_q;
  logic [3:0]   settle_count;
  logic         settled;
  logic         fill_open;
  logic [11:0]  beat;
  logic         open_next;
  logic [11:0]  beat_next;
  logic         at_final;
  logic         port_valid;
  logic         port_taken;
  logic         port_first;
  logic         port_last;
  logic [255:0] port_data;
  logic         accept;
  logic         overflow;
  logic         take;
  logic         complete;
  logic         closing;
  logic         waiting_next;
  logic         data_clk;

  // Capture the port
  // The pins go straight to registers, and the beat is classified a cycle
  // later. port_taken is the ready that the port showed at that edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= fill_valid;
      port_taken <= fill_ready;
    end
  end

  // Load the data registers whenever the port is ready, not on the port's
  // valid, because the gate's clock comes ahead of the port registers' clock
  // and the enable then missed setup. write_valid marks the beats that count.
  ivfs_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (fill_ready),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_first <= fill_first;
    port_last <= fill_last;
    port_data <= fill_data;
  end

  // Close the port in the cycle after a fill completes
  // The completing beat is still in the capture registers then, so it gates
  // fill_ready at once, and ready_q falls behind it.
  assign accept = port_valid & port_taken;
  assign overflow = (beat == 12'(BEATS));
  assign closing = accept & ~port_first & port_last & at_final;
  assign fill_ready = ready_q & port_live & ~closing;

  // Classify the captured beat
  assign take = accept & (port_first | (fill_open & ~overflow));
  assign complete = closing;
  assign waiting_next = (fill_waiting | complete) & ~batch_start;

  always_comb begin
    open_next = fill_open;
    beat_next = beat;
    if (accept & port_first) begin
      open_next = ~port_last;
      beat_next = 12'd1;
    end else if (accept & fill_open) begin
      open_next = ~port_last;
      if (!overflow)
        beat_next = beat + 12'd1;
    end
  end

  // Hold fill_ready low briefly after reset, until the groups leave reset too
  assign settled = (settle_count == 4'(SETTLE_CYCLES));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= 4'd0;
      ready_q <= 1'b0;
      fill_open <= 1'b0;
      beat <= 12'd0;
      at_final <= 1'b0;
      fill_waiting <= 1'b0;
      error_discard <= 1'b0;
      error_count <= 1'b0;
    end else begin
      if (!settled)
        settle_count <= settle_count + 4'd1;
      ready_q <= settled & ~scanning & ~waiting_next;
      fill_open <= open_next;
      beat <= beat_next;
      at_final <= open_next & (beat_next == 12'(BEATS - 1));
      fill_waiting <= waiting_next;
      error_discard <= accept & ~port_first & ~fill_open;
      error_count <= accept & ((port_first & (fill_open | port_last))
                              | (~port_first & fill_open & (overflow | (port_last & ~at_final))));
    end
  end

  // One register next to each group follows
  assign write_valid = take;
  assign write_addr = port_first ? 11'd0 : beat[10:0];
  assign write_data = port_data;

endmodule
