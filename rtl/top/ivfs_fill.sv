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

  logic        ready_q;
  logic [3:0]  settle_count;
  logic        settled;
  logic        fill_open;
  logic [11:0] beat;
  logic        accept;
  logic        overflow;
  logic        final_beat;
  logic        take;
  logic        complete;
  logic        waiting_next;
  logic        data_clk;

  assign fill_ready = ready_q & port_live;
  assign accept = fill_valid & fill_ready;
  assign overflow = (beat == 12'(BEATS));
  assign final_beat = (beat == 12'(BEATS - 1));

  // Classify the beat at the port
  assign take = accept & (fill_first | (fill_open & ~overflow));
  assign complete = accept & ~fill_first & fill_open & fill_last & final_beat;
  assign waiting_next = (fill_waiting | complete) & ~batch_start;

  // Hold fill_ready low briefly after reset, until the groups leave reset too
  assign settled = (settle_count == 4'(SETTLE_CYCLES));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= 4'd0;
      ready_q <= 1'b0;
      fill_open <= 1'b0;
      beat <= 12'd0;
      fill_waiting <= 1'b0;
      error_discard <= 1'b0;
      error_count <= 1'b0;
    end else begin
      if (!settled)
        settle_count <= settle_count + 4'd1;
      ready_q <= settled & ~scanning & ~waiting_next;
      if (accept & fill_first) begin
        fill_open <= ~fill_last;
        beat <= 12'd1;
      end else if (accept & fill_open) begin
        fill_open <= ~fill_last;
        if (!overflow)
          beat <= beat + 12'd1;
      end
      fill_waiting <= waiting_next;
      error_discard <= accept & ~fill_first & ~fill_open;
      error_count <= accept & ((fill_first & (fill_open | fill_last))
                              | (~fill_first & fill_open & (overflow | (fill_last & ~final_beat))));
    end
  end

  // Input register, then one register next to each group
  always_ff @(posedge clk) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= take;
  end

  // Load the data register whenever the port is ready, not on the port's valid,
  // because the gate's clock comes ahead of the port registers' clock and the
  // enable then missed setup. write_valid marks the beats that count.
  ivfs_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (fill_ready),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_addr <= fill_first ? 11'd0 : beat[10:0];
    write_data <= fill_data;
  end

endmodule
