// Top-level testbench of the scan engine

`timescale 1ns / 1ps

module ivfs_tb;
  import ivfs_tb_pkg::*;
  import ivfs_tb_scoreboard_pkg::*;

  // directed case files
  localparam string CASE_DIRECTORY = "tests/cases/scan/directory.hex";
  localparam string CASE_PROBES = "tests/cases/scan/probes.hex";
  localparam string CASE_TABLES = "tests/cases/scan/tables.hex";
  localparam string CASE_MEMORY = "tests/cases/scan/memory.hex";
  localparam string CASE_EXPECTED = "tests/cases/scan/expected.hex";

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic dma_rst_n = 1'b1;
  realtime clk_high = 0.417;
  realtime clk_low = 0.416;
  realtime functional_clk_high = 0.417;
  realtime functional_clk_low = 0.416;
  realtime reg_clk_half = 2.0;
  longint cycle = 0;

  // probe and fill ports
  logic         probe_valid = 1'b0;
  wire          probe_ready;
  logic [31:0]  probe_data = '0;
  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic         fill_first = 1'b0;
  logic         fill_last = 1'b0;
  logic [255:0] fill_data = '0;

  // memory ports
  wire          rdreq_valid;
  wire          rdreq_ready;
  wire          memory_rdreq_ready;
  wire [25:0]   rdreq_addr;
  wire [6:0]    rdreq_tag;
  wire          rdresp_valid;
  wire          rdresp_ready;
  wire [6:0]    rdresp_tag;
  wire [255:0]  rdresp_data;

  // result port
  wire          result_valid;
  logic         result_ready = 1'b0;
  wire [63:0]   result_data;

  // register port
  logic         reg_req = 1'b0;
  wire          reg_ack;
  logic         reg_write = 1'b0;
  logic [12:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire [31:0]   reg_rdata;

  // DMA bus
  wire          dma_west_valid;
  wire          dma_west_ready;
  wire [511:0]  dma_west_data;
  wire          dma_east_valid;
  wire          dma_east_ready;
  wire          driver_east_ready;
  wire [511:0]  dma_east_data;

  // scan
  logic         scan_en = 1'b0;
  logic [36:0]  scan_in = '0;
  wire [36:0]   scan_out;
  logic         scan_dma_en = 1'b0;

  // Each side as a shift leaves it. A side is closed from the first edge
  // with its enable high until its reset, seen low at an edge after the
  // fall, has been high for the synchronizer's edges.
  typedef struct {
    bit closed;
    bit reset_seen;
    int released;
  } isolation_t;

  isolation_t  engine_side = '{closed: 0, reset_seen: 0, released: 0};
  isolation_t  register_side = '{closed: 0, reset_seen: 0, released: 0};
  isolation_t  dma_side = '{closed: 0, reset_seen: 0, released: 0};

  // Ready inputs are flipped and restored inside the cycle, where a valid
  // output that followed its ready would show a change.
  logic         rdreq_flip = 1'b0;
  logic         east_flip = 1'b0;
  assign rdreq_ready = memory_rdreq_ready ^ rdreq_flip;
  assign dma_east_ready = driver_east_ready ^ east_flip;

  ivfs_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .dma_rst_n      (dma_rst_n),
    .probe_valid    (probe_valid),
    .probe_ready    (probe_ready),
    .probe_data     (probe_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_first     (fill_first),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .rdreq_valid    (rdreq_valid),
    .rdreq_ready    (rdreq_ready),
    .rdreq_addr     (rdreq_addr),
    .rdreq_tag      (rdreq_tag),
    .rdresp_valid   (rdresp_valid),
    .rdresp_ready   (rdresp_ready),
    .rdresp_tag     (rdresp_tag),
    .rdresp_data    (rdresp_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .dma_west_valid (dma_west_valid),
    .dma_west_ready (dma_west_ready),
    .dma_west_data  (dma_west_data),
    .dma_east_valid (dma_east_valid),
    .dma_east_ready (dma_east_ready),
    .dma_east_data  (dma_east_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_dma_en    (scan_dma_en),
    .scan_dma_in    (4'd0),
    .scan_dma_out   ()
  );

  // memory behaviour
  logic [31:0] memory_seed = 32'h0BAD_C0DE;
  logic        use_case = 1'b0;
  int          memory_latency_min = 4;
  int          memory_latency_max = 40;
  int          memory_ready_percent = 100;
  int          memory_valid_percent = 100;
  int          stale_spread = 600;
  logic        stray_request = 1'b0;
  logic [6:0]  stray_tag = '0;
  int          memory_outstanding;
  int          memory_requests;
  int          memory_strays;

  ivfs_tb_memory #(
    .CASE_MEMORY (CASE_MEMORY)
  ) u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .rdreq_valid   (rdreq_valid),
    .rdreq_ready   (memory_rdreq_ready),
    .rdreq_addr    (rdreq_addr),
    .rdreq_tag     (rdreq_tag),
    .rdresp_valid  (rdresp_valid),
    .rdresp_ready  (rdresp_ready),
    .rdresp_tag    (rdresp_tag),
    .rdresp_data   (rdresp_data),
    .seed          (memory_seed),
    .use_case      (use_case),
    .latency_min   (memory_latency_min),
    .latency_max   (memory_latency_max),
    .ready_percent (memory_ready_percent),
    .valid_percent (memory_valid_percent),
    .stale_spread  (stale_spread),
    .stray_request (stray_request),
    .stray_tag     (stray_tag),
    .isolated      (scan_en || engine_side.closed),
    .outstanding   (memory_outstanding),
    .requests      (memory_requests),
    .strays_sent   (memory_strays)
  );

  // DMA behaviour
  logic   dma_enable = 1'b0;
  int     dma_valid_percent = 50;
  int     dma_ready_percent = 50;
  logic   dma_check_latency = 1'b0;
  int     dma_sent;
  int     dma_received;
  int     dma_lost;
  longint dma_cycle;

  ivfs_tb_dma u_dma (
    .clk           (clk),
    .dma_rst_n     (dma_rst_n),
    .west_valid    (dma_west_valid),
    .west_ready    (dma_west_ready),
    .west_data     (dma_west_data),
    .east_valid    (dma_east_valid),
    .east_ready    (driver_east_ready),
    .east_data     (dma_east_data),
    .seed          (memory_seed ^ 32'h5EED_0D3A),
    .enable        (dma_enable),
    .valid_percent (dma_valid_percent),
    .ready_percent (dma_ready_percent),
    .check_latency (dma_check_latency),
    .isolated      (scan_dma_en || dma_side.closed),
    .sent          (dma_sent),
    .received      (dma_received),
    .lost          (dma_lost),
    .cycle         (dma_cycle)
  );

  // run settings
  string       test_name = "random";
  int          seed = 1;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  longint      watchdog_cycles = 400000;
  int          probe_valid_percent = 100;
  int          fill_valid_percent = 100;
  int          result_ready_percent = 100;
  bit          flip_readies = 0;

  // batches
  ivfs_tb_scoreboard scoreboard = new();
  int          planned_lists [$];
  longint      batch_first_request [SLOTS];
  longint      batch_last_request [SLOTS];
  longint      last_return = 0;
  longint      batch_first_result [SLOTS];
  longint      batch_last_result [SLOTS];
  int          batches_committed = 0;
  logic [31:0] table_seeds [SLOTS];
  int          restart_batch = 0;

  // request tracking
  int          request_batch = 0;
  bit          request_started = 0;
  int          request_list = 0;
  int          request_beat = 0;
  longint      list_start_cycle [$];
  int          list_start_number [$];

  // result tracking
  int          result_batch = 0;
  int          result_query = 0;
  int          received_count = 0;
  int          received_words = 0;
  bit          seen [HEAP_SIZE];

  // probe driver
  logic [31:0] probe_queue [$];
  bit          probe_offering = 0;
  bit          probe_recording = 0;
  longint      probe_times [$];
  longint      probe_set_closed = 0;

  // fill driver
  typedef struct {
    logic [255:0] data;
    bit           first;
    bit           last;
    int           batch;
  } fill_beat_t;
  fill_beat_t  fill_queue [$];
  fill_beat_t  fill_current;
  bit          fill_offering = 0;
  int          fill_accepted = 0;
  int          fill_during_drain = 0;
  longint      fill_closed = 0;

  // reset observation
  int          core_low_edges = 0;
  longint      core_since_release = 0;
  bit          core_reset_acted = 0;
  bit          probe_ready_seen = 1;
  int          register_low_edges = 0;
  bit          register_reset_acted = 0;
  bit          reg_reading = 0;
  bit          rdata_held_valid = 0;
  logic [31:0] rdata_held = '0;
  bit          previous_ack = 0;
  bit          previous_req = 0;
  logic [31:0] previous_rdata = '0;
  int          lanes = 4;

  // register port latency, in reg_clk edges
  int          release_edges = 0;
  int          request_edges = 0;
  int          request_from = 0;
  int          settled_ack_edges = 0;
  int          release_ack_edges = 0;
  int          release_checks = 0;

  // next random word
  function automatic logic [31:0] draw();
    random_state = next_state(random_state);
    return random_state[63:32];
  endfunction

  // draw a random number below a bound
  function automatic int random_below(input int bound);
    if (bound <= 1) begin
      return 0;
    end
    return int'(draw() % bound);
  endfunction

  // clocks
  initial begin
    real period_ns;
    int total_ps;
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high = realtime'((total_ps + 1) / 2) / 1000.0;
    clk_low = realtime'(total_ps - (total_ps + 1) / 2) / 1000.0;
    functional_clk_high = clk_high;
    functional_clk_low = clk_low;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // reg_clk at 4 ns, out of phase with clk
  initial begin
    #(0.9);
    forever begin
      #(reg_clk_half);
      reg_clk = ~reg_clk;
    end
  end

  // switch both clocks to the shift period and back
  localparam realtime SHIFT_HALF_PERIOD = 5.0;

  task automatic shift_clocks(input bit shift_mode);
    clk_high = shift_mode ? SHIFT_HALF_PERIOD : functional_clk_high;
    clk_low = shift_mode ? SHIFT_HALF_PERIOD : functional_clk_low;
    reg_clk_half = shift_mode ? SHIFT_HALF_PERIOD : 2.0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // flip ready inputs inside the cycle
  always @(posedge clk) begin
    logic result_before;
    logic rdreq_before;
    logic east_before;
    if (flip_readies && core_reset_acted) begin
      #(clk_high * 0.4);
      result_before = result_valid;
      rdreq_before = rdreq_valid;
      east_before = dma_east_valid;
      result_ready = ~result_ready;
      rdreq_flip = 1'b1;
      east_flip = 1'b1;
      #(clk_high * 0.4);
      if (result_valid !== result_before) begin
        bench_fail("result_valid follows result_ready within a cycle");
      end
      if (rdreq_valid !== rdreq_before) begin
        bench_fail("rdreq_valid follows rdreq_ready within a cycle");
      end
      if (dma_east_valid !== east_before) begin
        bench_fail("dma_east_valid follows dma_east_ready within a cycle");
      end
      result_ready = ~result_ready;
      rdreq_flip = 1'b0;
      east_flip = 1'b0;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("[ivfs_tb] at the watchdog: %0d probe words and %0d fill beats waiting, %0d reads issued, %0d outstanding, batch %0d reading",
               probe_queue.size() + int'(probe_offering), fill_queue.size() + int'(fill_offering),
               memory_requests, memory_outstanding, request_batch);
      $display("[ivfs_tb] probe_ready %b fill_ready %b rdreq_valid %b result_valid %b",
               probe_ready, fill_ready, rdreq_valid, result_valid);
      bench_fail($sformatf("watchdog after %0d cycles (batch %0d query %0d, %0d committed)",
                           cycle, result_batch, result_query, batches_committed));
    end
  end

  // core reset observation
  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_since_release = 0;
    end else begin
      core_low_edges = 0;
      core_since_release = core_since_release + 1;
    end

    // check the ports in reset
    if (core_low_edges > RESET_ALLOWANCE) begin
      if (probe_ready || fill_ready || rdresp_ready) begin
        bench_fail($sformatf("ready high during rst_n (probe %b fill %b rdresp %b)",
                             probe_ready, fill_ready, rdresp_ready));
      end
      if (rdreq_valid || result_valid) begin
        bench_fail($sformatf("valid high during rst_n (rdreq %b result %b)", rdreq_valid, result_valid));
      end
    end

    // abandon the batches in flight once the reset has acted
    if (core_low_edges == RESET_ALLOWANCE + 1) begin
      core_reset_acted = 1;
      restart_batch = batches_committed;
      result_batch = batches_committed;
      request_batch = batches_committed;
      request_started = 0;
      result_query = 0;
      received_count = 0;
      received_words = 0;
      probe_ready_seen = 0;
      for (int index = 0; index < HEAP_SIZE; index++) begin
        seen[index] = 0;
      end
    end

    // check the quiet window
    if (core_reset_acted && rst_n) begin
      if (core_since_release <= QUIET_CYCLES && rdreq_valid && !engine_side.closed) begin
        bench_fail($sformatf("rdreq_valid %0d cycles after rst_n, inside the quiet window",
                             core_since_release));
      end
      if (core_since_release > RESET_ALLOWANCE && core_since_release <= 1000 && !rdresp_ready
          && !engine_side.closed) begin
        bench_fail($sformatf("rdresp_ready low %0d cycles after rst_n, inside the quiet window",
                             core_since_release));
      end
      if (probe_ready && !probe_ready_seen) begin
        probe_ready_seen = 1;
        $display("[ivfs_tb] probe_ready rose %0d cycles after rst_n", core_since_release);
      end
      if (core_since_release == QUIET_CYCLES + 2 * RESET_ALLOWANCE + 10 && !probe_ready_seen
          && !engine_side.closed) begin
        bench_fail("probe_ready did not rise within the quiet window after rst_n");
      end
    end
  end

  // probe driver
  always @(posedge clk) begin
    if (probe_valid && probe_ready) begin
      probe_offering = 0;
      if (probe_recording) begin
        probe_times.push_back(cycle);
      end
      if (probe_data[PROBE_LAST]) begin
        probe_set_closed = cycle;
      end
    end
    if (!probe_offering && probe_queue.size() > 0
        && chance(draw(), probe_valid_percent)) begin
      probe_offering = 1;
      probe_data <= probe_queue.pop_front();
    end
    probe_valid <= probe_offering;
  end

  // fill driver
  always @(posedge clk) begin
    int batch;
    if (fill_valid && fill_ready) begin
      fill_accepted = fill_accepted + 1;
      fill_offering = 0;
      batch = fill_current.batch;
      if (fill_current.last) begin
        fill_closed = cycle;
      end

      // One valid fill serves one batch, so the fill of batch b waits
      // until batch b-1 has issued its last read.
      if (batch > restart_batch && batch - 1 >= request_batch && core_reset_acted) begin
        bench_fail($sformatf("fill beat of batch %0d accepted while batch %0d scans", batch, batch - 1));
      end
      if (batch > 0 && result_batch == batch - 1 && received_words > 0) begin
        fill_during_drain = fill_during_drain + 1;
      end
    end
    if (!fill_offering && fill_queue.size() > 0
        && chance(draw(), fill_valid_percent)) begin
      fill_offering = 1;
      fill_current = fill_queue.pop_front();
      fill_data <= fill_current.data;
      fill_first <= fill_current.first;
      fill_last <= fill_current.last;
    end
    fill_valid <= fill_offering;
  end

  // result ready
  always @(posedge clk) begin
    result_ready <= chance(draw(), result_ready_percent);
  end

  // read request checker

  // move the request pointer over batches without reads
  function automatic void settle_requests();
    while (!request_started && request_batch < batches_committed) begin
      request_list = scoreboard.next_read_list(request_batch, 0);
      if (request_list < 0) begin
        request_batch = request_batch + 1;
      end else begin
        request_started = 1;
        request_beat = 0;
      end
    end
  endfunction

  always @(posedge clk) begin
    logic [25:0] expected;
    int slot;
    if (rdreq_valid && rdreq_ready && core_reset_acted && !engine_side.closed) begin
      settle_requests();
      if (request_batch >= batches_committed) begin
        bench_fail($sformatf("read request %h with no batch to read", rdreq_addr));
      end
      slot = request_batch % SLOTS;
      if (request_batch > result_batch) begin
        bench_fail($sformatf("batch %0d reads before batch %0d has drained", request_batch, result_batch));
      end
      expected = scoreboard.base[request_list] + 26'(request_beat);
      if (rdreq_addr !== expected) begin
        bench_fail($sformatf("batch %0d list %0d beat %0d: read %h, expected %h",
                             request_batch, request_list, request_beat, rdreq_addr, expected));
      end
      if (request_beat == 0) begin
        list_start_cycle.push_back(cycle);
        list_start_number.push_back(request_list);
        if (request_list == scoreboard.next_read_list(request_batch, 0)) begin
          batch_first_request[slot] = cycle;
        end
      end
      request_beat = request_beat + 1;
      if (request_beat == list_beats(scoreboard.effective_length(request_list))) begin
        request_list = scoreboard.next_read_list(request_batch, request_list + 1);
        request_beat = 0;
        if (request_list < 0) begin
          batch_last_request[slot] = cycle;
          request_batch = request_batch + 1;
          request_started = 0;
          settle_requests();
        end
      end
    end
  end

  // last read return
  always @(posedge clk) begin
    if (rdresp_valid && rdresp_ready && rst_n) begin
      last_return = cycle;
    end
  end

  // result checker
  always @(posedge clk) begin
    logic [63:0] word;
    int slot;
    int found;
    int query;
    if (result_valid && result_ready && core_reset_acted && !engine_side.closed) begin
      word = result_data;
      if (result_batch >= batches_committed) begin
        bench_fail($sformatf("result word %h with no batch to drain", word));
      end
      slot = result_batch % SLOTS;
      query = int'(word[39:35]);
      if (received_words == 0) begin
        batch_first_result[slot] = cycle;
      end
      received_words = received_words + 1;
      if (query != result_query) begin
        bench_fail($sformatf("batch %0d: word %h of query %0d, expected query %0d",
                             result_batch, word, query, result_query));
      end
      if (word[60:40] != 0) begin
        bench_fail($sformatf("batch %0d: reserved bits set in %h", result_batch, word));
      end
      if (word[RESULT_LAST_BATCH] && !(word[RESULT_LAST_QUERY] && query == QUERIES - 1)) begin
        bench_fail($sformatf("batch %0d: last_batch on %h", result_batch, word));
      end

      // match the word with the expected set
      if (word[RESULT_EMPTY]) begin
        if (scoreboard.count[slot][query] != 0) begin
          bench_fail($sformatf("batch %0d query %0d: empty word, expected %0d keys",
                               result_batch, query, scoreboard.count[slot][query]));
        end
        if (received_count != 0 || !word[RESULT_LAST_QUERY] || word[34:0] != 0) begin
          bench_fail($sformatf("batch %0d query %0d: malformed empty word %h", result_batch, query, word));
        end
      end else begin
        found = -1;
        for (int index = 0; index < scoreboard.count[slot][query]; index++) begin
          if (scoreboard.keys[slot][query][index] == word_key(word)) begin
            found = index;
          end
        end
        if (found < 0) begin
          bench_fail($sformatf("batch %0d query %0d: unexpected key score %0d list %0d offset %0d (probed %b, by the batch before %b)",
                               result_batch, query, word[34:24], word[23:12], word[11:0],
                               scoreboard.mask[slot][word[23:12]][query],
                               scoreboard.mask[(result_batch + SLOTS - 1) % SLOTS][word[23:12]][query]));
        end
        if (seen[found]) begin
          bench_fail($sformatf("batch %0d query %0d: key score %0d list %0d offset %0d twice",
                               result_batch, query, word[34:24], word[23:12], word[11:0]));
        end
        seen[found] = 1;
        received_count = received_count + 1;
      end

      // close the query
      if (word[RESULT_LAST_QUERY]) begin
        if (!word[RESULT_EMPTY] && received_count != scoreboard.count[slot][query]) begin
          bench_fail($sformatf("batch %0d query %0d: %0d words, expected %0d",
                               result_batch, query, received_count, scoreboard.count[slot][query]));
        end
        result_query = result_query + 1;
        received_count = 0;
        for (int index = 0; index < HEAP_SIZE; index++) begin
          seen[index] = 0;
        end
        if (query == QUERIES - 1) begin
          if (!word[RESULT_LAST_BATCH]) begin
            bench_fail($sformatf("batch %0d: no last_batch on the last word of query 31", result_batch));
          end
          batch_last_result[slot] = cycle;
          $display("[ivfs_tb] batch %0d done, %0d words, cycle %0d", result_batch, received_words, cycle);
          result_batch = result_batch + 1;
          result_query = 0;
          received_words = 0;
        end
      end
    end
  end

  // check the result hold rule
  bit          result_waiting = 0;
  logic [63:0] result_held = '0;

  // A shift withdraws a waiting word, so the rule is not applied at an edge
  // with scan_en high.
  always @(posedge clk) begin
    if (result_waiting && rst_n && !scan_en) begin
      if (!result_valid) begin
        bench_fail("result_valid fell before result_ready");
      end
      if (result_data !== result_held) begin
        bench_fail("result_data changed while waiting for result_ready");
      end
    end
    result_waiting = result_valid && !result_ready && rst_n && core_reset_acted && !scan_en;
    result_held = result_data;
  end

  // sample the register port outputs
  // The port outputs change only at the rising reg_clk edge. They are copied at the falling
  // edge, and the processes below read the copies to avoid racing the design at the rising edge.
  logic        sampled_ack = 1'b0;
  logic [31:0] sampled_rdata = '0;

  always @(negedge reg_clk) begin
    sampled_ack = reg_ack;
    sampled_rdata = reg_rdata;
  end

  // register port observation
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      register_low_edges = register_low_edges + 1;
      release_edges = 0;
      rdata_held_valid = 0;
    end else begin
      register_low_edges = 0;
      release_edges = release_edges + 1;
    end

    // count edges from the request and from the release
    if (reg_req && !previous_req) begin
      request_edges = 0;
      request_from = release_edges;
    end
    if (reg_req) begin
      request_edges = request_edges + 1;
    end

    if (register_low_edges > RESET_ALLOWANCE) begin
      register_reset_acted = 1;
      if (sampled_ack) begin
        bench_fail("reg_ack high during reg_rst_n");
      end
    end
    // reg_rdata follows scanned flops during a shift, so the port is judged
    // only while its side is open
    if (register_reset_acted && reg_rst_n && !scan_en && !register_side.closed) begin
      if (sampled_ack && !previous_ack && !previous_req) begin
        bench_fail("reg_ack rose without reg_req");
      end

      // The port leaves reset only when reg_rst_n has passed its
      // synchronizer, so a request raised before then is answered that many
      // edges later than on a settled port.
      if (sampled_ack && !previous_ack && request_from > RESET_SYNC_STAGES) begin
        if (settled_ack_edges == 0 || request_edges < settled_ack_edges) begin
          settled_ack_edges = request_edges;
        end
      end else if (sampled_ack && !previous_ack && settled_ack_edges > 0) begin
        release_ack_edges = release_edges;
        release_checks = release_checks + 1;
        if (release_edges < settled_ack_edges + RESET_SYNC_STAGES) begin
          bench_fail($sformatf("reg_ack %0d reg_clk edges after reg_rst_n rose, a settled port takes %0d from the request",
                               release_edges, settled_ack_edges));
        end
      end

      if (rdata_held_valid && !reg_reading && sampled_rdata !== rdata_held) begin
        bench_fail($sformatf("reg_rdata changed from %h to %h without a read", rdata_held, sampled_rdata));
      end

      // A read completes when reg_ack rises, and reg_rdata holds until then.
      if (sampled_rdata !== previous_rdata && !(sampled_ack && !previous_ack && !reg_write)) begin
        bench_fail($sformatf("reg_rdata changed from %h to %h other than as a read was acknowledged",
                             previous_rdata, sampled_rdata));
      end
    end
    previous_ack = sampled_ack;
    previous_req = reg_req;
    previous_rdata = sampled_rdata;
  end

  // register host

  // one access at a time, from the host process below
  localparam realtime HOST_DRIVE_DELAY = 0.5;
  bit          host_start = 0;
  bit          host_write = 0;
  logic [12:0] host_address = '0;
  logic [31:0] host_data = '0;
  logic [31:0] host_rdata = '0;
  bit          host_acknowledged = 0;
  bit          host_holding = 0;

  task automatic reg_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acknowledged);
    wait (!host_start);
    host_write = write;
    host_address = address;
    host_data = data;
    host_start = 1;
    wait (!host_start);
    rdata = host_rdata;
    acknowledged = host_acknowledged;
  endtask

  initial begin
    int waited;
    forever begin
      wait (host_start);
      host_acknowledged = 0;
      host_rdata = '0;

      // wait for an idle port
      @(posedge reg_clk);
      waited = 0;
      while (!reg_rst_n || sampled_ack) begin
        @(posedge reg_clk);
        waited = waited + 1;
        if (waited > 4000) begin
          bench_fail("register port never idle");
        end
      end

      // request
      // Drive the port inputs a step after the edge. A nonblocking assignment in this
      // initial block can run as a blocking one, which races the design at the edge.
      #(HOST_DRIVE_DELAY);
      reg_addr = host_address;
      reg_write = host_write;
      reg_wdata = host_data;
      reg_req = 1'b1;
      reg_reading = !host_write;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (!reg_rst_n || sampled_ack) begin
          break;
        end
        waited = waited + 1;
        if (waited > 4000) begin
          bench_fail($sformatf("no reg_ack for access to %h", host_address));
        end
      end

      // An access cut by reg_rst_n is dropped, as the port's own reset would.
      if (!reg_rst_n) begin
        #(HOST_DRIVE_DELAY);
        reg_req = 1'b0;
        reg_reading = 0;
      end else begin
        host_rdata = sampled_rdata;
        if (!host_write) begin
          rdata_held = sampled_rdata;
          rdata_held_valid = 1;
          reg_reading = 0;
        end

        // release, after a hold if asked
        while (host_holding) begin
          @(posedge reg_clk);
        end
        #(HOST_DRIVE_DELAY);
        reg_req = 1'b0;
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (!reg_rst_n || !sampled_ack) begin
            break;
          end
          waited = waited + 1;
          if (waited > 4000) begin
            bench_fail($sformatf("reg_ack stuck high after access to %h", host_address));
          end
        end
        host_acknowledged = 1;
      end
      host_start = 0;
    end
  end

  // DIR_BASE as the host last wrote it
  logic [25:0] dir_base_written = '0;

  task automatic reg_write_word(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    reg_access(1, address, data, unused, acknowledged);
    if (!acknowledged) begin
      bench_fail($sformatf("write to %h not acknowledged", address));
    end
    if (address == REG_DIR_BASE) begin
      dir_base_written = data[25:0];
    end
  endtask

  task automatic reg_read_word(input logic [12:0] address, output logic [31:0] data);
    bit acknowledged;
    reg_access(0, address, '0, data, acknowledged);
    if (!acknowledged) begin
      bench_fail($sformatf("read of %h not acknowledged", address));
    end
  endtask

  // read a register and compare under a mask
  task automatic reg_expect(input logic [12:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (value & mask)) begin
      bench_fail($sformatf("%s: register %h reads %h, expected %h under mask %h",
                           what, address, data, value, mask));
    end
  endtask

  // directory

  // set the bench copy now and write the entry later
  function automatic void plan_list(input int list, input logic [25:0] base, input int length);
    scoreboard.base[list] = base;
    scoreboard.length[list] = length;
    planned_lists.push_back(list);
  endfunction

  task automatic write_planned_lists();
    int list;
    while (planned_lists.size() > 0) begin
      list = planned_lists.pop_front();
      reg_write_word(REG_DIR_BASE, {6'b0, scoreboard.base[list]});
      reg_write_word(13'(list), 32'(scoreboard.length[list]));
    end
  endtask

  // pick distinct list numbers
  function automatic void pick_lists(input int count, output int lists [$]);
    int list;
    bit taken [LISTS];
    lists.delete();
    for (int index = 0; index < LISTS; index++) begin
      taken[index] = 0;
    end
    while (lists.size() < count) begin
      list = random_below(LISTS);
      if (!taken[list]) begin
        taken[list] = 1;
        lists.push_back(list);
      end
    end
  endfunction

  // draw a base, sometimes close to the top of the address space
  function automatic logic [25:0] random_base();
    if (random_below(8) == 0) begin
      return 26'h3FF_FFFF - 26'(random_below(300));
    end
    return 26'(draw());
  endfunction

  // batches
  function automatic void push_fill(input int batch, input int from);
    for (int beat = from; beat < FILL_BEATS; beat++) begin
      fill_queue.push_back('{data: scoreboard.table_beat(beat), first: beat == 0,
                             last: beat == FILL_BEATS - 1, batch: batch});
    end
  endfunction

  // make a batch known to the checkers; its fill goes out now if asked
  function automatic int commit_batch(input table_mode_t mode, input logic [31:0] table_seed, input bit fill_now);
    int batch;
    batch = batches_committed;
    table_seeds[batch % SLOTS] = table_seed;
    scoreboard.build_tables(mode, table_seed);
    scoreboard.compute_expected(batch);
    batches_committed = batches_committed + 1;
    settle_requests();
    if (fill_now) begin
      push_fill(batch, 0);
    end
    return batch;
  endfunction

  function automatic void push_probes(input int batch, input bit extras);
    scoreboard.make_probe_words(batch, extras);
    foreach (scoreboard.probe_list[index]) begin
      probe_queue.push_back(scoreboard.probe_list[index]);
    end
  endfunction

  // Cycles that a batch may take from the start of its fill to its last
  // result word. The scoring rate is not bounded at the ports, and every
  // candidate (a code scored for one query) may need a heap insert, so
  // each is allowed two cycles.
  function automatic int batch_limit(input int batch);
    int slot;
    slot = batch % SLOTS;
    return FILL_BEATS + 2 * MEMORY_LATENCY_BOUND + 2 * scoreboard.candidates[slot] + 2 * scoreboard.words[slot];
  endfunction

  // Cycles left for the batches not yet drained. They scan one at a time,
  // each after the last word of the one before, so their limits add up.
  function automatic int remaining_limit();
    int limit;
    limit = 0;
    for (int batch = result_batch; batch < batches_committed; batch++) begin
      limit = limit + batch_limit(batch);
    end
    return limit;
  endfunction

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input int batches, input int limit);
    longint start;
    start = cycle;
    while (result_batch < batches) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("batch %0d not drained after %0d cycles (query %0d, %0d of %0d words)", result_batch,
                             limit, result_query, received_count, scoreboard.count[result_batch % SLOTS][result_query]));
      end
    end
  endtask

  task automatic wait_probes_sent(input int limit);
    longint start;
    start = cycle;
    while (probe_queue.size() > 0 || probe_offering) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("probe words not taken after %0d cycles", limit));
      end
    end
  endtask

  task automatic wait_fill_sent(input int limit);
    longint start;
    start = cycle;
    while (fill_queue.size() > 0 || fill_offering) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("fill beats not taken after %0d cycles (%0d left)", limit, fill_queue.size()));
      end
    end
  endtask

  task automatic wait_memory_idle(input int limit);
    longint start;
    start = cycle;
    while (memory_outstanding > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%0d reads still outstanding after %0d cycles", memory_outstanding, limit));
      end
    end
  endtask

  task automatic wait_dma_idle(input int limit);
    longint start;
    dma_enable = 0;
    start = cycle;
    while (dma_received + dma_lost < dma_sent || dma_west_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("DMA words not delivered: %0d sent, %0d received", dma_sent, dma_received));
      end
    end
  endtask

  task automatic wait_quiet();
    while (!rst_n || core_since_release <= QUIET_CYCLES + 20) begin
      @(posedge clk);
    end
  endtask

  // wait until a batch has issued every read and had every answer
  task automatic wait_reads_done(input int batch, input int limit);
    longint start;
    start = cycle;
    while (request_batch <= batch || memory_outstanding > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("batch %0d still reading after %0d cycles", batch, limit));
      end
    end
  endtask

  // Poll STATUS until scanning has cleared, and give the cycle by which the
  // scan was seen to be over.
  task automatic wait_scan_end(input int limit, output logic [31:0] status, output longint ended);
    longint start;
    start = cycle;
    forever begin
      reg_read_word(REG_STATUS, status);
      if (!status[STATUS_SCANNING]) begin
        break;
      end
      if (cycle - start > limit) begin
        bench_fail($sformatf("still scanning after %0d cycles", limit));
      end
    end
    ended = cycle;
    $display("[ivfs_tb] scan seen over %0d cycles after the reads", ended - start);
  endtask

  // no read may start while a batch lacks something
  task automatic expect_no_reads(input int count, input string why);
    int requests_before;
    requests_before = memory_requests;
    wait_cycles(count);
    if (memory_requests != requests_before) begin
      bench_fail($sformatf("reads issued while %s", why));
    end
  endtask

  // resets

  // Pulse rst_n between edges. The drivers are flushed once the reset has
  // acted, so the word each one offers then is held across the reset. A
  // probe word given here is offered after the flush, when the port is idle.
  task automatic pulse_core_reset(input int cycles, input bit offer = 0, input logic [31:0] offered = '0);
    @(posedge clk);
    #(clk_high * 0.3 + realtime'(random_below(100)) * clk_low / 200.0);
    rst_n = 1'b0;
    wait_cycles(RESET_ALLOWANCE + 1);
    flush_drivers();
    if (offer) begin
      probe_queue.push_back(offered);
    end
    wait_cycles(cycles - RESET_ALLOWANCE - 1);
    #(clk_high * 0.3 + realtime'(random_below(100)) * clk_low / 200.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset(input int cycles);
    @(posedge reg_clk);
    #(0.2 + realtime'(random_below(100)) * 0.015);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(0.2 + realtime'(random_below(100)) * 0.015);
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_dma_reset(input int cycles);
    @(posedge clk);
    #(clk_high * 0.5);
    dma_rst_n = 1'b0;
    wait_cycles(cycles);
    #(clk_high * 0.5);
    dma_rst_n = 1'b1;
  endtask

  // count fill beats from now
  task automatic wait_fill_beats(input int count);
    int start;
    start = fill_accepted;
    while (fill_accepted < start + count) begin
      @(posedge clk);
    end
  endtask

  // drop what the drivers have not yet offered
  function automatic void flush_drivers();
    probe_queue.delete();
    fill_queue.delete();
  endfunction

  // all three resets from power-up
  task automatic power_up(input int core_cycles, input int short_cycles);
    #(0.2);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    dma_rst_n = 1'b0;
    fork
      begin
        wait_cycles(core_cycles);
        #(clk_high * 0.5);
        rst_n = 1'b1;
      end
      begin
        repeat (short_cycles) @(posedge reg_clk);
        #(0.7);
        reg_rst_n = 1'b1;
      end
      begin
        wait_cycles(short_cycles);
        #(clk_high * 0.5);
        dma_rst_n = 1'b1;
      end
    join
  endtask

  // identify the engine
  task automatic read_id();
    logic [31:0] value;
    reg_read_word(REG_ID, value);
    if (value[31:8] != ID_VALUE[31:8] || value[7:0] < 2 || value[7:0] > 4) begin
      bench_fail($sformatf("ID reads %h", value));
    end
    lanes = int'(value[7:0]);
  endtask

  // check the end of a run
  task automatic finish_checks(input logic [31:0] errors);
    int limit;

    // wait for the drain, never less than 40,000 cycles
    limit = remaining_limit();
    if (limit < 40000) begin
      limit = 40000;
    end
    $display("[ivfs_tb] %0d batches to drain within %0d cycles", batches_committed - result_batch, limit);
    wait_drained(batches_committed, limit);
    wait_probes_sent(2000);
    wait_fill_sent(2000);
    wait_memory_idle(2000);
    reg_expect(REG_ERROR, 32'h1F, errors, "errors at the end of the run");
    wait_dma_idle(2000);
  endtask

  // tests

  // sustained workload with every query on the same lists
  task automatic test_workload();
    int lists [$];
    int batch;
    longint gap;
    longint list_cycles;
    logic [31:0] scan_cycles;
    int latency;
    int drain_limit;

    watchdog_cycles = 40000;
    memory_latency_min = 20;
    memory_latency_max = 80;
    dma_enable = 1;
    dma_valid_percent = 30;
    void'($value$plusargs("dma_valid_percent=%d", dma_valid_percent));
    dma_ready_percent = 100;
    $display("[ivfs_tb] DMA word offered in %0d%% of cycles", dma_valid_percent);

    // five lists of 4,096 codes, one in each bank and one more
    lists = '{100, 1300, 2200, 3300, 4000};
    drain_limit = 30000;

    // Fix the latency if asked. A return is presented that many cycles
    // after its request and transfers one cycle later, so 999 is the
    // longest that the interface allows. Beyond the stream buffer's reach a
    // list takes eight round trips of the 128 tags, so the limits grow too.
    if ($value$plusargs("memory_latency=%d", latency)) begin
      if (latency < 0 || latency >= MEMORY_LATENCY_BOUND) begin
        bench_fail($sformatf("memory_latency %0d outside 0 to %0d", latency, MEMORY_LATENCY_BOUND - 1));
      end
      memory_latency_min = latency;
      memory_latency_max = latency;
      drain_limit = drain_limit + lists.size() * (list_beats(MAX_LENGTH) / TAGS) * latency;
      watchdog_cycles = drain_limit + 10000;
      $display("[ivfs_tb] memory latency fixed at %0d cycles", latency);
    end
    scoreboard.clear_mask(0);
    foreach (lists[index]) begin
      plan_list(lists[index], random_base(), MAX_LENGTH);
      for (int query = 0; query < QUERIES; query++) begin
        scoreboard.add_probe(0, query, lists[index]);
      end
    end
    batch = commit_batch(TABLE_RANDOM, 32'h0000_1001, 1);
    read_id();
    write_planned_lists();
    push_probes(batch, 1);
    wait_drained(1, drain_limit);

    // time between the first reads of consecutive lists
    list_cycles = 0;
    if (list_start_cycle.size() != lists.size()) begin
      bench_fail($sformatf("%0d lists read, expected %0d", list_start_cycle.size(), lists.size()));
    end
    for (int index = 1; index + 1 < list_start_cycle.size(); index++) begin
      gap = list_start_cycle[index + 1] - list_start_cycle[index];
      $display("[ivfs_tb] list %0d took %0d cycles", list_start_number[index], gap);
      if (gap > list_cycles) begin
        list_cycles = gap;
      end
    end
    reg_read_word(REG_SCAN_CYCLES, scan_cycles);
    $display("[ivfs_tb] reads from cycle %0d to %0d, results from %0d to %0d",
             batch_first_request[0], batch_last_request[0], batch_first_result[0], batch_last_result[0]);
    $display("FIGURE list_cycles %0d", list_cycles);
    $display("FIGURE scan_cycles %0d", scan_cycles);
    $display("FIGURE workload_start_ns %0d", longint'(real'(batch_first_request[0]) * (clk_high + clk_low)));
    $display("FIGURE workload_end_ns %0d", longint'(real'(batch_last_result[0]) * (clk_high + clk_low)));
    if (list_cycles > 1100) begin
      $display("[ivfs_tb] list_cycles %0d is above the 1,100 of the requirement", list_cycles);
    end
    check_scan_cycles(0, scan_cycles, batch_last_result[0]);
    finish_checks(0);
  endtask

  // The scan covers every read and its return, starts no earlier than the
  // last of the set and fill ends, and is over by the cycle given as the end.
  task automatic check_scan_cycles(input int batch, input logic [31:0] scan_cycles, input longint ended);
    int slot;
    int floor;
    longint startable;
    slot = batch % SLOTS;
    floor = scoreboard.beats[slot] * ((4 + lanes - 1) / lanes);
    if (last_return - batch_first_request[slot] > floor) begin
      floor = int'(last_return - batch_first_request[slot]);
    end
    startable = probe_set_closed > fill_closed ? probe_set_closed : fill_closed;
    $display("[ivfs_tb] SCAN_CYCLES %0d of batch %0d, at least %0d, at most %0d", scan_cycles, batch, floor,
             ended - startable);
    if (int'(scan_cycles) < floor) begin
      bench_fail($sformatf("SCAN_CYCLES %0d shorter than the %0d cycles that batch %0d needs for its beats and reads",
                           scan_cycles, floor, batch));
    end
    if (scoreboard.beats[slot] > 0 && longint'(scan_cycles) > ended - startable) begin
      bench_fail($sformatf("SCAN_CYCLES %0d longer than the %0d cycles from the start of batch %0d to the end of its scan",
                           scan_cycles, ended - startable, batch));
    end
  endtask

  // a pool of random lists
  function automatic void make_pool(input int count, input int longest, output int pool [$]);
    int length;
    int draw;
    pick_lists(count, pool);
    foreach (pool[index]) begin
      draw = random_below(100);
      if (draw < 15) begin
        length = random_below(5);
      end else if (draw < 65) begin
        length = 5 + random_below(80);
      end else if (draw < 95) begin
        length = 85 + random_below(300);
      end else begin
        length = 400 + random_below(600);
      end
      if (length > longest) begin
        length = longest - random_below(longest / 2);
      end
      plan_list(pool[index], random_base(), length);
    end
  endfunction

  // random probes of a pool; the highest list read serves one query
  function automatic void random_probes(input int batch, input int pool [$], input int per_query);
    int top_list;
    int lone_query;
    scoreboard.clear_mask(batch);
    for (int query = 0; query < QUERIES; query++) begin
      if (random_below(100) < 15) begin
        continue;
      end
      repeat (1 + random_below(per_query)) begin
        scoreboard.add_probe(batch, query, pool[random_below(pool.size())]);
      end
    end
    top_list = -1;
    foreach (pool[index]) begin
      if (pool[index] > top_list && scoreboard.effective_length(pool[index]) > 0) begin
        top_list = pool[index];
      end
    end
    if (top_list >= 0 && random_below(2) == 0) begin
      lone_query = random_below(QUERIES);
      scoreboard.mask[batch % SLOTS][top_list] = '0;
      scoreboard.add_probe(batch, lone_query, top_list);
    end
  endfunction

  // Commit a batch whose probe set a held first word has already opened.
  // Its own first word is sent without the flag, to avoid ERROR.probe_first.
  function automatic int commit_opened_batch(input logic [31:0] held_word, input int pool [$], input int per_query,
                                             input logic [31:0] table_seed, input int fill_from);
    int batch;
    scoreboard.clear_mask(batches_committed);
    if (!held_word[PROBE_LAST]) begin
      random_probes(batches_committed, pool, per_query);
    end
    if (held_word[PROBE_PRESENT]) begin
      scoreboard.add_probe(batches_committed, int'(held_word[16:12]), int'(held_word[11:0]));
    end
    batch = commit_batch(TABLE_RANDOM, table_seed, 0);
    push_fill(batch, fill_from);
    if (!held_word[PROBE_LAST]) begin
      scoreboard.make_probe_words(batch, 0);
      scoreboard.probe_list[0][PROBE_FIRST] = 1'b0;
      foreach (scoreboard.probe_list[index]) begin
        probe_queue.push_back(scoreboard.probe_list[index]);
      end
    end
    return batch;
  endfunction

  // random batches with back-pressure everywhere
  task automatic test_random(input int batches);
    int pool [$];
    int batch;

    watchdog_cycles = 60000;
    probe_valid_percent = 70;
    fill_valid_percent = 85;
    result_ready_percent = 65;
    memory_ready_percent = 70;
    memory_valid_percent = 70;
    memory_latency_min = 1;
    memory_latency_max = 300;
    dma_enable = 1;
    dma_valid_percent = 60;
    dma_ready_percent = 60;
    flip_readies = 1;

    make_pool(20, 1000, pool);
    read_id();
    for (int index = 0; index < batches; index++) begin
      random_probes(batches_committed, pool, 5);
      batch = commit_batch(TABLE_RANDOM, draw(), 1);
      if (index == 0) begin
        write_planned_lists();
      end
      push_probes(batch, 1);
    end
    finish_checks(0);
  endtask

  // equal scores, so that list and offset decide
  task automatic test_ties();
    int batch;
    logic [25:0] base;

    watchdog_cycles = 30000;
    result_ready_percent = 80;
    memory_latency_max = 60;

    // lists that share their codes
    base = 26'h012_3400;
    plan_list(7, base, 300);
    plan_list(8, base, 300);
    plan_list(2900, base + 26'd10, 260);
    plan_list(2901, 26'h3FF_FFF0, 200);
    plan_list(4095, 26'h000_7000, 150);
    read_id();

    // few table values
    scoreboard.clear_mask(0);
    for (int query = 0; query < QUERIES; query++) begin
      scoreboard.add_probe(0, query, 7);
      if (query % 2 == 0) begin
        scoreboard.add_probe(0, query, 8);
      end
      if (query % 3 == 0) begin
        scoreboard.add_probe(0, query, 2900);
      end
      if (query % 5 == 0) begin
        scoreboard.add_probe(0, query, 2901);
      end
      if (query >= 24) begin
        scoreboard.add_probe(0, query, 4095);
      end
    end
    batch = commit_batch(TABLE_FEW, 32'h7155_0001, 1);
    write_planned_lists();
    push_probes(batch, 1);

    // every score equal
    scoreboard.clear_mask(1);
    for (int query = 0; query < QUERIES; query++) begin
      scoreboard.add_probe(1, query, query % 2 == 0 ? 8 : 4095);
      scoreboard.add_probe(1, query, 2901);
    end
    batch = commit_batch(TABLE_FLAT, 32'd7, 1);
    push_probes(batch, 1);
    finish_checks(0);
  endtask

  // one-beat lists of the last lengths batch
  localparam int ONE_BEAT_LISTS = 40;

  // list lengths at the edges, idle queries, empty batches and a queue backlog at the drain
  task automatic test_lengths();
    int batch;

    watchdog_cycles = 40000;
    result_ready_percent = 90;
    memory_latency_max = 50;

    plan_list(1, 26'h000_0100, 0);
    plan_list(2, 26'h000_0200, 1);
    plan_list(3, 26'h000_0300, 2);
    plan_list(1030, 26'h000_0400, 3);
    plan_list(1031, 26'h000_0500, 4);
    plan_list(2050, 26'h3FF_FE00, 4093);
    plan_list(2051, 26'h000_1000, 63);
    plan_list(2052, 26'h000_1100, 64);
    plan_list(3070, 26'h000_1200, 65);
    plan_list(3071, 26'h000_2000, 0);
    plan_list(4000, 26'h000_3000, 0);
    plan_list(4001, 26'h000_4000, 5);
    plan_list(4090, 26'h001_0000, 8191);
    plan_list(4095, 26'h000_6000, 64);
    for (int index = 0; index < ONE_BEAT_LISTS; index++) begin
      plan_list(600 + index, 26'h000_5000 + 26'(4 * index), 1 + index % 4);
    end
    read_id();

    // short lists, a long one, queries 0 to 7 idle, the last list for one query
    scoreboard.clear_mask(0);
    for (int query = 8; query < 16; query++) begin
      scoreboard.add_probe(0, query, 2);
      scoreboard.add_probe(0, query, 3);
      scoreboard.add_probe(0, query, 1030);
      scoreboard.add_probe(0, query, 1031);
    end
    scoreboard.add_probe(0, 9, 2050);
    scoreboard.add_probe(0, 10, 2050);
    scoreboard.add_probe(0, 10, 3070);
    scoreboard.add_probe(0, 11, 1);
    scoreboard.add_probe(0, 12, 2052);
    scoreboard.add_probe(0, 13, 2051);
    scoreboard.add_probe(0, 13, 3070);
    scoreboard.add_probe(0, 16, 3071);
    scoreboard.add_probe(0, 17, 1);
    scoreboard.add_probe(0, 17, 3070);
    scoreboard.add_probe(0, 20, 2051);
    scoreboard.add_probe(0, 20, 2052);
    scoreboard.add_probe(0, 26, 4001);
    batch = commit_batch(TABLE_RANDOM, 32'h1E46_0001, 1);
    write_planned_lists();
    push_probes(batch, 1);

    // no probes
    scoreboard.clear_mask(1);
    batch = commit_batch(TABLE_RANDOM, 32'h1E46_0002, 1);
    push_probes(batch, 0);

    // only empty lists
    scoreboard.clear_mask(2);
    for (int query = 0; query < QUERIES; query += 3) begin
      scoreboard.add_probe(2, query, 1);
      scoreboard.add_probe(2, query, 3071);
      scoreboard.add_probe(2, query, 4000);
    end
    batch = commit_batch(TABLE_RANDOM, 32'h1E46_0003, 1);
    push_probes(batch, 1);

    // a length above 4,096 and a one-code list for the last query
    scoreboard.clear_mask(3);
    scoreboard.add_probe(3, 5, 4090);
    scoreboard.add_probe(3, 31, 2);
    batch = commit_batch(TABLE_RANDOM, 32'h1E46_0004, 1);
    push_probes(batch, 1);

    // Forty one-beat lists whose returns take 200 to 300 cycles. Reads of
    // later lists could start long before the first list is scanned, so
    // the engine must hold them back while it tracks its lists in flight.
    wait_drained(batches_committed, 40000);
    memory_latency_min = 200;
    memory_latency_max = 300;
    scoreboard.clear_mask(4);
    for (int index = 0; index < ONE_BEAT_LISTS; index++) begin
      scoreboard.add_probe(4, index % QUERIES, 600 + index);
      scoreboard.add_probe(4, (7 * index + 3) % QUERIES, 600 + index);
    end
    batch = commit_batch(TABLE_RANDOM, 32'h1E46_0005, 1);
    push_probes(batch, 1);

    // restore short returns after the one-beat reads
    wait_reads_done(batch, 40000);
    memory_latency_min = 4;
    memory_latency_max = 50;

    // Leave a backlog in bank 1 of partition 0 for the drain. Queries 2 and 3
    // alone read the last list, and its 64 codes all survive into their empty
    // heaps. Queries 0 and 1 have no codes, and the drain reaches the bank at once.
    scoreboard.clear_mask(5);
    for (int query = 8; query < QUERIES; query++) begin
      scoreboard.add_probe(5, query, 3);
    end
    scoreboard.add_probe(5, 5, 2);
    scoreboard.add_probe(5, 2, 4095);
    scoreboard.add_probe(5, 3, 4095);
    batch = commit_batch(TABLE_RANDOM, 32'h1E46_0006, 1);
    $display("[ivfs_tb] batch %0d ends on list 4095 for queries 2 and 3, %0d keys each", batch,
             scoreboard.count[batch % SLOTS][2]);
    push_probes(batch, 1);
    finish_checks(0);
  endtask

  // back-to-back batches with early probes and overlapping fills
  task automatic test_batches();
    int pool [$];
    int batch;
    int same_bank;
    int other_bank;
    longint span;

    watchdog_cycles = 40000;
    result_ready_percent = 40;
    memory_latency_max = 60;

    make_pool(12, 100, pool);
    read_id();

    // probe rate into one bank and across banks
    scoreboard.clear_mask(0);
    for (int query = 0; query < 16; query++) begin
      scoreboard.add_probe(0, query, 16 * query);
    end
    for (int query = 16; query < 32; query++) begin
      scoreboard.add_probe(0, query, 1024 * (query % 4) + query);
    end
    foreach (pool[index]) begin
      scoreboard.add_probe(0, index, pool[index]);
    end
    for (int query = 0; query < 16; query++) begin
      plan_list(16 * query, 26'h100_0000 + 26'(64 * query), 0);
    end
    for (int query = 16; query < 32; query++) begin
      plan_list(1024 * (query % 4) + query, 26'h200_0000 + 26'(64 * query), 0);
    end

    // Commit only now. A pool list can also be one of the empty lists above,
    // and the engine then reads the entry written last, of length 0.
    batch = commit_batch(TABLE_RANDOM, 32'hBA7C_0000, 1);
    write_planned_lists();
    probe_recording = 1;
    for (int query = 0; query < 16; query++) begin
      probe_queue.push_back(probe_word(0, 1, query == 0, query, 16 * query));
    end
    for (int query = 16; query < 32; query++) begin
      probe_queue.push_back(probe_word(0, 1, 0, query, 1024 * (query % 4) + query));
    end
    foreach (pool[index]) begin
      probe_queue.push_back(probe_word(index == pool.size() - 1, 1, 0, index, pool[index]));
    end
    wait_probes_sent(3000);
    probe_recording = 0;
    same_bank = int'(probe_times[15] - probe_times[0]);
    other_bank = int'(probe_times[31] - probe_times[16]);
    $display("[ivfs_tb] 16 probes into one bank in %0d cycles, 16 across banks in %0d", same_bank + 1, other_bank + 1);
    if (same_bank > 2 * 15 + 4) begin
      bench_fail($sformatf("probes into one bank took %0d cycles", same_bank + 1));
    end
    if (other_bank > 15 + 4) begin
      bench_fail($sformatf("probes across banks took %0d cycles", other_bank + 1));
    end

    // four more batches, all offered at once
    for (int index = 1; index < 5; index++) begin
      random_probes(batches_committed, pool, 3);
      batch = commit_batch(TABLE_RANDOM, 32'hBA7C_0000 + 32'(index), 1);
      push_probes(batch, 1);
    end

    // Set the watchdog by the batches' own limits. Five batches behind 40 %
    // result_ready outlast a fixed 40,000 cycles (seed 3 takes 41,759 in the
    // simulator), and the end checks take up to 10,000 more.
    watchdog_cycles = cycle + remaining_limit() + 10000;
    $display("[ivfs_tb] watchdog at cycle %0d", watchdog_cycles);
    finish_checks(0);
    $display("[ivfs_tb] %0d fill beats taken while the batch before drained", fill_during_drain);
    if (fill_during_drain == 0) begin
      bench_fail("no fill overlapped the drain of the batch before");
    end
  endtask

  // every register, the directory and each error bit
  task automatic test_registers();
    int lists [$];
    int lengths [$];
    logic [25:0] bases [$];
    logic [31:0] value;
    longint scan_end;
    int batch;

    watchdog_cycles = 60000;
    memory_latency_max = 40;

    // identity and read-only registers
    read_id();
    wait_quiet();
    $display("[ivfs_tb] %0d lanes", lanes);
    reg_expect(REG_STATUS, 32'h1F, 32'h0, "STATUS after the quiet window");
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after reset");
    reg_expect(REG_BATCH_COUNT, 32'hFFFF_FFFF, 32'h0, "BATCH_COUNT after reset");
    reg_expect(REG_SCAN_CYCLES, 32'hFFFF_FFFF, 32'h0, "SCAN_CYCLES after reset");
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_BATCH_COUNT, 32'h55);
    reg_write_word(REG_SCAN_CYCLES, 32'h77);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE + 32'(lanes), "ID after a write");
    reg_expect(REG_STATUS, 32'h1F, 32'h0, "STATUS after a write");
    reg_expect(REG_BATCH_COUNT, 32'hFFFF_FFFF, 32'h0, "BATCH_COUNT after a write");
    reg_expect(REG_SCAN_CYCLES, 32'hFFFF_FFFF, 32'h0, "SCAN_CYCLES after a write");

    // unused addresses
    reg_write_word(13'h1006, 32'hFFFF_FFFF);
    reg_write_word(13'h1FFF, 32'hFFFF_FFFF);
    reg_expect(13'h1006, 32'hFFFF_FFFF, 32'h0, "unused address 1006");
    reg_expect(13'h17AB, 32'hFFFF_FFFF, 32'h0, "unused address 17AB");
    reg_expect(13'h1FFF, 32'hFFFF_FFFF, 32'h0, "unused address 1FFF");

    // DIR_BASE
    reg_write_word(REG_DIR_BASE, 32'hFFFF_FFFF);
    reg_expect(REG_DIR_BASE, 32'h03FF_FFFF, 32'h03FF_FFFF, "DIR_BASE all ones");
    reg_write_word(REG_DIR_BASE, 32'h0155_5555);
    reg_expect(REG_DIR_BASE, 32'h03FF_FFFF, 32'h0155_5555, "DIR_BASE pattern");

    // directory entries
    lists = '{0, 1, 1023, 1024, 2047, 2048, 3071, 3072, 4094, 4095};
    foreach (lists[index]) begin
      bases.push_back(26'(draw()));
      lengths.push_back(index == 2 ? 3000 : index == 3 ? 5000 : index == 4 ? 4096 : random_below(700));
      plan_list(lists[index], bases[index], lengths[index]);
    end
    write_planned_lists();
    for (int index = lists.size() - 1; index >= 0; index--) begin
      reg_read_word(13'(lists[index]), value);
      if (lengths[index] > MAX_LENGTH) begin
        if (value[12:0] != 13'(lengths[index]) && value[12:0] != 13'(MAX_LENGTH)) begin
          bench_fail($sformatf("DIR_ENTRY[%0d] reads length %0d, wrote %0d", lists[index], value[12:0], lengths[index]));
        end
      end else if (value[12:0] != 13'(lengths[index])) begin
        bench_fail($sformatf("DIR_ENTRY[%0d] reads length %0d, wrote %0d", lists[index], value[12:0], lengths[index]));
      end
      reg_expect(REG_DIR_BASE, 32'h03FF_FFFF, {6'b0, bases[index]}, $sformatf("DIR_BASE after reading entry %0d", lists[index]));
    end

    // probe_discard, and W1C of the other bits leaves it
    probe_queue.push_back(probe_word(0, 1, 0, 3, 1024));
    wait_probes_sent(2000);
    reg_expect(REG_ERROR, 32'h1F, 32'h01, "ERROR after a probe without a set");
    reg_write_word(REG_ERROR, 32'h1E);
    reg_expect(REG_ERROR, 32'h1F, 32'h01, "ERROR after clearing other bits");
    reg_write_word(REG_ERROR, 32'h01);
    reg_expect(REG_ERROR, 32'h1F, 32'h00, "ERROR after clearing probe_discard");

    // probe_first, with an open set seen in STATUS and the word still taken
    scoreboard.clear_mask(0);
    scoreboard.add_probe(0, 0, 1023);
    scoreboard.add_probe(0, 1, 2048);
    scoreboard.add_probe(0, 30, 4095);
    batch = commit_batch(TABLE_RANDOM, 32'hE440_0000, 0);
    probe_queue.push_back(probe_word(0, 1, 1, 0, 1023));
    probe_queue.push_back(probe_word(0, 1, 1, 1, 2048));
    wait_probes_sent(2000);
    reg_expect(REG_STATUS, 32'h1F, 32'h01, "STATUS with a probe set open");
    reg_expect(REG_ERROR, 32'h1F, 32'h02, "ERROR after first inside a set");
    reg_write_word(REG_ERROR, 32'h02);

    // a complete fill waits for the probe set to close
    push_fill(batch, 0);
    wait_fill_sent(4000);
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h1F, 32'h03, "STATUS with a fill waiting and a set open");
    expect_no_reads(50, "the probe set is open");
    memory_ready_percent = 3;
    result_ready_percent = 0;
    probe_queue.push_back(probe_word(1, 1, 0, 30, 4095));
    wait_probes_sent(2000);
    wait_cycles(40);
    reg_expect(REG_STATUS, 32'h04, 32'h04, "STATUS while scanning");
    memory_ready_percent = 100;
    wait_reads_done(0, 8000);
    wait_scan_end(batch_limit(batch), value, scan_end);
    if (value[4:0] != 5'h08) begin
      bench_fail($sformatf("STATUS while draining: reads %h, expected 08 under mask 1f", value));
    end
    result_ready_percent = 100;
    wait_drained(1, 4000);
    wait_cycles(20);
    reg_expect(REG_BATCH_COUNT, 32'hFFFF_FFFF, 32'h1, "BATCH_COUNT after one batch");
    reg_read_word(REG_SCAN_CYCLES, value);
    check_scan_cycles(0, value, scan_end);
    reg_expect(REG_ERROR, 32'h1F, 32'h00, "ERROR after the first batch");

    // fill_discard
    fill_queue.push_back('{data: '1, first: 0, last: 0, batch: -1});
    wait_fill_sent(2000);
    reg_expect(REG_ERROR, 32'h1F, 32'h04, "ERROR after a fill beat without a fill");
    reg_write_word(REG_ERROR, 32'h04);

    // a short fill is invalid and starts nothing
    scoreboard.clear_mask(1);
    scoreboard.add_probe(1, 4, 0);
    scoreboard.add_probe(1, 9, 3072);
    scoreboard.add_probe(1, 31, 1023);
    batch = commit_batch(TABLE_RANDOM, 32'hE440_0001, 0);
    for (int beat = 0; beat < 10; beat++) begin
      fill_queue.push_back('{data: scoreboard.table_beat(beat), first: beat == 0, last: beat == 9, batch: -1});
    end
    push_probes(batch, 0);
    wait_probes_sent(2000);
    wait_fill_sent(2000);
    expect_no_reads(300, "the only fill was short");
    reg_expect(REG_STATUS, 32'h1F, 32'h00, "STATUS after a short fill");
    reg_expect(REG_ERROR, 32'h1F, 32'h08, "ERROR after a short fill");
    reg_write_word(REG_ERROR, 32'h08);

    // beats past 2,047 of an open fill, closed on a late last
    for (int beat = 0; beat < FILL_BEATS + 3; beat++) begin
      fill_queue.push_back('{data: scoreboard.table_beat(beat % FILL_BEATS), first: beat == 0,
                             last: beat == FILL_BEATS + 2, batch: -1});
    end
    wait_fill_sent(5000);
    expect_no_reads(200, "the only fill ran past 2,048 beats");
    reg_expect(REG_ERROR, 32'h1F, 32'h08, "ERROR after a long fill");
    reg_write_word(REG_ERROR, 32'h08);

    // a first beat inside a fill restarts it
    for (int beat = 0; beat < 300; beat++) begin
      fill_queue.push_back('{data: ~scoreboard.table_beat(beat), first: beat == 0, last: 0, batch: -1});
    end
    push_fill(batch, 0);
    wait_drained(2, 300 + batch_limit(batch));
    reg_expect(REG_ERROR, 32'h1F, 32'h08, "ERROR after a restarted fill");
    reg_write_word(REG_ERROR, 32'h08);
    reg_expect(REG_BATCH_COUNT, 32'hFFFF_FFFF, 32'h2, "BATCH_COUNT after two batches");

    // stray return while idle
    wait_memory_idle(2000);
    stray_tag = 7'd77;
    stray_request = 1;
    while (memory_strays == 0) begin
      @(posedge clk);
    end
    stray_request = 0;
    wait_cycles(20);
    reg_expect(REG_ERROR, 32'h1F, 32'h10, "ERROR after a stray return");
    reg_write_word(REG_ERROR, 32'h10);
    reg_expect(REG_ERROR, 32'h1F, 32'h00, "ERROR after clearing stray_return");

    // the engine still works
    scoreboard.clear_mask(2);
    scoreboard.add_probe(2, 2, 0);
    scoreboard.add_probe(2, 2, 4094);
    scoreboard.add_probe(2, 17, 1024);
    batch = commit_batch(TABLE_RANDOM, 32'hE440_0002, 1);
    push_probes(batch, 1);
    finish_checks(0);
    reg_expect(REG_BATCH_COUNT, 32'hFFFF_FFFF, 32'h3, "BATCH_COUNT after three batches");
  endtask

  // DMA bus alone
  task automatic test_dma();
    int received_before;
    longint start;

    watchdog_cycles = 10000;

    // free flow, one word a cycle and two cycles through
    dma_enable = 1;
    dma_valid_percent = 100;
    dma_ready_percent = 100;
    wait_cycles(20);
    dma_check_latency = 1;
    received_before = dma_received;
    wait_cycles(400);
    dma_check_latency = 0;
    $display("[ivfs_tb] dma free flow: %0d words in 400 cycles", dma_received - received_before);
    if (dma_received - received_before < 398) begin
      bench_fail($sformatf("DMA bus moved %0d words in 400 cycles", dma_received - received_before));
    end

    // random back-pressure on both sides
    dma_valid_percent = 60;
    dma_ready_percent = 60;
    wait_cycles(1500);
    dma_valid_percent = 95;
    dma_ready_percent = 25;
    wait_cycles(800);
    dma_valid_percent = 30;
    dma_ready_percent = 95;
    wait_cycles(400);

    // stall the east side, then release it at full rate
    dma_valid_percent = 100;
    dma_ready_percent = 0;
    wait_cycles(40);
    dma_ready_percent = 100;
    received_before = dma_received;
    wait_cycles(200);
    if (dma_received - received_before < 196) begin
      bench_fail($sformatf("DMA bus moved %0d words in 200 cycles after a stall", dma_received - received_before));
    end
    wait_dma_idle(2000);
    $display("[ivfs_tb] dma: %0d words sent, %0d received", dma_sent, dma_received);
    if (dma_lost != 0) begin
      bench_fail("DMA words lost without dma_rst_n");
    end
    read_id();
    finish_checks(0);
  endtask

  // core reset in mid-fill, with reads outstanding and in mid-drain
  task automatic test_reset_core();
    int pool [$];
    int batch;
    logic [31:0] held_word;
    logic [31:0] held_seed;
    logic [31:0] words [$];
    logic [31:0] value;

    watchdog_cycles = 60000;
    memory_latency_min = 60;
    memory_latency_max = 300;
    dma_enable = 1;
    dma_valid_percent = 40;
    dma_ready_percent = 70;

    make_pool(10, 1000, pool);
    plan_list(4000, 26'h3FF_FF80, 1600);
    plan_list(4001, 26'h001_2345, 1200);
    read_id();
    write_planned_lists();

    // batch A in mid-fill, B closed, a stray word of C held
    random_probes(0, pool, 3);
    batch = commit_batch(TABLE_RANDOM, 32'hC0DE_0000, 1);
    push_probes(batch, 1);
    random_probes(1, pool, 3);
    batch = commit_batch(TABLE_RANDOM, 32'hC0DE_0001, 0);
    push_probes(batch, 1);
    wait_probes_sent(4000);
    wait_fill_beats(1000);
    probe_queue.push_back(probe_word(0, 1, 0, 6, pool[1]));
    wait_cycles(3);
    if (!fill_offering || !probe_offering) begin
      bench_fail("no fill beat or probe word held at the reset");
    end
    $display("[ivfs_tb] rst_n in mid-fill at beat %0d", fill_accepted);
    pulse_core_reset(RST_MIN_CYCLES + random_below(20));

    // registers after the reset, while the window is open
    wait_cycles(30);
    reg_expect(REG_STATUS, 32'h10, 32'h10, "STATUS in the quiet window");
    reg_expect(REG_DIR_BASE, 32'hFFFF_FFFF, {6'b0, dir_base_written}, "DIR_BASE through rst_n");
    reg_expect(REG_BATCH_COUNT, 32'hFFFF_FFFF, 32'h0, "BATCH_COUNT after rst_n");
    reg_expect(REG_SCAN_CYCLES, 32'hFFFF_FFFF, 32'h0, "SCAN_CYCLES after rst_n");

    // the quiet window lasts 1,100 cycles
    while (core_since_release < QUIET_CYCLES - 100) begin
      @(posedge clk);
    end
    reg_expect(REG_STATUS, 32'h10, 32'h10, "STATUS near the end of the quiet window");
    while (core_since_release < QUIET_CYCLES + 60) begin
      @(posedge clk);
    end
    reg_expect(REG_STATUS, 32'h10, 32'h00, "STATUS after the quiet window");
    wait_probes_sent(2000);
    wait_fill_sent(2000);
    reg_expect(REG_ERROR, 32'h0F, 32'h05, "ERROR after held words without first");
    reg_write_word(REG_ERROR, 32'h1F);

    // the tables are gone until a new fill arrives
    wait_quiet();
    random_probes(batches_committed, pool, 3);
    batch = commit_batch(TABLE_RANDOM, 32'hC0DE_0002, 0);
    push_probes(batch, 1);
    wait_probes_sent(2000);
    expect_no_reads(300, "no fill has followed rst_n");
    push_fill(batch, 0);
    wait_drained(batch + 1, batch_limit(batch));

    // Reads outstanding, with the next batch's probe set closed and its
    // first fill beat held, because fill_ready stays low while a batch
    // scans.
    result_ready_percent = 0;
    scoreboard.clear_mask(batches_committed);
    for (int query = 0; query < QUERIES; query++) begin
      scoreboard.add_probe(batches_committed, query, query < 16 ? 4000 : 4001);
    end
    batch = commit_batch(TABLE_RANDOM, 32'hC0DE_0003, 1);
    push_probes(batch, 1);
    random_probes(batches_committed, pool, 3);
    batch = commit_batch(TABLE_RANDOM, 32'hC0DE_0010, 1);
    push_probes(batch, 1);
    wait_probes_sent(4000);
    while (memory_outstanding < 60) begin
      @(posedge clk);
    end
    wait_cycles(10);
    if (!fill_offering || !fill_current.first || probe_offering) begin
      bench_fail($sformatf("no first beat held, or a probe word waiting, before the reset (fill %b %b, probe %b %h)",
                           fill_offering, fill_current.first, probe_offering, probe_data));
    end
    held_seed = table_seeds[fill_current.batch % SLOTS];

    // The walk of the batch before may end at any time, so the first word
    // to hold is offered only while rst_n keeps probe_ready low.
    held_word = probe_word(0, 1, 1, random_below(QUERIES), pool[random_below(pool.size())]);
    $display("[ivfs_tb] rst_n with %0d reads outstanding, holding probe word %h", memory_outstanding, held_word);
    pulse_core_reset(RST_MIN_CYCLES + random_below(20), 1, held_word);
    if (!fill_offering || !fill_current.first || !probe_offering || probe_data !== held_word) begin
      bench_fail($sformatf("first beat or first word not held across the reset (fill %b %b, probe %b %h)",
                           fill_offering, fill_current.first, probe_offering, probe_data));
    end
    result_ready_percent = 100;

    // The held beat and word open the fill and the probe set of the next
    // batch, so that batch takes their tables and probe.
    wait_fill_sent(2000);
    wait_probes_sent(2000);
    batch = commit_opened_batch(held_word, pool, 2, held_seed, 1);
    wait_drained(batch + 1, QUIET_CYCLES + batch_limit(batch));
    reg_expect(REG_ERROR, 32'h0F, 32'h00, "ERROR after held first words");

    // mid-drain
    scoreboard.clear_mask(batches_committed);
    for (int query = 0; query < QUERIES; query++) begin
      scoreboard.add_probe(batches_committed, query, 4001);
    end
    memory_latency_min = 4;
    memory_latency_max = 40;
    batch = commit_batch(TABLE_RANDOM, 32'hC0DE_0005, 1);
    push_probes(batch, 1);
    result_ready_percent = 30;
    while (!(result_batch == batch && result_query >= 12)) begin
      @(posedge clk);
      if (result_batch > batch) begin
        bench_fail("batch drained before the reset could cut it");
      end
    end
    fill_queue.push_back('{data: '0, first: 0, last: 0, batch: -1});
    wait_fill_sent(2000);
    reg_expect(REG_ERROR, 32'h1F, 32'h04, "ERROR after a fill beat during the drain");
    $display("[ivfs_tb] rst_n in mid-drain at query %0d", result_query);
    pulse_core_reset(RST_MIN_CYCLES + random_below(20));
    result_ready_percent = 100;
    reg_expect(REG_SCAN_CYCLES, 32'hFFFF_FFFF, 32'h0, "SCAN_CYCLES after rst_n in mid-drain");
    reg_expect(REG_ERROR, 32'h1F, 32'h00, "ERROR after rst_n in mid-drain");

    // the next batch is correct
    random_probes(batches_committed, pool, 4);
    batch = commit_batch(TABLE_RANDOM, 32'hC0DE_0006, 1);
    push_probes(batch, 1);
    finish_checks(0);
    reg_expect(REG_BATCH_COUNT, 32'hFFFF_FFFF, 32'h1, "BATCH_COUNT after the last rst_n");
    if (dma_lost != 0) begin
      bench_fail("DMA words lost at rst_n");
    end
  endtask

  // shift isolation

  // Step a side at an edge of its clock. Its outputs must be low at this
  // edge if its enable is high or if it was closed before the edge.
  function automatic bit step_isolation(inout isolation_t side, input logic enable, input logic reset_n);
    bit low;
    low = enable || side.closed;
    if (enable) begin
      side.closed = 1;
      side.reset_seen = 0;
      side.released = 0;
    end else if (side.closed) begin
      if (!reset_n) begin
        side.reset_seen = 1;
        side.released = 0;
      end else if (side.reset_seen) begin
        side.released = side.released + 1;
        if (side.released == RESET_SYNC_STAGES) begin
          side.closed = 0;
        end
      end
    end
    return low;
  endfunction

  // name the step of a shift that a side is in
  function automatic string isolation_step(input isolation_t side, input logic enable, input string enable_name,
                                           input string reset_name);
    if (enable) begin
      return $sformatf("while %s is high", enable_name);
    end
    if (!side.reset_seen) begin
      return $sformatf("after %s fell, before %s", enable_name, reset_name);
    end
    if (side.released == 0) begin
      return $sformatf("during %s after %s fell", reset_name, enable_name);
    end
    return $sformatf("at clock edge %0d after %s rose", side.released, reset_name);
  endfunction

  int          engine_transfers = 0;
  int          dma_transfers = 0;
  int          register_acks = 0;
  bit          ack_before = 0;

  // check the engine's outputs at every clk edge
  always @(posedge clk) begin
    bit low;
    low = step_isolation(engine_side, scan_en, rst_n);
    if (low && {probe_ready, fill_ready, rdreq_valid, rdresp_ready, result_valid} !== 5'b0) begin
      bench_fail($sformatf("engine output high %s (probe_ready %b fill_ready %b rdreq_valid %b rdresp_ready %b result_valid %b)",
                           isolation_step(engine_side, scan_en, "scan_en", "rst_n"),
                           probe_ready, fill_ready, rdreq_valid, rdresp_ready, result_valid));
    end
    engine_transfers = engine_transfers + int'(probe_valid && probe_ready) + int'(fill_valid && fill_ready)
                       + int'(rdreq_valid && rdreq_ready) + int'(rdresp_valid && rdresp_ready)
                       + int'(result_valid && result_ready);
  end

  // check reg_ack at every reg_clk edge
  always @(posedge reg_clk) begin
    bit low;
    low = step_isolation(register_side, scan_en, reg_rst_n);
    if (low && reg_ack !== 1'b0) begin
      bench_fail($sformatf("reg_ack high %s", isolation_step(register_side, scan_en, "scan_en", "reg_rst_n")));
    end
    if (reg_ack === 1'b1 && !ack_before) begin
      register_acks = register_acks + 1;
    end
    ack_before = reg_ack === 1'b1;
  end

  // check the DMA stages' outputs at every clk edge
  always @(posedge clk) begin
    bit low;
    low = step_isolation(dma_side, scan_dma_en, dma_rst_n);
    if (low && {dma_west_ready, dma_east_valid} !== 2'b0) begin
      bench_fail($sformatf("DMA output high %s (dma_west_ready %b dma_east_valid %b)",
                           isolation_step(dma_side, scan_dma_en, "scan_dma_en", "dma_rst_n"),
                           dma_west_ready, dma_east_valid));
    end
    dma_transfers = dma_transfers + int'(dma_west_valid && dma_west_ready) + int'(dma_east_valid && dma_east_ready);
  end

  // shifts
  localparam int SHIFT_CYCLES = 200;
  localparam int CLOSED_CYCLES = 150;
  localparam int NEIGHBOUR_PERCENT = 70;

  typedef enum int {
    RESET_BEFORE_FALL,
    RESET_AFTER_FALL,
    RESET_INSIDE_SHIFT
  } shift_reset_t;

  // outputs that must wait for their ready, or readies that must be high,
  // when the enables rise
  localparam int WAIT_READ = 1;
  localparam int WAIT_RESULT = 2;
  localparam int WAIT_EAST = 4;
  localparam int WAIT_ACK = 8;
  localparam int READIES_HIGH = 16;

  bit          host_looping = 0;
  bit          host_loop_running = 0;
  int          host_cut = 0;
  logic [31:0] shift_errors = '0;

  // read ID until told to stop; reads that a reset cuts go unanswered
  task automatic host_loop();
    logic [31:0] rdata;
    bit acknowledged;
    host_loop_running = 1;
    while (host_looping) begin
      reg_access(0, REG_ID, '0, rdata, acknowledged);
      if (!acknowledged) begin
        host_cut = host_cut + 1;
      end else if (rdata != ID_VALUE + 32'(lanes)) begin
        bench_fail($sformatf("ID read across a shift returned %h", rdata));
      end
    end
    host_loop_running = 0;
  endtask

  // a read whose reg_req stays high after reg_ack until host_holding clears
  task automatic held_read();
    logic [31:0] rdata;
    bit acknowledged;
    reg_access(0, REG_ID, '0, rdata, acknowledged);
  endtask

  // hold a read request of the batch, after its first two
  task automatic hold_read(input int batch);
    int requests;
    longint start;
    requests = memory_requests;
    start = cycle;
    while (memory_requests < requests + 2) begin
      @(posedge clk);
      if (cycle - start > batch_limit(batch)) begin
        bench_fail($sformatf("batch %0d issued no reads in %0d cycles", batch, batch_limit(batch)));
      end
    end
    memory_ready_percent = 0;
    while (!(rdreq_valid && !rdreq_ready)) begin
      @(posedge clk);
      if (cycle - start > batch_limit(batch)) begin
        bench_fail($sformatf("no read request of batch %0d waiting after %0d cycles", batch, batch_limit(batch)));
      end
    end
  endtask

  // hold the batch's first result word
  task automatic hold_result(input int batch);
    longint start;
    result_ready_percent = 0;
    start = cycle;
    while (!(result_valid && !result_ready)) begin
      @(posedge clk);
      if (cycle - start > batch_limit(batch)) begin
        bench_fail($sformatf("no result word of batch %0d waiting after %0d cycles", batch, batch_limit(batch)));
      end
    end
  endtask

  // hold a word on the east side of the DMA bus
  task automatic hold_east();
    longint start;
    dma_ready_percent = 0;
    start = cycle;
    while (!(dma_east_valid && !dma_east_ready)) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        bench_fail("no DMA word waiting on the east side after 200 cycles");
      end
    end
  endtask

  // keep reg_req high after reg_ack
  task automatic hold_ack();
    longint start;
    host_holding = 1;
    fork
      held_read();
    join_none
    start = cycle;
    while (!(reg_ack && reg_req)) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        bench_fail("reg_ack not high with reg_req held after 400 cycles");
      end
    end
  endtask

  // assert or release the shifted sides' resets, each away from its clock's edges
  task automatic drive_shift_resets(input bit engine, input bit dma, input logic level);
    fork
      begin
        if (engine) begin
          @(posedge clk);
          #(clk_high * 0.3 + realtime'(random_below(100)) * clk_low / 200.0);
          rst_n = level;
        end
      end
      begin
        if (engine) begin
          @(posedge reg_clk);
          #(0.2 + realtime'(random_below(100)) * 0.015);
          reg_rst_n = level;
        end
      end
      begin
        if (dma) begin
          @(posedge clk);
          #(clk_high * 0.5);
          dma_rst_n = level;
        end
      end
    join
  endtask

  // hold the asserted resets for at least their minimum lengths from now
  task automatic release_shift_resets(input bit engine, input bit dma);
    fork
      begin
        if (engine) begin
          wait_cycles(RST_MIN_CYCLES + random_below(8));
          #(clk_high * 0.3 + realtime'(random_below(100)) * clk_low / 200.0);
          rst_n = 1'b1;
        end
      end
      begin
        if (engine) begin
          repeat (REG_RST_MIN_CYCLES + random_below(3)) @(posedge reg_clk);
          #(0.2 + realtime'(random_below(100)) * 0.015);
          reg_rst_n = 1'b1;
        end
      end
      begin
        if (dma) begin
          wait_cycles(DMA_RST_MIN_CYCLES + random_below(4));
          #(clk_high * 0.5);
          dma_rst_n = 1'b1;
        end
      end
    join
  endtask

  // drop the enables in mid-cycle and return to the functional clocks
  task automatic fall_enables(input bit engine, input bit dma, input int engine_before, input int acks_before,
                              input int dma_before, input int lost_before);
    @(posedge clk);
    #(clk_high * 0.5);
    scan_en = 1'b0;
    scan_dma_en = 1'b0;

    // no transfer on a shifted side, traffic on the other
    if (engine && (engine_transfers != engine_before || register_acks != acks_before)) begin
      bench_fail($sformatf("%0d engine transfers and %0d reg_ack rises while scan_en was high",
                           engine_transfers - engine_before, register_acks - acks_before));
    end
    if (dma && dma_transfers != dma_before) begin
      bench_fail($sformatf("%0d DMA transfers while scan_dma_en was high", dma_transfers - dma_before));
    end
    if (!engine && engine_transfers == engine_before) begin
      bench_fail("no engine transfer while only scan_dma_en was high");
    end
    if (!dma && dma_transfers == dma_before) begin
      bench_fail("no DMA transfer while only scan_en was high");
    end
    if (!dma && dma_lost != lost_before) begin
      bench_fail("DMA words lost while only scan_en was high");
    end
    wait_cycles(2);
    shift_clocks(0);
  endtask

  // the neighbours' probe word and fill beat still wait on a closed engine
  task automatic check_offered(input bit engine, input logic [31:0] junk_word);
    if (engine && !(probe_valid && probe_data === junk_word && fill_valid && fill_current.batch == -1)) begin
      bench_fail("probe word or fill beat not offered through the shift");
    end
  endtask

  // list the handshake outputs of the shifted sides that are high now
  function automatic string high_outputs(input bit engine, input bit dma);
    string names;
    names = "";
    if (engine && probe_ready) begin
      names = {names, " probe_ready"};
    end
    if (engine && fill_ready) begin
      names = {names, " fill_ready"};
    end
    if (engine && rdreq_valid) begin
      names = {names, " rdreq_valid"};
    end
    if (engine && rdresp_ready) begin
      names = {names, " rdresp_ready"};
    end
    if (engine && result_valid) begin
      names = {names, " result_valid"};
    end
    if (engine && reg_ack) begin
      names = {names, " reg_ack"};
    end
    if (dma && dma_west_ready) begin
      names = {names, " dma_west_ready"};
    end
    if (dma && dma_east_valid) begin
      names = {names, " dma_east_valid"};
    end
    return names == "" ? " none" : names;
  endfunction

  // Shift one or both chain groups with the neighbours running, reset the
  // shifted sides at the given point and wait until they have opened. The
  // monitors above check every output at every edge on the way. A stalled
  // east neighbour keeps a word in the east stage until the DMA reset.
  task automatic shift(input bit engine, input bit dma, input shift_reset_t timing, input int waiting,
                       input bit east_stalled);
    int engine_before;
    int acks_before;
    int dma_before;
    int lost_before;
    int dma_opened;
    longint start;
    logic [31:0] junk_word;
    string names;

    // raise the enables in mid-cycle on the shift clocks
    shift_clocks(1);
    wait_cycles(2);
    #(clk_high * 0.5);
    if ((waiting & WAIT_READ) && !(rdreq_valid && !rdreq_ready)) begin
      bench_fail("no read request waiting when the enables rose");
    end
    if ((waiting & WAIT_RESULT) && !(result_valid && !result_ready)) begin
      bench_fail("no result word waiting when the enables rose");
    end
    if ((waiting & WAIT_EAST) && !(dma_east_valid && !dma_east_ready)) begin
      bench_fail("no DMA word waiting when the enables rose");
    end
    if ((waiting & WAIT_ACK) && !(reg_ack && reg_req)) begin
      bench_fail("reg_ack not high when the enables rose");
    end
    if ((waiting & READIES_HIGH) && !(probe_ready && fill_ready && rdresp_ready)) begin
      bench_fail("probe_ready, fill_ready or rdresp_ready low when the enables rose");
    end
    if (engine && (probe_offering || probe_queue.size() > 0 || fill_offering || fill_queue.size() > 0)) begin
      bench_fail("probe words or fill beats still to send when scan_en rose");
    end
    names = high_outputs(engine, dma);
    engine_before = engine_transfers;
    acks_before = register_acks;
    dma_before = dma_transfers;
    lost_before = dma_lost;
    scan_en = engine;
    scan_dma_en = dma;

    // check that the outputs fell at once
    #(0.01);
    if (engine && {probe_ready, fill_ready, rdreq_valid, rdresp_ready, result_valid, reg_ack} !== 6'b0) begin
      bench_fail($sformatf("engine output high 10 ps after scan_en rose (probe_ready %b fill_ready %b rdreq_valid %b rdresp_ready %b result_valid %b reg_ack %b)",
                           probe_ready, fill_ready, rdreq_valid, rdresp_ready, result_valid, reg_ack));
    end
    if (dma && {dma_west_ready, dma_east_valid} !== 2'b0) begin
      bench_fail($sformatf("DMA output high 10 ps after scan_dma_en rose (dma_west_ready %b dma_east_valid %b)",
                           dma_west_ready, dma_east_valid));
    end
    $display("[ivfs_tb] cycle %0d: scan_en %b scan_dma_en %b rose with%s high, %s%s", cycle, scan_en, scan_dma_en,
             names, timing.name(), east_stalled ? ", east neighbour stalled" : "");

    // The neighbours run on. A probe word and a fill beat are offered on a
    // closed engine and held until after its reset, which discards them.
    memory_ready_percent = NEIGHBOUR_PERCENT;
    result_ready_percent = NEIGHBOUR_PERCENT;
    dma_ready_percent = east_stalled ? 0 : NEIGHBOUR_PERCENT;
    if (engine) begin
      junk_word = probe_word(0, 1, 0, random_below(QUERIES), random_below(LISTS));
      probe_queue.push_back(junk_word);
      fill_queue.push_back('{data: ~'0, first: 0, last: 0, batch: -1});
      host_cut = 0;
      host_looping = 1;
      fork
        host_loop();
      join_none
    end else begin
      read_id();
    end
    wait_cycles(20);
    host_holding = 0;

    // reset the shifted sides
    case (timing)
      RESET_BEFORE_FALL: begin
        wait_cycles(SHIFT_CYCLES - 20);
        drive_shift_resets(engine, dma, 1'b0);
        wait_cycles(20);
        fall_enables(engine, dma, engine_before, acks_before, dma_before, lost_before);
        check_offered(engine, junk_word);
        release_shift_resets(engine, dma);
      end
      RESET_AFTER_FALL: begin
        wait_cycles(SHIFT_CYCLES);
        fall_enables(engine, dma, engine_before, acks_before, dma_before, lost_before);
        wait_cycles(20 + random_below(40));
        drive_shift_resets(engine, dma, 1'b0);
        check_offered(engine, junk_word);
        release_shift_resets(engine, dma);
      end
      RESET_INSIDE_SHIFT: begin
        drive_shift_resets(engine, dma, 1'b0);
        release_shift_resets(engine, dma);
        wait_cycles(SHIFT_CYCLES / 2);
        fall_enables(engine, dma, engine_before, acks_before, dma_before, lost_before);

        // The reset inside the shift does not open the side, so it stays
        // closed until a second reset.
        wait_cycles(CLOSED_CYCLES);
        $display("[ivfs_tb] cycle %0d: closed %0d cycles after the fall, reset again", cycle, CLOSED_CYCLES);
        drive_shift_resets(engine, dma, 1'b0);
        check_offered(engine, junk_word);
        release_shift_resets(engine, dma);
      end
      default: bench_fail("unknown reset point of a shift");
    endcase

    // The held word and beat are discarded once the engine opens.
    if (engine) begin
      shift_errors = '0;
      shift_errors[ERROR_PROBE_DISCARD] = 1'b1;
      shift_errors[ERROR_FILL_DISCARD] = 1'b1;
    end

    // wait for the sides to open
    while ((engine && (engine_side.closed || register_side.closed)) || (dma && dma_side.closed)) begin
      @(posedge clk);
    end
    $display("[ivfs_tb] cycle %0d: open again", cycle);

    // the register port
    if (engine) begin
      host_looping = 0;
      wait (!host_loop_running);
      $display("[ivfs_tb] %0d register reads cut by the shift", host_cut);
      read_id();
    end

    // the DMA bus after its reset
    if (dma) begin
      dma_ready_percent = NEIGHBOUR_PERCENT;
      dma_opened = dma_transfers;
      start = cycle;
      while (dma_transfers < dma_opened + 8) begin
        @(posedge clk);
        if (cycle - start > 400) begin
          bench_fail($sformatf("%0d DMA transfers in 400 cycles after the shift", dma_transfers - dma_opened));
        end
      end
      $display("[ivfs_tb] dma_rst_n dropped %0d words, the bus moves again", dma_lost - lost_before);
    end
  endtask

  // commit a batch of the pool, with the lists written again if asked
  task automatic start_batch(input int pool [$], input bit rewrite, output int batch);
    random_probes(batches_committed, pool, 2);
    batch = commit_batch(TABLE_RANDOM, draw(), 1);
    if (rewrite) begin
      rewrite_lists(pool);
    end
    push_probes(batch, 1);
  endtask

  // wait for a batch, then check the errors of the words held across the shift
  task automatic finish_batch(input int batch);
    wait_drained(batch + 1, QUIET_CYCLES + batch_limit(batch));
    reg_expect(REG_ERROR, 32'h1F, shift_errors, "ERROR after the words held across a shift");
    reg_write_word(REG_ERROR, 32'h1F);
    shift_errors = '0;
  endtask

  // Shifts of either chain group and of both, each reset before the fall,
  // after it and inside the shift, entered with valids waiting. A shift
  // leaves the engine's state undefined and may write the directory, so
  // the lists are written again after each shift of its chains, and a
  // batch then shows that the engine works.
  task automatic shift_sequence();
    int pool [$];
    int batch;

    watchdog_cycles = cycle + 100000;
    memory_latency_min = 20;
    memory_latency_max = 80;
    memory_ready_percent = NEIGHBOUR_PERCENT;
    memory_valid_percent = NEIGHBOUR_PERCENT;
    result_ready_percent = NEIGHBOUR_PERCENT;
    probe_valid_percent = NEIGHBOUR_PERCENT;
    fill_valid_percent = 90;
    dma_enable = 1;
    dma_valid_percent = NEIGHBOUR_PERCENT;
    dma_ready_percent = NEIGHBOUR_PERCENT;
    make_pool(10, 40, pool);
    read_id();
    write_planned_lists();

    // both, a read and a DMA word waiting, resets before the fall
    start_batch(pool, 0, batch);
    hold_read(batch);
    hold_east();
    shift(1, 1, RESET_BEFORE_FALL, WAIT_READ | WAIT_EAST, 0);
    start_batch(pool, 1, batch);

    // the DMA stages alone while the engine fills, reset inside the shift
    wait_fill_beats(50);
    hold_east();
    shift(0, 1, RESET_INSIDE_SHIFT, WAIT_EAST, 0);
    finish_batch(batch);

    // the engine alone, a result word waiting and reg_ack high, resets after the fall
    start_batch(pool, 0, batch);
    hold_result(batch);
    hold_ack();
    shift(1, 0, RESET_AFTER_FALL, WAIT_RESULT | WAIT_ACK, 0);
    start_batch(pool, 1, batch);

    // the DMA stages alone, reset before the fall
    wait_fill_beats(50);
    hold_east();
    shift(0, 1, RESET_BEFORE_FALL, WAIT_EAST, 0);
    finish_batch(batch);

    // the engine alone, a read waiting, reset inside the shift
    start_batch(pool, 0, batch);
    hold_read(batch);
    shift(1, 0, RESET_INSIDE_SHIFT, WAIT_READ, 0);
    start_batch(pool, 1, batch);

    // the DMA stages alone with the east neighbour stalled, reset after the fall
    wait_fill_beats(50);
    hold_east();
    shift(0, 1, RESET_AFTER_FALL, WAIT_EAST, 1);
    finish_batch(batch);

    // both, a result word and a DMA word waiting, resets after the fall
    start_batch(pool, 0, batch);
    hold_result(batch);
    hold_east();
    shift(1, 1, RESET_AFTER_FALL, WAIT_RESULT | WAIT_EAST, 0);
    start_batch(pool, 1, batch);
    finish_batch(batch);

    // the engine alone while idle with its readies high and reg_ack high,
    // resets before the fall
    hold_ack();
    shift(1, 0, RESET_BEFORE_FALL, WAIT_ACK | READIES_HIGH, 0);
    start_batch(pool, 1, batch);
    finish_batch(batch);

    // both, a read and a DMA word waiting, resets inside the shift
    start_batch(pool, 0, batch);
    hold_read(batch);
    hold_east();
    shift(1, 1, RESET_INSIDE_SHIFT, WAIT_READ | WAIT_EAST, 0);
    start_batch(pool, 1, batch);
    finish_checks(shift_errors);
  endtask

  // write the directory entries of a pool again
  task automatic rewrite_lists(input int pool [$]);
    foreach (pool[index]) begin
      planned_lists.push_back(pool[index]);
    end
    write_planned_lists();
  endtask

  // register and DMA resets alone, and register accesses during rst_n
  task automatic test_reset_others();
    int pool [$];
    int batch;
    int lost_before;
    logic [31:0] rdata;
    bit acknowledged;
    longint release_cycle;
    longint ack_cycle;

    watchdog_cycles = 40000;
    result_ready_percent = 50;
    memory_latency_max = 80;
    dma_enable = 1;
    dma_valid_percent = 90;
    dma_ready_percent = 30;

    make_pool(12, 1000, pool);
    read_id();
    write_planned_lists();
    random_probes(0, pool, 5);
    batch = commit_batch(TABLE_RANDOM, 32'h07E5_0000, 1);
    push_probes(batch, 1);

    // reg_rst_n alone during an access
    wait_fill_beats(600);
    fork
      reg_access(0, REG_STATUS, '0, rdata, acknowledged);
      begin
        repeat (2) @(posedge reg_clk);
        pulse_register_reset(REG_RST_MIN_CYCLES + random_below(4));
      end
    join
    read_id();
    $display("[ivfs_tb] reg_rst_n alone done");

    // dma_rst_n alone with words in the stages
    lost_before = dma_lost;
    pulse_dma_reset(DMA_RST_MIN_CYCLES + random_below(4));
    wait_cycles(2);
    $display("[ivfs_tb] dma_rst_n alone dropped %0d of %0d words", dma_lost - lost_before, dma_sent);
    reg_expect(REG_ID, 32'hFFFF_FF00, ID_VALUE, "ID after dma_rst_n");
    wait_drained(1, 20000);

    // DIR_BASE set, then accesses made while rst_n is asserted
    reg_write_word(REG_DIR_BASE, 32'h0123_4567);
    lost_before = dma_lost;
    @(posedge clk);
    #(clk_high * 0.5);
    rst_n = 1'b0;
    wait_cycles(4);
    release_cycle = 0;
    ack_cycle = 0;
    fork
      begin
        reg_access(0, REG_DIR_BASE, '0, rdata, acknowledged);
        ack_cycle = cycle;
      end
      begin
        wait_cycles(RST_MIN_CYCLES + 20);
        #(clk_high * 0.5);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
    join
    if (!acknowledged || ack_cycle <= release_cycle) begin
      bench_fail("a read made during rst_n was acknowledged before the release");
    end
    if (rdata != 32'h0123_4567) begin
      bench_fail($sformatf("DIR_BASE read during rst_n returned %h, not the 01234567 written before the reset", rdata));
    end
    @(posedge clk);
    #(clk_high * 0.5);
    rst_n = 1'b0;
    fork
      reg_write_word(REG_DIR_BASE, 32'h0000_0ABC);
      begin
        wait_cycles(RST_MIN_CYCLES + 10);
        #(clk_high * 0.5);
        rst_n = 1'b1;
      end
    join
    reg_expect(REG_DIR_BASE, 32'h03FF_FFFF, 32'h0000_0ABC, "DIR_BASE written during rst_n");
    if (dma_lost != lost_before) begin
      bench_fail("DMA words lost at rst_n");
    end

    // the directory and the engine after the resets
    random_probes(batches_committed, pool, 5);
    batch = commit_batch(TABLE_RANDOM, 32'h07E5_0001, 1);
    push_probes(batch, 1);
    finish_checks(0);

    // shifts of either chain group and both
    shift_sequence();
  endtask

  // register accesses cut by rst_n

  // clk cycles after reg_req within which reg_ack must rise
  localparam int ACCESS_CYCLES_BOUND = 200;

  // Assert rst_n for its minimum length from a clk cycle counted from the
  // rise of reg_req, where cycle 0 is the one in which it rises, and tell
  // whether reg_ack had already risen
  task automatic cut_access(input int offset, output bit after_ack);
    wait (reg_req);
    if (offset > 0) begin
      wait_cycles(offset);
      #(clk_high * 0.3 + realtime'(random_below(100)) * clk_low / 200.0);
    end
    after_ack = reg_ack === 1'b1;
    rst_n = 1'b0;
    wait_cycles(RST_MIN_CYCLES);
    #(clk_high * 0.5);
    rst_n = 1'b1;
  endtask

  // Read DIR_BASE, then the entry, then DIR_BASE again, which the entry's
  // read has loaded with the entry's base
  task automatic expect_directory(input int list, input logic [25:0] base, input int length, input string what);
    logic [31:0] kept;
    logic [31:0] entry;
    logic [31:0] loaded;
    reg_read_word(REG_DIR_BASE, kept);
    reg_read_word(13'(list), entry);
    reg_read_word(REG_DIR_BASE, loaded);
    if (kept[25:0] !== base || entry[12:0] !== 13'(length) || loaded[25:0] !== base) begin
      bench_fail($sformatf("%s: DIR_BASE %h, DIR_ENTRY[%0d] length %0d with base %h; expected base %h, length %0d",
                           what, kept[25:0], list, entry[12:0], loaded[25:0], base, length));
    end
  endtask

  // A DIR_ENTRY write cut by rst_n is made again after it, with the base
  // that the host wrote before the reset. The sweep ends with the first cut
  // that falls after reg_ack.
  task automatic sweep_cut_entry_writes();
    logic [31:0] rdata;
    logic [25:0] base;
    bit acknowledged;
    bit after_ack;
    int offset;
    int length;

    offset = 0;
    after_ack = 0;
    while (!after_ack) begin
      base = 26'h137_F0CE + 26'(offset) * 26'h1_0001;
      length = 2211 + offset;
      reg_write_word(REG_DIR_BASE, {6'b0, base});
      fork
        reg_access(1, 13'd3078, 32'(length), rdata, acknowledged);
        cut_access(offset, after_ack);
      join
      if (!acknowledged) begin
        bench_fail($sformatf("DIR_ENTRY write cut by rst_n in clk cycle %0d not acknowledged", offset));
      end
      expect_directory(3078, base, length, $sformatf("DIR_ENTRY write cut by rst_n in clk cycle %0d", offset));
      offset = offset + 1;
      if (offset > ACCESS_CYCLES_BOUND) begin
        bench_fail($sformatf("no DIR_ENTRY write acknowledged within %0d clk cycles", ACCESS_CYCLES_BOUND));
      end
    end
    $display("[ivfs_tb] DIR_ENTRY writes cut by rst_n in clk cycles 0 to %0d, the last after reg_ack", offset - 1);
  endtask

  // A DIR_BASE write cut by rst_n is kept, and the next entry write uses it
  task automatic sweep_cut_base_writes();
    logic [31:0] rdata;
    logic [25:0] base;
    bit acknowledged;
    bit after_ack;
    int offset;
    int length;

    offset = 0;
    after_ack = 0;
    while (!after_ack) begin
      base = 26'h2C8_0F31 - 26'(offset) * 26'h1_0001;
      length = 1500 + offset;
      fork
        reg_access(1, REG_DIR_BASE, {6'b0, base}, rdata, acknowledged);
        cut_access(offset, after_ack);
      join
      if (!acknowledged) begin
        bench_fail($sformatf("DIR_BASE write cut by rst_n in clk cycle %0d not acknowledged", offset));
      end
      reg_write_word(13'd1029, 32'(length));
      expect_directory(1029, base, length, $sformatf("DIR_BASE write cut by rst_n in clk cycle %0d", offset));
      offset = offset + 1;
      if (offset > ACCESS_CYCLES_BOUND) begin
        bench_fail($sformatf("no DIR_BASE write acknowledged within %0d clk cycles", ACCESS_CYCLES_BOUND));
      end
    end
    $display("[ivfs_tb] DIR_BASE writes cut by rst_n in clk cycles 0 to %0d, the last after reg_ack", offset - 1);
  endtask

  // A DIR_ENTRY read cut by rst_n returns the length and loads the base
  task automatic sweep_cut_entry_reads();
    logic [31:0] rdata;
    logic [31:0] value;
    bit acknowledged;
    bit after_ack;
    int offset;

    reg_write_word(REG_DIR_BASE, 32'h0064_2A1B);
    reg_write_word(13'd2047, 32'd777);
    offset = 0;
    after_ack = 0;
    while (!after_ack) begin
      reg_write_word(REG_DIR_BASE, 32'(offset));
      fork
        reg_access(0, 13'd2047, 32'd0, rdata, acknowledged);
        cut_access(offset, after_ack);
      join
      reg_read_word(REG_DIR_BASE, value);
      if (!acknowledged || rdata[12:0] != 13'd777 || value[25:0] != 26'h064_2A1B) begin
        bench_fail($sformatf("DIR_ENTRY read cut by rst_n in clk cycle %0d: acknowledged %b, length %0d, DIR_BASE %h after it; expected length 777, DIR_BASE 0642a1b",
                             offset, acknowledged, rdata[12:0], value[25:0]));
      end
      offset = offset + 1;
      if (offset > ACCESS_CYCLES_BOUND) begin
        bench_fail($sformatf("no DIR_ENTRY read acknowledged within %0d clk cycles", ACCESS_CYCLES_BOUND));
      end
    end
    $display("[ivfs_tb] DIR_ENTRY reads cut by rst_n in clk cycles 0 to %0d, the last after reg_ack", offset - 1);
  endtask

  // resets at their minimum lengths, alone, together and across a transfer
  task automatic test_reset_min();
    int pool [$];
    int batch;
    int lost_before;
    logic [31:0] rdata;
    logic [31:0] held_word;
    bit held_open;
    bit acknowledged;

    watchdog_cycles = 70000;
    memory_latency_max = 40;
    dma_enable = 1;
    dma_valid_percent = 70;
    dma_ready_percent = 50;

    // from power-up, a short batch
    make_pool(8, 400, pool);
    read_id();
    write_planned_lists();
    random_probes(0, pool, 3);
    batch = commit_batch(TABLE_RANDOM, 32'h0313_0000, 1);
    push_probes(batch, 1);
    wait_drained(1, QUIET_CYCLES + batch_limit(batch));

    // each reset alone in mid-traffic
    random_probes(batches_committed, pool, 3);
    batch = commit_batch(TABLE_RANDOM, 32'h0313_0001, 1);
    push_probes(batch, 1);
    wait_fill_beats(200);
    pulse_dma_reset(DMA_RST_MIN_CYCLES);
    pulse_register_reset(REG_RST_MIN_CYCLES);
    read_id();
    pulse_core_reset(RST_MIN_CYCLES);
    wait_fill_sent(2000);
    wait_probes_sent(2000);
    reg_write_word(REG_ERROR, 32'h1F);

    // all together in mid-traffic
    random_probes(batches_committed, pool, 3);
    batch = commit_batch(TABLE_RANDOM, 32'h0313_0002, 1);
    push_probes(batch, 1);
    wait_fill_beats(1000);
    fork
      pulse_core_reset(RST_MIN_CYCLES);
      begin
        wait_cycles(random_below(10));
        pulse_register_reset(REG_RST_MIN_CYCLES);
      end
      begin
        wait_cycles(random_below(10));
        pulse_dma_reset(DMA_RST_MIN_CYCLES);
      end
    join

    // A first word held across the reset opens the next set, which the
    // next batch then joins.
    held_word = probe_data;
    held_open = probe_offering && probe_data[PROBE_FIRST];
    read_id();
    wait_fill_sent(2000);
    wait_probes_sent(2000);
    reg_write_word(REG_ERROR, 32'h1F);
    if (held_open) begin
      $display("[ivfs_tb] probe word %h held across the resets opens the next set", held_word);
      batch = commit_opened_batch(held_word, pool, 3, 32'h0313_0003, 0);
    end else begin
      random_probes(batches_committed, pool, 3);
      batch = commit_batch(TABLE_RANDOM, 32'h0313_0003, 1);
      push_probes(batch, 1);
    end
    wait_drained(batch + 1, batch_limit(batch));
    $display("[ivfs_tb] resets alone and together done");

    // rst_n across register accesses, in every clk cycle up to reg_ack
    sweep_cut_entry_writes();
    sweep_cut_base_writes();
    sweep_cut_entry_reads();

    // reg_rst_n pulse in each reg_clk cycle of a transfer
    for (int offset = 0; offset < 14; offset++) begin
      fork
        reg_access(offset % 2, offset % 2 ? REG_DIR_BASE : REG_ID, 32'h0000_0F0F, rdata, acknowledged);
        begin
          @(posedge reg_clk);
          repeat (offset) @(posedge reg_clk);
          #(0.1 + realtime'(random_below(100)) * 0.035);
          reg_rst_n = 1'b0;
          repeat (REG_RST_MIN_CYCLES) @(posedge reg_clk);
          #(0.1 + realtime'(random_below(100)) * 0.035);
          reg_rst_n = 1'b1;
        end
      join

      // an access in the first cycle after the release
      if (reg_rst_n) begin
        read_id();
      end
    end
    $display("[ivfs_tb] reg_rst_n swept over a register transfer, reg_ack %0d edges after the release, %0d from a request on a settled port",
             release_ack_edges, settled_ack_edges);
    if (release_checks == 0) begin
      bench_fail("no access was timed right after reg_rst_n");
    end

    // the engine after all of it
    random_probes(batches_committed, pool, 3);
    batch = commit_batch(TABLE_RANDOM, 32'h0313_0004, 1);
    push_probes(batch, 1);
    finish_checks(0);
  endtask

  // the directed case of the reference model
  task automatic test_case();
    logic [63:0] directory_records [0:4095];
    logic [31:0] probe_records [0:4095];
    logic [287:0] memory_records [0:1023];
    logic [63:0] expected_records [0:8191];
    logic [255:0] table_records [0:FILL_BEATS - 1];
    logic [31:0] words [$];
    int list;
    int record;
    int batch;
    int slot;
    int query;
    int count;
    bit open;

    watchdog_cycles = 40000;
    result_ready_percent = 80;
    memory_latency_max = 60;
    memory_ready_percent = 80;
    memory_valid_percent = 80;

    // read the case
    for (int index = 0; index < 4096; index++) begin
      directory_records[index] = '1;
      probe_records[index] = '1;
    end
    for (int index = 0; index < 8192; index++) begin
      expected_records[index] = '1;
    end
    for (int index = 0; index < 1024; index++) begin
      memory_records[index] = '1;
    end
    for (int index = 0; index < FILL_BEATS; index++) begin
      table_records[index] = '0;
    end
    $readmemh(CASE_DIRECTORY, directory_records);
    $readmemh(CASE_PROBES, probe_records);
    $readmemh(CASE_TABLES, table_records);
    $readmemh(CASE_MEMORY, memory_records);
    $readmemh(CASE_EXPECTED, expected_records);
    if (directory_records[0] == '1 || probe_records[0] == '1 || expected_records[0] == '1 || memory_records[0] == '1) begin
      bench_fail("directed case files missing or empty");
    end
    for (int index = 0; index < 1024 && memory_records[index] != '1; index++) begin
      scoreboard.case_memory[memory_records[index][256 +: 26]] = memory_records[index][255:0];
    end
    for (int index = 0; index < FILL_BEATS; index++) begin
      scoreboard.case_tables[index] = table_records[index];
    end
    use_case = 1;
    scoreboard.use_case = 1;

    // directory
    read_id();
    for (int index = 0; index < 4096 && directory_records[index] != '1; index++) begin
      plan_list(int'(directory_records[index][59:48]), directory_records[index][25:0],
                int'(directory_records[index][44:32]));
    end
    write_planned_lists();

    // batches as the probe words give them
    record = 0;
    open = 0;
    for (int index = 0; index < 4096 && probe_records[index] != '1; index++) begin
      if (!open) begin
        scoreboard.clear_mask(batches_committed);
        words.delete();
        open = 1;
      end
      words.push_back(probe_records[index]);
      if (probe_records[index][PROBE_PRESENT]) begin
        scoreboard.add_probe(batches_committed, int'(probe_records[index][16:12]), int'(probe_records[index][11:0]));
      end
      if (probe_records[index][PROBE_LAST]) begin
        batch = commit_batch(TABLE_CASE, 0, 1);
        slot = batch % SLOTS;
        open = 0;

        // the scoreboard must agree with the model
        for (query = 0; query < QUERIES; query++) begin
          count = 0;
          forever begin
            if (expected_records[record] == '1) begin
              bench_fail($sformatf("case batch %0d: expected words end at query %0d", batch, query));
            end
            if (int'(expected_records[record][39:35]) != query) begin
              bench_fail($sformatf("case batch %0d: expected word %0d is not of query %0d", batch, record, query));
            end
            if (expected_records[record][RESULT_EMPTY]) begin
              if (scoreboard.count[slot][query] != 0) begin
                bench_fail($sformatf("case batch %0d query %0d: model has no key, bench has %0d",
                                     batch, query, scoreboard.count[slot][query]));
              end
            end else begin
              if (!scoreboard.key_expected(slot, query, word_key(expected_records[record]))) begin
                bench_fail($sformatf("case batch %0d query %0d: model key %h not in the bench's set",
                                     batch, query, word_key(expected_records[record])));
              end
              count = count + 1;
            end
            record = record + 1;
            if (expected_records[record - 1][RESULT_LAST_QUERY]) begin
              break;
            end
          end
          if (count != scoreboard.count[slot][query]) begin
            bench_fail($sformatf("case batch %0d query %0d: model has %0d keys, bench %0d",
                                 batch, query, count, scoreboard.count[slot][query]));
          end
        end
        foreach (words[word]) begin
          probe_queue.push_back(words[word]);
        end
        $display("[ivfs_tb] case batch %0d agrees with the model, %0d words", batch, scoreboard.words[slot]);
      end
    end
    if (batches_committed == 0 || open) begin
      bench_fail("directed case has no complete probe set");
    end
    if (expected_records[record] != '1) begin
      bench_fail("directed case expects more words than its batches give");
    end
    finish_checks(0);
  endtask

  // sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = {32'(seed), 32'h1F12_3BB5} ^ 64'h9E37_79B9_7F4A_7C15;
    memory_seed = mix32(32'(seed) ^ 32'h0BAD_C0DE);
    scoreboard.set_seed(memory_seed, mix32(32'(seed) + 32'h7F4A_7C15));
    $display("[ivfs_tb] test %s seed %0d", test_name, seed);

    if (test_name == "reset_min") begin
      power_up(RST_MIN_CYCLES, DMA_RST_MIN_CYCLES);
    end else begin
      power_up(RST_MIN_CYCLES + 8, DMA_RST_MIN_CYCLES + 2);
    end

    case (test_name)
      "workload": test_workload();
      "random": test_random(3);
      "ties": test_ties();
      "lengths": test_lengths();
      "batches": test_batches();
      "registers": test_registers();
      "dma": test_dma();
      "reset_core": test_reset_core();
      "reset_others": test_reset_others();
      "shift": shift_sequence();
      "reset_min": test_reset_min();
      "case": test_case();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    $display("[ivfs_tb] %s done after %0d cycles", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
