// Lane 2 from its head to the survivor queues

module lane_to_queues
  import ivfs_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,

  input  logic                               advance,
  input  logic                               pop_allowed,
  input  logic                               head_valid,
  input  logic [255:0]                       head_data,
  input  logic [LIST_BITS-1:0]               head_list,
  input  logic [BEAT_BITS-1:0]               head_index,
  input  logic [2:0]                         head_count,
  input  logic [7:0]                         head_mask,
  output logic                               pop,
  output logic                               empty,

  input  logic [SUBQUANTIZERS-1:0]           fill_enable,
  input  logic [7:0]                         fill_address,
  input  logic [63:0]                        fill_data,

  input  logic [GROUP_QUERIES*KEY_BITS-1:0]  threshold,
  input  logic [GROUP_QUERIES-1:0]           heap_full,

  input  logic [GROUP_QUERIES-1:0]           fifo_pop,
  output logic [GROUP_QUERIES*KEY_BITS-1:0]  fifo_head,
  output logic [GROUP_QUERIES-1:0]           fifo_not_empty,
  output logic [GROUP_QUERIES-1:0]           fifo_high
);

  localparam int LANE = 2;

  // Lane control of the partition
  logic [LANES-1:0]       lane_valid;
  logic [63:0]            lane_code [LANES];
  logic                   lane_active;
  logic [LANES-1:0]       score_valid;
  logic [LIST_BITS-1:0]   score_list;
  logic [OFFSET_BITS-1:0] score_offset [LANES];
  logic [7:0]             score_mask;

  ivfs_lane_control u_lane_control (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .pop_allowed  (pop_allowed),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_list    (head_list),
    .head_index   (head_index),
    .head_count   (head_count),
    .head_mask    (head_mask),
    .pop          (pop),
    .lane_valid   (lane_valid),
    .lane_code    (lane_code),
    .lane_active  (lane_active),
    .score_valid  (score_valid),
    .score_list   (score_list),
    .score_offset (score_offset),
    .score_mask   (score_mask),
    .empty        (empty)
  );

  // Lane and filter
  logic [SCORE_BITS-1:0]    score [GROUP_QUERIES];
  logic [KEY_BITS-1:0]      query_threshold [GROUP_QUERIES];
  logic [GROUP_QUERIES-1:0] survivor_valid;
  logic [KEY_BITS-1:0]      survivor_key [GROUP_QUERIES];

  for (genvar query = 0; query < GROUP_QUERIES; query++) begin : g_threshold
    assign query_threshold[query] = threshold[KEY_BITS*query +: KEY_BITS];
  end

  ivfs_lane u_lane (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .active       (lane_active),
    .head_valid   (lane_valid[LANE]),
    .head_code    (lane_code[LANE]),
    .fill_enable  (fill_enable),
    .fill_address (fill_address),
    .fill_data    (fill_data),
    .score        (score)
  );

  ivfs_filter u_filter (
    .clk            (clk),
    .reset_n        (reset_n),
    .advance        (advance),
    .score_valid    (score_valid[LANE]),
    .score          (score),
    .score_list     (score_list),
    .score_offset   (score_offset[LANE]),
    .score_mask     (score_mask),
    .threshold      (query_threshold),
    .heap_full      (heap_full),
    .survivor_valid (survivor_valid),
    .survivor_key   (survivor_key)
  );

  // Survivor queue of each query in its heap bank
  for (genvar query = 0; query < GROUP_QUERIES; query++) begin : g_queue
    logic [KEY_BITS-1:0] head;

    ivfs_gated_fifo #(
      .COUNT_PUSH (1'b1)
    ) u_fifo (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .push      (advance && survivor_valid[query]),
      .push_data (survivor_key[query]),
      .pop       (fifo_pop[query]),
      .head_data (head),
      .not_empty (fifo_not_empty[query]),
      .high      (fifo_high[query])
    );

    assign fifo_head[KEY_BITS*query +: KEY_BITS] = head;
  end

endmodule

// Table SRAM with its array as a box. The read register is kept, so that a
// read shows only at rd_out, and any contents are allowed.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  wire [63:0] stored;

  table_array u_array (
    .clk        (clk),
    .write      (ce_in & we_in),
    .address    (addr_in),
    .write_data (wd_in),
    .read_data  (stored)
  );

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= stored;
    end
  end

endmodule

(* blackbox *)
module table_array (
  input  wire        clk,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);
endmodule
