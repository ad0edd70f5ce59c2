// Clock-gated FIFO

module ivfs_gated_fifo
  import ivfs_pkg::*;
#(
  parameter int DEPTH = SURVIVOR_DEPTH,
  parameter int WIDTH = KEY_BITS,
  parameter int RESERVE = STALL_RESERVE,
  parameter bit COUNT_PUSH = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             not_empty,
  output logic             high,
  output logic [$clog2(DEPTH+1)-1:0] level
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  // Write each entry through its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    ivfs_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == POINTER_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // Move pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head_data = entry[read_pointer];
  assign not_empty = (count != '0);
  assign level = count;

  // Keep room for the pushes that pass before the writer sees high. Counting
  // this cycle's push lets a writer that stops one cycle after high use the
  // last entry.
  logic [COUNT_BITS:0] filled;

  assign filled = {1'b0, count} + (COUNT_BITS + 1)'(COUNT_PUSH && push);
  assign high = (filled >= (COUNT_BITS + 1)'(DEPTH - RESERVE + 1));

  // Arm the checks at the first reset. Only the checks read this flop, so
  // synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  logic assertions_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!reset_n)
      assertions_armed <= 1'b1;
  end

  fifo_no_overflow : assert property (@(posedge clk) disable iff (!assertions_armed)
    reset_n !== 1'b1 || !push || count < COUNT_BITS'(DEPTH));

  fifo_no_underflow : assert property (@(posedge clk) disable iff (!assertions_armed)
    reset_n !== 1'b1 || !pop || not_empty);

endmodule
