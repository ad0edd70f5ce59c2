// Scan partition

module ivfs_group
  import ivfs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             group_id,

  input  logic                   code_valid,
  input  logic [255:0]           code_data,
  input  logic [LIST_BITS-1:0]   code_list,
  input  logic [BEAT_BITS-1:0]   code_beat,
  input  logic [2:0]             code_count,
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]             code_mask,
  output logic                   code_stall,

  input  logic                   batch_end,
  output logic                   scan_done,

  input  logic                   fill_valid,
  input  logic [10:0]            fill_addr,
  input  logic [63:0]            fill_data,

  input  logic                   drain_in_valid,
  output logic                   drain_in_ready,
  input  logic [63:0]            drain_in_data,

  output logic                   drain_out_valid,
  input  logic                   drain_out_ready,
  output logic [63:0]            drain_out_data,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [GROUP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [GROUP_SCAN_CHAINS-1:0] scan_out
);

  // Pin registers
  logic                   reset_n;
  logic [1:0]             group_id_q;
  logic                   code_valid_q;
  logic [255:0]           code_data_q;
  logic [LIST_BITS-1:0]   code_list_q;
  logic [BEAT_BITS-1:0]   code_beat_q;
  logic [2:0]             code_count_q;
  logic [7:0]             code_mask_q;
  logic                   batch_end_q;
  logic                   fill_valid_q;
  logic [10:0]            fill_addr_q;
  logic [63:0]            fill_data_q;
  logic                   drain_in_valid_q;
  logic [63:0]            drain_in_data_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      code_valid_q <= 1'b0;
      batch_end_q <= 1'b0;
      fill_valid_q <= 1'b0;
      drain_in_valid_q <= 1'b0;
    end else begin
      code_valid_q <= code_valid;
      batch_end_q <= batch_end;
      fill_valid_q <= fill_valid;
      drain_in_valid_q <= drain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_id_q <= group_id;
    code_data_q <= code_data;
    code_list_q <= code_list;
    code_beat_q <= code_beat;
    code_count_q <= code_count;
    code_mask_q <= code_mask;
    fill_addr_q <= fill_addr;
    fill_data_q <= fill_data;
    drain_in_data_q <= drain_in_data;
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // Code input
  logic                 head_valid;
  logic [255:0]         head_data;
  logic [LIST_BITS-1:0] head_list;
  logic [BEAT_BITS-1:0] head_index;
  logic [2:0]           head_count;
  logic [7:0]           head_mask;
  logic                 head_pop;

  ivfs_code_input u_code_input (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .beat_valid (code_valid_q),
    .beat_data  (code_data_q),
    .beat_list  (code_list_q),
    .beat_index (code_beat_q),
    .beat_count (code_count_q),
    .beat_mask  (code_mask_q),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_list  (head_list),
    .head_index (head_index),
    .head_count (head_count),
    .head_mask  (head_mask),
    .code_stall (code_stall)
  );

  // Stall from the survivor queues, registered once
  logic stall_q;
  logic advance;
  logic [HEAP_BANKS-1:0] bank_fifo_high;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= |bank_fifo_high;
    end
  end

  assign advance = !stall_q;

  // Lane head and beat pipeline
  logic [LANES-1:0]       lane_valid;
  logic [63:0]            lane_code [LANES];
  logic                   lane_active;
  logic [LANES-1:0]       score_valid;
  logic [LIST_BITS-1:0]   score_list;
  logic [OFFSET_BITS-1:0] score_offset [LANES];
  logic [7:0]             score_mask;
  logic                   lanes_empty;

  ivfs_lane_control u_lane_control (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .pop_allowed  (!scan_done),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_list    (head_list),
    .head_index   (head_index),
    .head_count   (head_count),
    .head_mask    (head_mask),
    .pop          (head_pop),
    .lane_valid   (lane_valid),
    .lane_code    (lane_code),
    .lane_active  (lane_active),
    .score_valid  (score_valid),
    .score_list   (score_list),
    .score_offset (score_offset),
    .score_mask   (score_mask),
    .empty        (lanes_empty)
  );

  // Table fill into every lane
  logic [SUBQUANTIZERS-1:0] fill_enable;

  for (genvar table_index = 0; table_index < SUBQUANTIZERS; table_index++) begin : g_fill
    assign fill_enable[table_index] = fill_valid_q && (fill_addr_q[10:8] == 3'(table_index));
  end

  // Lanes and filters
  logic [KEY_BITS-1:0]      threshold [GROUP_QUERIES];
  logic [GROUP_QUERIES-1:0] heap_full;
  logic [GROUP_QUERIES-1:0] survivor_valid [LANES];
  logic [KEY_BITS-1:0]      survivor_key [LANES][GROUP_QUERIES];
  logic [LANES-1:0]         survivors_pending;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SCORE_BITS-1:0] score [GROUP_QUERIES];

    ivfs_lane u_lane (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .advance      (advance),
      .active       (lane_active),
      .head_valid   (lane_valid[lane]),
      .head_code    (lane_code[lane]),
      .fill_enable  (fill_enable),
      .fill_address (fill_addr_q[7:0]),
      .fill_data    (fill_data_q),
      .score        (score)
    );

    ivfs_filter u_filter (
      .clk            (clk),
      .reset_n        (reset_n),
      .advance        (advance),
      .score_valid    (score_valid[lane]),
      .score          (score),
      .score_list     (score_list),
      .score_offset   (score_offset[lane]),
      .score_mask     (score_mask),
      .threshold      (threshold),
      .heap_full      (heap_full),
      .survivor_valid (survivor_valid[lane]),
      .survivor_key   (survivor_key[lane])
    );

    assign survivors_pending[lane] = (survivor_valid[lane] != '0);
  end

  // Heap banks, bank b for local queries 2b and 2b+1
  logic [HEAP_BANKS-1:0] bank_idle;
  logic [HEAP_BANKS-1:0] bank_start;
  logic                  bank_query;
  logic                  bank_hold;
  logic [HEAP_BANKS-1:0] bank_key_valid;
  logic [KEY_BITS-1:0]   bank_key [HEAP_BANKS];
  logic [HEAP_BANKS-1:0] bank_done;

  for (genvar bank = 0; bank < HEAP_BANKS; bank++) begin : g_bank
    logic [BANK_FIFOS-1:0]     push;
    logic [KEY_BITS-1:0]       push_key [BANK_FIFOS];
    logic [KEY_BITS-1:0]       bank_threshold [BANK_QUERIES];
    logic [BANK_QUERIES-1:0]   bank_full;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
      for (genvar query = 0; query < BANK_QUERIES; query++) begin : g_query
        assign push[BANK_QUERIES*lane + query] = advance && survivor_valid[lane][BANK_QUERIES*bank + query];
        assign push_key[BANK_QUERIES*lane + query] = survivor_key[lane][BANK_QUERIES*bank + query];
      end
    end

    for (genvar query = 0; query < BANK_QUERIES; query++) begin : g_threshold
      assign threshold[BANK_QUERIES*bank + query] = bank_threshold[query];
      assign heap_full[BANK_QUERIES*bank + query] = bank_full[query];
    end

    ivfs_heap_bank u_bank (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .push            (push),
      .push_key        (push_key),
      .fifo_high       (bank_fifo_high[bank]),
      .threshold       (bank_threshold),
      .heap_full       (bank_full),
      .idle            (bank_idle[bank]),
      .drain_start     (bank_start[bank]),
      .drain_query     (bank_query),
      .drain_hold      (bank_hold),
      .drain_key_valid (bank_key_valid[bank]),
      .drain_key       (bank_key[bank]),
      .drain_done      (bank_done[bank])
    );
  end

  // Batch end, in order behind every beat already received
  logic end_seen;
  logic scan_complete;

  assign scan_complete = end_seen && !head_valid && lanes_empty && (survivors_pending == '0) && (bank_idle == '1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_seen <= 1'b0;
    end else if (batch_end_q) begin
      end_seen <= 1'b1;
    end else if (scan_complete && !scan_done) begin
      end_seen <= 1'b0;
    end
  end

  // Drain chain
  ivfs_drain u_drain (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .group_id        (group_id_q),
    .scan_complete   (scan_complete),
    .scan_done       (scan_done),
    .bank_start      (bank_start),
    .bank_query      (bank_query),
    .bank_hold       (bank_hold),
    .bank_key_valid  (bank_key_valid),
    .bank_key        (bank_key),
    .bank_done       (bank_done),
    .upstream_valid  (drain_in_valid_q),
    .upstream_data   (drain_in_data_q),
    .drain_in_ready  (drain_in_ready),
    .drain_out_valid (drain_out_valid),
    .drain_out_data  (drain_out_data),
    .drain_out_ready (drain_out_ready)
  );

endmodule
