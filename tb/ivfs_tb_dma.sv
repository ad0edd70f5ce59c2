// DMA bus driver and checker

`timescale 1ns / 1ps

module ivfs_tb_dma
  import ivfs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         dma_rst_n,

  // bus through the block
  output logic         west_valid,
  input  logic         west_ready,
  output logic [511:0] west_data,
  input  logic         east_valid,
  output logic         east_ready,
  input  logic [511:0] east_data,

  // behaviour
  input  logic [31:0]  seed,
  input  logic         enable,
  input  int           valid_percent,
  input  int           ready_percent,
  input  logic         check_latency,
  input  logic         isolated,

  // counters
  output int           sent,
  output int           received,
  output int           lost,
  output longint       cycle
);

  typedef struct {
    logic [511:0] data;
    longint       accepted;
  } word_t;

  word_t        in_flight [$];
  logic [63:0]  random_state = 64'h1234_5678_9ABC_DEF1;
  bit           seeded = 0;
  bit           offering = 0;
  bit           east_waiting = 0;
  logic [511:0] east_held = '0;
  int           low_edges = 0;
  bit           reset_acted = 0;

  // next random word
  function automatic logic [31:0] draw();
    random_state = next_state(random_state);
    return random_state[63:32];
  endfunction

  initial begin
    west_valid = 1'b0;
    west_data = '0;
    east_ready = 1'b0;
    sent = 0;
    received = 0;
    lost = 0;
    cycle = 0;
  end

  function automatic logic [511:0] draw_word();
    logic [511:0] word;
    for (int part = 0; part < 16; part++) begin
      word[32*part +: 32] = draw();
    end
    return word;
  endfunction

  always @(posedge clk) begin
    word_t expected;

    cycle = cycle + 1;
    if (!seeded) begin
      random_state = {~seed, seed} | 64'h1;
      seeded = 1;
    end
    if (!dma_rst_n) begin
      low_edges = low_edges + 1;
    end else begin
      if (low_edges > 0) begin
        lost = lost + in_flight.size();
        in_flight.delete();
      end
      low_edges = 0;
    end

    // check the ports in reset
    if (low_edges > RESET_ALLOWANCE) begin
      reset_acted = 1;
      if (west_ready) begin
        bench_fail("dma_west_ready high during dma_rst_n");
      end
      if (east_valid) begin
        bench_fail("dma_east_valid high during dma_rst_n");
      end
    end

    // Check the east hold rule. Isolated ports withdraw their word and move
    // nothing, which the testbench's isolation checks judge.
    if (east_waiting && dma_rst_n && !isolated) begin
      if (!east_valid) begin
        bench_fail("dma_east_valid fell before dma_east_ready");
      end
      if (east_data != east_held) begin
        bench_fail("dma_east_data changed while waiting for dma_east_ready");
      end
    end
    east_waiting = east_valid && !east_ready && dma_rst_n && reset_acted && !isolated;
    east_held = east_data;

    // take a word from the east side
    if (east_valid && east_ready && reset_acted && !isolated) begin
      if (in_flight.size() == 0) begin
        bench_fail("word on dma_east that was never sent");
      end
      expected = in_flight.pop_front();
      if (east_data != expected.data) begin
        bench_fail($sformatf("dma_east word %0d out of order or changed", received));
      end
      if (check_latency && cycle - expected.accepted != 2) begin
        bench_fail($sformatf("dma word took %0d cycles, not 2", cycle - expected.accepted));
      end
      received = received + 1;
    end

    // send on the west side
    if (west_valid && west_ready && reset_acted && !isolated) begin
      in_flight.push_back('{data: west_data, accepted: cycle});
      sent = sent + 1;
      offering = 0;
    end
    if (!offering && enable && chance(draw(), valid_percent)) begin
      offering = 1;
      west_data <= draw_word();
    end
    west_valid <= offering;
    east_ready <= reset_acted && chance(draw(), ready_percent);
  end

endmodule
