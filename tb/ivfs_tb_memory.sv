// Code memory model

`timescale 1ns / 1ps

module ivfs_tb_memory
  import ivfs_tb_pkg::*;
#(
  parameter string CASE_MEMORY = "tests/cases/scan/memory.hex"
) (
  input  logic         clk,
  input  logic         rst_n,

  // read port of the engine
  input  logic         rdreq_valid,
  output logic         rdreq_ready,
  input  logic [25:0]  rdreq_addr,
  input  logic [6:0]   rdreq_tag,
  output logic         rdresp_valid,
  input  logic         rdresp_ready,
  output logic [6:0]   rdresp_tag,
  output logic [255:0] rdresp_data,

  // behaviour
  input  logic [31:0]  seed,
  input  logic         use_case,
  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_percent,
  input  int           valid_percent,
  input  int           stale_spread,
  input  logic         stray_request,
  input  logic [6:0]   stray_tag,
  input  logic         isolated,

  // counters
  output int           outstanding,
  output int           requests,
  output int           strays_sent
);

  logic         pending [TAGS];
  logic [25:0]  address [TAGS];
  longint       due [TAGS];
  logic [255:0] case_memory [logic [25:0]];
  logic [287:0] case_records [0:1023];
  logic [63:0]  random_state = 64'h2545_F491_4F6C_DD1D;
  longint       cycle = 0;
  bit           seeded = 0;
  bit           presenting = 0;
  bit           presenting_stray = 0;
  bit           in_reset = 0;
  bit           reset_acted = 0;
  int           low_edges = 0;
  bit           request_waiting = 0;
  logic [25:0]  request_address = '0;
  logic [6:0]   request_tag = '0;

  // next random word
  function automatic logic [31:0] draw();
    random_state = next_state(random_state);
    return random_state[63:32];
  endfunction

  initial begin
    rdreq_ready = 1'b0;
    rdresp_valid = 1'b0;
    rdresp_tag = '0;
    rdresp_data = '0;
    outstanding = 0;
    requests = 0;
    strays_sent = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      pending[tag] = 1'b0;
      address[tag] = '0;
      due[tag] = 0;
    end

    // load the directed case
    if ($test$plusargs("test=case")) begin
      for (int index = 0; index < 1024; index++) begin
        case_records[index] = '1;
      end
      $readmemh(CASE_MEMORY, case_records);
      for (int index = 0; index < 1024; index++) begin
        if (case_records[index] != '1) begin
          case_memory[case_records[index][256 +: 26]] = case_records[index][255:0];
        end
      end
      if (case_memory.num() == 0) begin
        bench_fail($sformatf("no beats read from %s", CASE_MEMORY));
      end
    end
  end

  function automatic logic [255:0] beat_data(input logic [25:0] beat_address);
    if (!use_case) begin
      return hash_beat(seed, beat_address);
    end
    if (case_memory.exists(beat_address)) begin
      return case_memory[beat_address];
    end
    return '0;
  endfunction

  function automatic int draw_latency();
    int span;
    span = latency_max - latency_min + 1;
    if (span < 1) begin
      span = 1;
    end
    return latency_min + int'(draw() % span);
  endfunction

  always @(posedge clk) begin
    int candidates [$];
    int choice;
    int oldest;
    longint oldest_due;

    cycle = cycle + 1;
    candidates.delete();
    if (!seeded) begin
      random_state = {seed, ~seed} | 64'h1;
      seeded = 1;
    end

    // The engine's outputs mean nothing until its first reset has acted.
    if (!rst_n) begin
      low_edges = low_edges + 1;
      if (low_edges > RESET_ALLOWANCE) begin
        reset_acted = 1;
      end
    end else begin
      low_edges = 0;
    end

    // Check the request hold rule. An isolated port withdraws its request
    // and moves nothing, which the testbench's isolation checks judge.
    if (request_waiting && rst_n && !isolated) begin
      if (!rdreq_valid) begin
        bench_fail("rdreq_valid fell before rdreq_ready");
      end
      if (rdreq_addr != request_address || rdreq_tag != request_tag) begin
        bench_fail("rdreq_addr or rdreq_tag changed while waiting for rdreq_ready");
      end
    end
    request_waiting = rdreq_valid && !rdreq_ready && rst_n && reset_acted && !isolated;
    request_address = rdreq_addr;
    request_tag = rdreq_tag;

    // take a request
    if (rdreq_valid && rdreq_ready && reset_acted && !isolated) begin
      if (pending[rdreq_tag]) begin
        bench_fail($sformatf("read tag %0d reused while outstanding", rdreq_tag));
      end
      pending[rdreq_tag] = 1'b1;
      address[rdreq_tag] = rdreq_addr;
      due[rdreq_tag] = cycle + draw_latency();
      requests = requests + 1;
    end

    // retire a return
    if (rdresp_valid && rdresp_ready) begin
      if (presenting_stray) begin
        strays_sent = strays_sent + 1;
      end else begin
        pending[rdresp_tag] = 1'b0;
      end
      presenting = 0;
      presenting_stray = 0;
    end

    // spread the returns of requests issued before a core reset
    if (!rst_n) begin
      in_reset = 1;
    end else if (in_reset) begin
      in_reset = 0;
      for (int tag = 0; tag < TAGS; tag++) begin
        if (pending[tag]) begin
          due[tag] = cycle + longint'(draw() % (stale_spread + 1));
        end
      end
    end

    // choose the next return
    if (!presenting && reset_acted) begin
      if (stray_request) begin
        if (pending[stray_tag]) begin
          bench_fail($sformatf("stray tag %0d is outstanding", stray_tag));
        end
        presenting = 1;
        presenting_stray = 1;
        rdresp_tag <= stray_tag;
        rdresp_data <= hash_beat(seed ^ 32'hDEAD_BEEF, {19'b0, stray_tag});
      end else if (chance(draw(), valid_percent)) begin
        oldest = -1;
        oldest_due = cycle;
        for (int tag = 0; tag < TAGS; tag++) begin
          if (pending[tag] && due[tag] <= cycle) begin
            candidates.push_back(tag);
            if (due[tag] < oldest_due) begin
              oldest_due = due[tag];
              oldest = tag;
            end
          end
        end

        // Serve a return that has waited 200 cycles first, so that random
        // choice never pushes one past the latency bound.
        if (candidates.size() > 0) begin
          if (oldest >= 0 && cycle - oldest_due > 200) begin
            choice = oldest;
          end else begin
            choice = candidates[draw() % candidates.size()];
          end
          presenting = 1;
          rdresp_tag <= 7'(choice);
          rdresp_data <= beat_data(address[choice]);
        end
      end
    end
    rdresp_valid <= presenting;
    rdreq_ready <= reset_acted && chance(draw(), ready_percent);

    outstanding = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      outstanding = outstanding + int'(pending[tag]);
    end
  end

endmodule
