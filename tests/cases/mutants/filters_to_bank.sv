// Lane filters into one heap bank

module filters_to_bank
  import ivfs_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset_n,
  input  logic                                       scan_en,

  input  logic                                       advance_in,
  input  logic [LANES-1:0]                           score_valid,
  input  logic [LANES*BANK_QUERIES*SUBQUANTIZERS*8-1:0] table_bytes,
  input  logic [LIST_BITS-1:0]                       score_list,
  input  logic [LANES*OFFSET_BITS-1:0]               score_offset,
  input  logic [BANK_QUERIES-1:0]                    score_mask,

  output logic                                       fifo_high,
  output logic [BANK_QUERIES*KEY_BITS-1:0]           threshold,
  output logic                                       idle,

  input  logic                                       drain_start,
  input  logic                                       drain_query,
  input  logic                                       drain_hold,
  output logic                                       drain_key_valid,
  output logic [KEY_BITS-1:0]                        drain_key,
  output logic                                       drain_done
);

  // Stall from the bank's queues, registered once as in the partition
  logic stall_q;
  logic advance;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= fifo_high;
    end
  end

  assign advance = advance_in && !stall_q;

  // Drain only an idle bank with no survivor in flight, and hold the scores
  // off until the drain is done, as the partition does from scan_complete to
  // scan_done
  logic                     draining;
  logic                     drain_go;
  logic [LANES-1:0]         survivors_pending;
  logic [BANK_QUERIES-1:0]  bank_full;
  logic [KEY_BITS-1:0]      bank_threshold [BANK_QUERIES];

  assign drain_go = drain_start && idle && !draining && (survivors_pending == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      draining <= 1'b0;
    end else if (drain_go) begin
      draining <= 1'b1;
    end else if (drain_done) begin
      draining <= 1'b0;
    end
  end

  // Lane filters, the bank's queries as local queries 0 and 1
  logic [BANK_FIFOS-1:0] push;
  logic [KEY_BITS-1:0]   push_key [BANK_FIFOS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SCORE_BITS-1:0]    score [GROUP_QUERIES];
    logic [KEY_BITS-1:0]      query_threshold [GROUP_QUERIES];
    logic [GROUP_QUERIES-1:0] query_full;
    logic [GROUP_QUERIES-1:0] survivor_valid;
    logic [KEY_BITS-1:0]      survivor_key [GROUP_QUERIES];

    // Add the eight table bytes of each query, as the lane does
    always_comb begin
      for (int query = 0; query < GROUP_QUERIES; query++) begin
        score[query] = '0;
        query_threshold[query] = KEY_SENTINEL;
        query_full[query] = 1'b0;
      end
      for (int query = 0; query < BANK_QUERIES; query++) begin
        for (int table_index = 0; table_index < SUBQUANTIZERS; table_index++) begin
          score[query] = score[query] + SCORE_BITS'(table_bytes[8 * ((lane * BANK_QUERIES + query) * SUBQUANTIZERS + table_index) +: 8]);
        end
        query_threshold[query] = bank_threshold[query];
        query_full[query] = bank_full[query];
      end
    end

    ivfs_filter u_filter (
      .clk            (clk),
      .reset_n        (reset_n),
      .advance        (advance),
      .score_valid    (score_valid[lane] && !draining && !drain_go),
      .score          (score),
      .score_list     (score_list),
      .score_offset   (score_offset[OFFSET_BITS*lane +: OFFSET_BITS]),
      .score_mask     ({{(8 - BANK_QUERIES){1'b0}}, score_mask}),
      .threshold      (query_threshold),
      .heap_full      (query_full),
      .survivor_valid (survivor_valid),
      .survivor_key   (survivor_key)
    );

    assign survivors_pending[lane] = (survivor_valid[BANK_QUERIES-1:0] != '0);

    for (genvar query = 0; query < BANK_QUERIES; query++) begin : g_query
      assign push[BANK_QUERIES*lane + query] = advance && survivor_valid[query];
      assign push_key[BANK_QUERIES*lane + query] = survivor_key[query];
    end
  end

  for (genvar query = 0; query < BANK_QUERIES; query++) begin : g_threshold
    assign threshold[KEY_BITS*query +: KEY_BITS] = bank_threshold[query];
  end

  ivfs_heap_bank u_bank (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .push            (push),
    .push_key        (push_key),
    .fifo_high       (fifo_high),
    .threshold       (bank_threshold),
    .heap_full       (bank_full),
    .idle            (idle),
    .drain_start     (drain_go),
    .drain_query     (drain_query),
    .drain_hold      (drain_hold),
    .drain_key_valid (drain_key_valid),
    .drain_key       (drain_key),
    .drain_done      (drain_done)
  );

endmodule

// Heap SRAM as registers, so that a read returns the word last written. A box
// would let a node that was written with the empty key read back as a real
// key. Only the low KEY_BITS of a word are kept, since the bank writes zero
// above them and never reads them, and each query's half is a memory of its
// own to stay within the synthesis limit on one memory.
module fakeram7_128x64
  import ivfs_pkg::*;
(
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [KEY_BITS-1:0] half0 [0:63];
  reg [KEY_BITS-1:0] half1 [0:63];

  // Read the old word, then replace it
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= {{(64 - KEY_BITS){1'b0}}, addr_in[6] ? half1[addr_in[5:0]] : half0[addr_in[5:0]]};
      if (we_in && !addr_in[6]) begin
        half0[addr_in[5:0]] <= wd_in[KEY_BITS-1:0];
      end
      if (we_in && addr_in[6]) begin
        half1[addr_in[5:0]] <= wd_in[KEY_BITS-1:0];
      end
    end
  end

endmodule
