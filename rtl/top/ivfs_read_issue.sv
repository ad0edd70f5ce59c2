// Read issue

module ivfs_read_issue #(
  parameter int SLOTS = 128,
  parameter int DESCRIPTORS = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        port_live,
  input  logic        quiet,

  // list queue
  input  logic        list_valid,
  input  logic [11:0] list_number,
  input  logic [31:0] list_mask,
  input  logic        list_end,
  input  logic [25:0] list_base,
  input  logic [10:0] list_beats,
  input  logic [2:0]  list_last_count,
  output logic        list_pop,

  // stream buffer
  output logic        descriptor_valid,
  output logic [11:0] descriptor_list,
  output logic [31:0] descriptor_mask,
  output logic        descriptor_end,
  output logic [9:0]  descriptor_last_beat,
  output logic [2:0]  descriptor_last_count,
  input  logic        descriptor_free,
  output logic        request_valid,
  output logic [6:0]  request_tag,
  input  logic        beat_consumed,

  // read request port
  output logic        rdreq_valid,
  input  logic        rdreq_ready,
  output logic [25:0] rdreq_addr,
  output logic [6:0]  rdreq_tag
);

  localparam int INFLIGHT_BITS = $clog2(SLOTS + 1);
  localparam int CREDIT_BITS = $clog2(DESCRIPTORS + 1);

  logic                     quiet_q;
  logic                     active;
  logic [25:0]              address;
  logic [10:0]              remaining;
  logic [6:0]               tag;
  logic [INFLIGHT_BITS-1:0] inflight;
  logic [CREDIT_BITS-1:0]   credits;
  logic                     descriptor_free_q;
  logic                     beat_consumed_q;
  logic                     slice_ready;
  logic                     slice_valid;
  logic                     beat_go;
  logic                     last_beat;
  logic                     load_next;
  logic                     head_empty;
  logic                     head_go;
  logic                     head_starts;

  // Issue one beat a cycle within the slot window
  assign last_beat = (remaining == 11'd1);
  assign beat_go = active & slice_ready & (inflight != INFLIGHT_BITS'(SLOTS));

  // Take the next list as the current one ends, so list changes cost no cycle
  assign load_next = ~active | (beat_go & last_beat);
  assign head_empty = ~list_end & (list_beats == 11'd0);
  assign head_go = list_valid & ~quiet_q & load_next & (head_empty | (credits != '0));
  assign head_starts = head_go & ~list_end & ~head_empty;
  assign list_pop = head_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_q <= 1'b1;
      active <= 1'b0;
      tag <= 7'd0;
      inflight <= '0;
      credits <= CREDIT_BITS'(DESCRIPTORS);
      descriptor_free_q <= 1'b0;
      beat_consumed_q <= 1'b0;
      descriptor_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      quiet_q <= quiet;
      if (head_starts)
        active <= 1'b1;
      else if (beat_go & last_beat)
        active <= 1'b0;
      if (beat_go)
        tag <= tag + 7'd1;
      descriptor_free_q <= descriptor_free;
      beat_consumed_q <= beat_consumed;
      inflight <= inflight + INFLIGHT_BITS'(beat_go) - INFLIGHT_BITS'(beat_consumed_q);
      credits <= credits - CREDIT_BITS'(head_go && !head_empty) + CREDIT_BITS'(descriptor_free_q);
      descriptor_valid <= head_go & ~head_empty;
      request_valid <= beat_go;
    end
  end

  always_ff @(posedge clk) begin
    if (head_starts) begin
      address <= list_base;
      remaining <= list_beats;
    end else if (beat_go) begin
      address <= address + 26'd1;
      remaining <= remaining - 11'd1;
    end
  end

  // Descriptor for the broadcast, and the slot for the stream buffer
  always_ff @(posedge clk) begin
    if (head_go) begin
      descriptor_list <= list_number;
      descriptor_mask <= list_mask;
      descriptor_end <= list_end;
      descriptor_last_beat <= 10'(list_beats - 11'd1);
      descriptor_last_count <= list_last_count;
    end
    if (beat_go)
      request_tag <= tag;
  end

  // Request port
  ivfs_slice #(
    .WIDTH    (33),
    .OUT_PORT (1'b1)
  ) u_request (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (beat_go),
    .in_ready  (slice_ready),
    .in_data   ({address, tag}),
    .out_valid (slice_valid),
    .out_ready (rdreq_ready),
    .out_data  ({rdreq_addr, rdreq_tag})
  );

  assign rdreq_valid = slice_valid & port_live;

endmodule
