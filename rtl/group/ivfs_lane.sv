// Code lane

module ivfs_lane
  import ivfs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  advance,
  input  logic                  active,
  input  logic                  head_valid,
  input  logic [63:0]           head_code,

  input  logic [SUBQUANTIZERS-1:0] fill_enable,
  input  logic [7:0]            fill_address,
  input  logic [63:0]           fill_data,

  output logic [SCORE_BITS-1:0] score [GROUP_QUERIES]
);

  logic        pipe_clk;
  logic        catch_clk;
  logic        lookup_valid;
  logic [63:0] lookup_code;
  logic        fresh;
  logic [63:0] read_data  [SUBQUANTIZERS];
  logic [63:0] catch_data [SUBQUANTIZERS];
  logic [63:0] read_word  [SUBQUANTIZERS];
  logic [8:0]  pair_sum   [GROUP_QUERIES][4];
  logic [9:0]  half_sum   [GROUP_QUERIES][2];

  // Gate the data stages while the lane holds or is empty
  ivfs_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (advance && active),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // Register the lookup at the lane head
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      fresh <= 1'b0;
    end else begin
      if (advance) begin
        lookup_valid <= head_valid;
      end
      fresh <= advance && lookup_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    lookup_code <= head_code;
  end

  // Register the fill next to the tables
  // Each lane writes from its own copy, so that the write data never runs
  // between the table columns of two lanes.
  logic [SUBQUANTIZERS-1:0] write_select;
  logic [7:0]               write_address;
  logic [63:0]              write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= '0;
    end else begin
      write_select <= fill_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_enable != '0) begin
      write_address <= fill_address;
      write_data <= fill_data;
    end
  end

  // Read one byte per query from each table
  for (genvar table_index = 0; table_index < SUBQUANTIZERS; table_index++) begin : g_table
    logic       chip_enable;
    logic [7:0] address;

    assign chip_enable = (advance && lookup_valid) || write_select[table_index];
    assign address = write_select[table_index] ? write_address : lookup_code[8*table_index +: 8];

    ivfs_table_ram u_table (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_select[table_index]),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[table_index])
    );
  end

  // Catch the read in flight when the stall arrives
  ivfs_clock_gate u_catch_gate (
    .clk       (clk),
    .enable    (fresh && !advance),
    .scan_en   (scan_en),
    .gated_clk (catch_clk)
  );

  always_ff @(posedge catch_clk) begin
    catch_data <= read_data;
  end

  always_ff @(posedge pipe_clk) begin
    for (int table_index = 0; table_index < SUBQUANTIZERS; table_index++) begin
      read_word[table_index] <= fresh ? read_data[table_index] : catch_data[table_index];
    end
  end

  // Add tables s and s+4, then pairs, then halves
  always_ff @(posedge pipe_clk) begin
    for (int query = 0; query < GROUP_QUERIES; query++) begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_sum[query][pair] <= 9'(read_word[pair][8*query +: 8]) + 9'(read_word[pair+4][8*query +: 8]);
      end
      for (int half = 0; half < 2; half++) begin
        half_sum[query][half] <= 10'(pair_sum[query][2*half]) + 10'(pair_sum[query][2*half+1]);
      end
      score[query] <= 11'(half_sum[query][0]) + 11'(half_sum[query][1]);
    end
  end

endmodule
