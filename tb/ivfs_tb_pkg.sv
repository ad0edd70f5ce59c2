// Testbench constants and functions

`timescale 1ns / 1ps

package ivfs_tb_pkg;

  // batch shape
  localparam int QUERIES = 32;
  localparam int LISTS = 4096;
  localparam int SUBQUANTIZERS = 8;
  localparam int CENTROIDS = 256;
  localparam int HEAP_SIZE = 64;
  localparam int MAX_LENGTH = 4096;
  localparam int FILL_BEATS = 2048;
  localparam int TAGS = 128;

  // batches in flight at once, at most
  localparam int SLOTS = 8;

  // resets and windows
  localparam int QUIET_CYCLES = 1100;
  localparam int RST_MIN_CYCLES = 32;
  localparam int REG_RST_MIN_CYCLES = 8;
  localparam int DMA_RST_MIN_CYCLES = 8;
  localparam int MEMORY_LATENCY_BOUND = 1000;

  // Edges after a reset pin falls before its ports must be idle. The
  // reset is synchronized on both edges, so the ports may still move on
  // the first edges after the pin falls.
  localparam int RESET_ALLOWANCE = 3;

  // flops of each reset synchronizer, all on its own clock
  localparam int RESET_SYNC_STAGES = 3;

  // registers
  localparam logic [12:0] REG_ID = 13'h1000;
  localparam logic [12:0] REG_STATUS = 13'h1001;
  localparam logic [12:0] REG_ERROR = 13'h1002;
  localparam logic [12:0] REG_DIR_BASE = 13'h1003;
  localparam logic [12:0] REG_BATCH_COUNT = 13'h1004;
  localparam logic [12:0] REG_SCAN_CYCLES = 13'h1005;
  localparam logic [31:0] ID_VALUE = 32'h4956_0000;

  // STATUS bits
  localparam int STATUS_PROBE_OPEN = 0;
  localparam int STATUS_FILL_WAITING = 1;
  localparam int STATUS_SCANNING = 2;
  localparam int STATUS_DRAINING = 3;
  localparam int STATUS_INITIALISING = 4;

  // ERROR bits
  localparam int ERROR_PROBE_DISCARD = 0;
  localparam int ERROR_PROBE_FIRST = 1;
  localparam int ERROR_FILL_DISCARD = 2;
  localparam int ERROR_FILL_COUNT = 3;
  localparam int ERROR_STRAY_RETURN = 4;

  // probe word flags
  localparam int PROBE_FIRST = 29;
  localparam int PROBE_PRESENT = 30;
  localparam int PROBE_LAST = 31;

  // result word flags
  localparam int RESULT_EMPTY = 61;
  localparam int RESULT_LAST_QUERY = 62;
  localparam int RESULT_LAST_BATCH = 63;

  // table contents
  typedef enum int {
    TABLE_RANDOM = 0,
    TABLE_FEW = 1,
    TABLE_CASE = 2,
    TABLE_FLAT = 3
  } table_mode_t;

  // end the run on the first failed check
  task automatic bench_fail(input string reason);
    $display("[ivfs_tb] %0.3f ns: %s", $realtime, reason);
    $display("BENCH FAIL %s", reason);
    $finish;

    // hold the caller, so that nothing runs on in the last time step
    wait (0);
  endtask

  // mix 32 bits (finalizer of MurmurHash3)
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // code memory contents, a hash of the beat address
  function automatic logic [255:0] hash_beat(input logic [31:0] seed, input logic [25:0] address);
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) begin
      beat[32*word +: 32] = mix32(mix32({address, word[2:0], 3'b0} ^ seed) + seed);
    end
    return beat;
  endfunction

  // table entry of the random and few-value modes
  function automatic logic [7:0] hash_table(input table_mode_t mode, input logic [31:0] seed,
                                            input int query, input int subquantizer, input int centroid);
    logic [31:0] value;
    value = mix32({query[4:0], subquantizer[2:0], centroid[7:0], 16'h5A5A} ^ seed);
    value = mix32(value + seed);
    if (mode == TABLE_FEW) begin
      return 8'(value % 3);
    end
    return value[7:0];
  endfunction

  // key (score, list, offset) as one number
  function automatic logic [34:0] make_key(input logic [10:0] score, input logic [11:0] list,
                                           input logic [11:0] offset);
    return {score, list, offset};
  endfunction

  // key of a result word
  function automatic logic [34:0] word_key(input logic [63:0] word);
    return {word[34:24], word[23:12], word[11:0]};
  endfunction

  // probe word
  function automatic logic [31:0] probe_word(input bit last, input bit present, input bit first,
                                             input int query, input int list);
    return {last, present, first, 12'b0, query[4:0], list[11:0]};
  endfunction

  // number of beats of a list
  function automatic int list_beats(input int length);
    return (length + 3) / 4;
  endfunction

  // step a xorshift generator
  function automatic logic [63:0] next_state(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  // true in percent of the draws
  function automatic bit chance(input logic [31:0] draw, input int percent);
    return (draw % 100) < percent;
  endfunction

endpackage
