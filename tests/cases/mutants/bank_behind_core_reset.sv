// Heap bank and drain behind the core reset

module bank_behind_core_reset
  import ivfs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [1:0]                      group_id,

  input  logic [BANK_FIFOS-1:0]           push,
  input  logic [BANK_FIFOS*KEY_BITS-1:0]  push_key,
  output logic                            fifo_high,
  output logic [BANK_QUERIES*KEY_BITS-1:0] threshold,
  output logic [BANK_QUERIES-1:0]         heap_full,
  output logic                            idle,

  input  logic                            scan_complete,
  output logic                            scan_done,
  output logic [HEAP_BANKS-1:0]           bank_start,
  output logic                            bank_query,
  output logic                            bank_hold,
  input  logic [HEAP_BANKS-2:0]           other_key_valid,
  input  logic [(HEAP_BANKS-1)*KEY_BITS-1:0] other_key,
  input  logic [HEAP_BANKS-2:0]           other_done,

  input  logic                            upstream_valid,
  input  logic [63:0]                     upstream_data,
  output logic                            drain_in_ready,
  output logic                            drain_out_valid,
  output logic [63:0]                     drain_out_data,
  input  logic                            drain_out_ready
);

  // Reset path of the top to a partition's units: the synchronizer, two band
  // stages, the feed's stage and the partition's pin register
  logic core_live;
  logic engine_reset_stage;
  logic engine_reset_n;
  logic group_reset_n;
  logic reset_n;

  ivfs_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_en     (scan_en),
    .reset_out_n (core_live)
  );

  always_ff @(posedge clk) begin
    engine_reset_stage <= core_live;
    engine_reset_n <= engine_reset_stage;
    group_reset_n <= engine_reset_n;
    reset_n <= group_reset_n;
  end

  // Bank 3 of the partition, the others seen from the drain alone
  logic [KEY_BITS-1:0] bank_push_key [BANK_FIFOS];
  logic [KEY_BITS-1:0] bank_threshold [BANK_QUERIES];
  logic                key_valid;
  logic [KEY_BITS-1:0] key;
  logic                done;
  logic [HEAP_BANKS-1:0] bank_key_valid;
  logic [KEY_BITS-1:0] bank_key [HEAP_BANKS];
  logic [HEAP_BANKS-1:0] bank_done;

  for (genvar fifo = 0; fifo < BANK_FIFOS; fifo++) begin : g_push
    assign bank_push_key[fifo] = push_key[KEY_BITS*fifo +: KEY_BITS];
  end

  for (genvar query = 0; query < BANK_QUERIES; query++) begin : g_threshold
    assign threshold[KEY_BITS*query +: KEY_BITS] = bank_threshold[query];
  end

  ivfs_heap_bank u_bank (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .push            (push),
    .push_key        (bank_push_key),
    .fifo_high       (fifo_high),
    .threshold       (bank_threshold),
    .heap_full       (heap_full),
    .idle            (idle),
    .drain_start     (bank_start[HEAP_BANKS-1]),
    .drain_query     (bank_query),
    .drain_hold      (bank_hold),
    .drain_key_valid (key_valid),
    .drain_key       (key),
    .drain_done      (done)
  );

  for (genvar bank = 0; bank < HEAP_BANKS - 1; bank++) begin : g_other
    assign bank_key_valid[bank] = other_key_valid[bank];
    assign bank_key[bank] = other_key[KEY_BITS*bank +: KEY_BITS];
    assign bank_done[bank] = other_done[bank];
  end

  assign bank_key_valid[HEAP_BANKS-1] = key_valid;
  assign bank_key[HEAP_BANKS-1] = key;
  assign bank_done[HEAP_BANKS-1] = done;

  ivfs_drain u_drain (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .group_id        (group_id),
    .scan_complete   (scan_complete),
    .scan_done       (scan_done),
    .bank_start      (bank_start),
    .bank_query      (bank_query),
    .bank_hold       (bank_hold),
    .bank_key_valid  (bank_key_valid),
    .bank_key        (bank_key),
    .bank_done       (bank_done),
    .upstream_valid  (upstream_valid),
    .upstream_data   (upstream_data),
    .drain_in_ready  (drain_in_ready),
    .drain_out_valid (drain_out_valid),
    .drain_out_data  (drain_out_data),
    .drain_out_ready (drain_out_ready)
  );

endmodule
