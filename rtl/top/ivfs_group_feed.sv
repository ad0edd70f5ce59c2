// Band registers facing one group

module ivfs_group_feed (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // broadcast
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [11:0]  beat_list,
  input  logic [9:0]   beat_index,
  input  logic [2:0]   beat_count,
  input  logic [7:0]   beat_mask,
  input  logic         batch_end_in,

  // table fill
  input  logic         fill_valid_in,
  input  logic [10:0]  fill_addr_in,
  input  logic [63:0]  fill_data_in,

  // back towards the band
  output logic         stall,
  output logic         done,

  // group pins
  output logic         group_reset_n,
  output logic         code_valid,
  output logic [255:0] code_data,
  output logic [11:0]  code_list,
  output logic [9:0]   code_beat,
  output logic [2:0]   code_count,
  output logic [7:0]   code_mask,
  input  logic         code_stall,
  output logic         batch_end,
  input  logic         scan_done,
  output logic         fill_valid,
  output logic [10:0]  fill_addr,
  output logic [63:0]  fill_data
);

  logic code_clk;
  logic fill_clk;

  // Reset stage for the group
  always_ff @(posedge clk) begin
    group_reset_n <= reset_n;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      code_valid <= 1'b0;
      batch_end <= 1'b0;
      fill_valid <= 1'b0;
      stall <= 1'b0;
      done <= 1'b0;
    end else begin
      code_valid <= beat_valid;
      batch_end <= batch_end_in;
      fill_valid <= fill_valid_in;
      stall <= code_stall;
      done <= scan_done;
    end
  end

  // Code beat
  ivfs_clock_gate u_code_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_data <= beat_data;
    code_list <= beat_list;
    code_beat <= beat_index;
    code_count <= beat_count;
    code_mask <= beat_mask;
  end

  // Table fill word
  ivfs_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_valid_in),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_addr <= fill_addr_in;
    fill_data <= fill_data_in;
  end

endmodule
