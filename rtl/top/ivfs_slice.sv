// Two-entry register slice

module ivfs_slice #(
  parameter int WIDTH = 64,
  parameter bit OUT_PORT = 1'b0,
  parameter int SECTIONS = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             skid_clk;

  assign in_fire = in_valid & in_ready;
  assign main_free = out_ready | ~out_valid;

  // Control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free)
        out_valid <= skid_valid | in_fire;
      if (main_free)
        skid_valid <= 1'b0;
      else if (in_fire)
        skid_valid <= 1'b1;
      in_ready <= main_free | ~(skid_valid | in_fire);
    end
  end

  // Storage
  // No clock gate takes its enable from in_valid or out_ready, which can come
  // straight from a port. A gate's clock arrives one subtree ahead of its
  // registers' clock, from which the port budgets count, so an enable from a
  // port missed setup by up to 55 ps after the tree. The skid register loads
  // whenever in_ready is high, since the skid entry is then always empty, and
  // the main register whenever it is free, so out_data is undefined while
  // out_valid is low. Where out_ready is a port, the main register has a plain
  // enable instead of a gate, and that enable is one gate from the port.
  ivfs_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (in_ready),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  if (OUT_PORT) begin : g_port_out
    // Each section of the data has its own copy of out_valid, so that out_ready
    // from the port drives SECTIONS enables instead of all WIDTH registers. The
    // copies take the same next state as out_valid and so always equal it.
    localparam int SECTION_BITS = WIDTH / SECTIONS;

    for (genvar section = 0; section < SECTIONS; section++) begin : g_section
      logic valid_copy;
      logic section_free;

      assign section_free = out_ready | ~valid_copy;

      always_ff @(posedge clk) begin
        if (!reset_n)
          valid_copy <= 1'b0;
        else if (section_free)
          valid_copy <= skid_valid | in_fire;
      end

      always_ff @(posedge clk) begin
        if (section_free)
          out_data[section * SECTION_BITS +: SECTION_BITS] <= skid_valid
            ? skid_data[section * SECTION_BITS +: SECTION_BITS]
            : in_data[section * SECTION_BITS +: SECTION_BITS];
      end
    end
  end else begin : g_gated_out
    logic main_clk;

    ivfs_clock_gate u_main_gate (
      .clk       (clk),
      .enable    (main_free),
      .scan_en   (scan_en),
      .gated_clk (main_clk)
    );

    always_ff @(posedge main_clk) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
