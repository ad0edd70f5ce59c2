// Input port stage

module ivfs_port_stage #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // port side
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_ready,
  output logic             room,
  output logic             capture_valid,
  output logic [WIDTH-1:0] capture_data,

  // inner side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             port_valid;
  logic             port_taken;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic             head_load;
  logic             tail_load;
  logic             capture_clk;
  logic             head_clk;
  logic             tail_clk;

  // Capture the port
  // The pins go straight to registers. in_ready is the ready that the port
  // showed at this edge, so a word counts when both registers are set.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_taken <= in_ready;
    end
  end

  ivfs_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (in_ready),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= in_data;
  end

  assign capture_valid = port_valid & port_taken;

  // Pass the captured word on, or hold it in the two-entry skid
  assign out_valid = (count != 2'd0) | capture_valid;
  assign out_data = (count != 2'd0) ? head_data : capture_data;

  always_comb begin
    count_next = count;
    head_load = 1'b0;
    tail_load = 1'b0;
    case (count)
      2'd0: begin
        if (capture_valid & ~out_ready) begin
          head_load = 1'b1;
          count_next = 2'd1;
        end
      end
      2'd1: begin
        if (out_ready) begin
          head_load = capture_valid;
          count_next = capture_valid ? 2'd1 : 2'd0;
        end else if (capture_valid) begin
          tail_load = 1'b1;
          count_next = 2'd2;
        end
      end
      default: begin
        if (out_ready) begin
          head_load = 1'b1;
          tail_load = capture_valid;
          count_next = capture_valid ? 2'd2 : 2'd1;
        end
      end
    endcase
  end

  // Show room for the next edge
  // A word may already sit in the capture register, and another may arrive at
  // the next edge, so the port stays ready only while both fit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      room <= 1'b0;
    end else begin
      count <= count_next;
      room <= (count_next == 2'd0) | ((count_next == 2'd1) & ~in_ready);
    end
  end

  // Skid entries
  ivfs_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  ivfs_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (count == 2'd2) ? tail_data : capture_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= capture_data;
  end

  // Arm the check at the first reset. Only the check reads this flop, so
  // synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  logic assertions_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!reset_n)
      assertions_armed <= 1'b1;
  end

  // A word in the capture register always finds an entry
  skid_no_overflow : assert property (@(posedge clk) disable iff (!assertions_armed)
    !reset_n || !capture_valid || out_ready || (count != 2'd2));

endmodule
