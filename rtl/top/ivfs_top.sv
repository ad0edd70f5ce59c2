// reghin-ivfs top level

module ivfs_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         dma_rst_n,

  // probes
  input  logic         probe_valid,
  output logic         probe_ready,
  input  logic [31:0]  probe_data,

  // table fill
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_first,
  input  logic         fill_last,
  input  logic [255:0] fill_data,

  // read requests and returns
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [25:0]  rdreq_addr,
  output logic [6:0]   rdreq_tag,
  input  logic         rdresp_valid,
  output logic         rdresp_ready,
  input  logic [6:0]   rdresp_tag,
  input  logic [255:0] rdresp_data,

  // results
  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [12:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // DMA bus
  input  logic         dma_west_valid,
  output logic         dma_west_ready,
  input  logic [511:0] dma_west_data,
  output logic         dma_east_valid,
  input  logic         dma_east_ready,
  output logic [511:0] dma_east_data,

  // test
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0]  scan_out,

  // DMA stages' test
  input  logic         scan_dma_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_dma_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_dma_out
);

  localparam int LIST_QUEUE_DEPTH = 8;
  localparam int DESCRIPTORS = 16;

  // Resets
  logic         core_live;
  logic         north_live;
  logic         south_live;
  logic         register_reset_n;
  logic         west_live;
  logic         east_live;
  logic         core_released;
  logic         register_released;
  logic         dma_released;
  logic         south_open;
  logic         north_open;
  logic         register_open;
  logic         west_open;
  logic         east_open;
  logic         register_ack;
  logic         engine_reset_stage;
  logic         engine_reset_n;

  // Probe inverter and walker
  logic [7:0]   macro_reading;
  logic         init_done;
  logic         probes_allowed;
  logic         issue_valid;
  logic [2:0]   issue_macro;
  logic [7:0]   issue_address;
  logic [6:0]   issue_bit;
  logic         walk_read_valid;
  logic [2:0]   walk_read_macro;
  logic [7:0]   walk_read_address;
  logic         walk_word_valid;
  logic [127:0] walk_word;
  logic         walk_done;
  logic         walk_done_buffer;
  logic [1:0]   probes_closed;
  logic         set_open;
  logic         probe_discard;
  logic         probe_first;

  // Directory and read issue
  logic         emit_valid;
  logic [11:0]  emit_list;
  logic [31:0]  emit_mask;
  logic         emit_end;
  logic         list_valid;
  logic [11:0]  list_number;
  logic [31:0]  list_mask;
  logic         list_end;
  logic [25:0]  list_base;
  logic [10:0]  list_beats;
  logic [2:0]   list_last_count;
  logic         list_pop;
  logic         list_credit;
  logic         descriptor_valid;
  logic [11:0]  descriptor_list;
  logic [31:0]  descriptor_mask;
  logic         descriptor_end;
  logic [9:0]   descriptor_last_beat;
  logic [2:0]   descriptor_last_count;
  logic         descriptor_free;
  logic         request_valid;
  logic [6:0]   request_tag;
  logic         beat_consumed;
  logic         quiet;

  // Broadcast
  logic [3:0]   group_stall;
  logic [3:0]   group_done;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [11:0]  beat_list;
  logic [9:0]   beat_index;
  logic [2:0]   beat_count;
  logic [31:0]  beat_mask;
  logic         batch_end;
  logic         end_sent;
  logic         stray_return;

  // Fill and batch control
  logic         fill_write_valid;
  logic [10:0]  fill_write_addr;
  logic [255:0] fill_write_data;
  logic         fill_waiting;
  logic         fill_discard;
  logic         fill_count;
  logic         batch_start;
  logic         scanning;
  logic         draining;
  logic [31:0]  batch_count;
  logic [31:0]  scan_cycles;
  logic         last_word;

  // Register port
  logic         request;
  logic         request_write;
  logic [12:0]  request_address;
  logic [25:0]  request_data;
  logic         request_done;
  logic [31:0]  request_read_data;
  logic         directory_request;
  logic         directory_write;
  logic [11:0]  directory_list;
  logic [38:0]  directory_write_data;
  logic         directory_done;
  logic [38:0]  directory_read_data;

  // Drain chain
  logic [4:0]   drain_valid;
  logic [4:0]   drain_ready;
  logic [63:0]  drain_data [5];
  logic [3:0]   hop_valid;
  logic [3:0]   hop_ready;
  logic [63:0]  hop_data [4];
  logic         result_slice_valid;

  // DMA stages
  logic         dma_middle_valid;
  logic         dma_middle_ready;
  logic [511:0] dma_middle_data;
  logic         dma_west_room;
  logic         dma_slice_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         dma_capture_valid;
  logic [511:0] dma_capture_data;
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off UNUSEDSIGNAL */
  logic         first_drain_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   group_scan_out [4];

  // Pass the partitions' chains to the ports; the top's own chains are stitched by the flow
  assign scan_out[7:0] = group_scan_out[0];
  assign scan_out[15:8] = group_scan_out[1];
  assign scan_out[23:16] = group_scan_out[2];
  assign scan_out[31:24] = group_scan_out[3];
  assign scan_out[36:32] = 5'd0;
  assign scan_dma_out = 4'd0;

  // Reset synchronizers
  // Each edge gates its ports from a last-stage flop of its own. The core
  // reset's u_stage3 drives only the pipeline to the units, and the DMA
  // reset's drives the west edge.
  ivfs_reset_sync #(
    .COPIES (3)
  ) u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_en     (scan_en),
    .reset_out_n ({south_live, north_live, core_live}),
    .released    (core_released)
  );

  ivfs_reset_sync u_register_reset (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .scan_en     (scan_en),
    .reset_out_n (register_reset_n),
    .released    (register_released)
  );

  ivfs_reset_sync #(
    .COPIES (2)
  ) u_dma_reset (
    .clk         (clk),
    .reset_in_n  (dma_rst_n),
    .scan_en     (scan_dma_en),
    .reset_out_n ({east_live, west_live}),
    .released    (dma_released)
  );

  // Port isolation
  // Every valid and ready output, and reg_ack, is low from the rise of its
  // side's scan enable until that side's reset has been released after the
  // fall. Each edge has its own isolation flop beside its ports.
  ivfs_port_isolation u_south_isolation (
    .clk       (clk),
    .scan_en   (scan_en),
    .released  (core_released),
    .live      (south_live),
    .port_open (south_open)
  );

  ivfs_port_isolation u_north_isolation (
    .clk       (clk),
    .scan_en   (scan_en),
    .released  (core_released),
    .live      (north_live),
    .port_open (north_open)
  );

  ivfs_port_isolation u_register_isolation (
    .clk       (reg_clk),
    .scan_en   (scan_en),
    .released  (register_released),
    .live      (register_reset_n),
    .port_open (register_open)
  );

  ivfs_port_isolation u_west_isolation (
    .clk       (clk),
    .scan_en   (scan_dma_en),
    .released  (dma_released),
    .live      (west_live),
    .port_open (west_open)
  );

  ivfs_port_isolation u_east_isolation (
    .clk       (clk),
    .scan_en   (scan_dma_en),
    .released  (dma_released),
    .live      (east_live),
    .port_open (east_open)
  );

  // Carry the core reset to the units and the groups
  always_ff @(posedge clk) begin
    engine_reset_stage <= core_live;
    engine_reset_n <= engine_reset_stage;
  end

  // Keep probe_ready low for the whole quiet window, not only the mask clear
  always_ff @(posedge clk) begin
    if (!engine_reset_n)
      probes_allowed <= 1'b0;
    else
      probes_allowed <= init_done & ~quiet;
  end

  // Probe inverter
  ivfs_probe u_probe (
    .clk              (clk),
    .reset_n          (engine_reset_n),
    .scan_en          (scan_en),
    .port_live        (south_open),
    .probe_valid      (probe_valid),
    .probe_ready      (probe_ready),
    .probe_data       (probe_data),
    .macro_reading    (macro_reading),
    .init_done        (probes_allowed),
    .issue_valid      (issue_valid),
    .issue_macro      (issue_macro),
    .issue_address    (issue_address),
    .issue_bit        (issue_bit),
    .walk_done        (walk_done),
    .walk_done_buffer (walk_done_buffer),
    .closed           (probes_closed),
    .set_open         (set_open),
    .error_discard    (probe_discard),
    .error_first      (probe_first)
  );

  ivfs_mask_table u_mask_table (
    .clk               (clk),
    .reset_n           (engine_reset_n),
    .issue_valid       (issue_valid),
    .issue_macro       (issue_macro),
    .issue_address     (issue_address),
    .issue_bit         (issue_bit),
    .macro_reading     (macro_reading),
    .walk_read_valid   (walk_read_valid),
    .walk_read_macro   (walk_read_macro),
    .walk_read_address (walk_read_address),
    .walk_word_valid   (walk_word_valid),
    .walk_word         (walk_word),
    .init_done         (init_done)
  );

  // List walker
  ivfs_walker #(
    .CREDITS (LIST_QUEUE_DEPTH)
  ) u_walker (
    .clk               (clk),
    .reset_n           (engine_reset_n),
    .start             (batch_start),
    .walk_done         (walk_done),
    .walk_done_buffer  (walk_done_buffer),
    .macro_reading     (macro_reading),
    .walk_read_valid   (walk_read_valid),
    .walk_read_macro   (walk_read_macro),
    .walk_read_address (walk_read_address),
    .walk_word_valid   (walk_word_valid),
    .walk_word         (walk_word),
    .credit_return     (list_credit),
    .emit_valid        (emit_valid),
    .emit_list         (emit_list),
    .emit_mask         (emit_mask),
    .emit_end          (emit_end)
  );

  // List directory
  ivfs_directory #(
    .LIST_DEPTH (LIST_QUEUE_DEPTH)
  ) u_directory (
    .clk               (clk),
    .reset_n           (engine_reset_n),
    .lookup_valid      (emit_valid),
    .lookup_list       (emit_list),
    .lookup_mask       (emit_mask),
    .lookup_end        (emit_end),
    .access_request    (directory_request),
    .access_write      (directory_write),
    .access_list       (directory_list),
    .access_write_data (directory_write_data),
    .access_done       (directory_done),
    .access_read_data  (directory_read_data),
    .list_valid        (list_valid),
    .list_number       (list_number),
    .list_mask         (list_mask),
    .list_end          (list_end),
    .list_base         (list_base),
    .list_beats        (list_beats),
    .list_last_count   (list_last_count),
    .list_pop          (list_pop)
  );

  // Return list credits to the walker across the band
  always_ff @(posedge clk) begin
    if (!engine_reset_n)
      list_credit <= 1'b0;
    else
      list_credit <= list_pop;
  end

  // Read issue
  ivfs_read_issue #(
    .DESCRIPTORS (DESCRIPTORS)
  ) u_read_issue (
    .clk                   (clk),
    .reset_n               (engine_reset_n),
    .scan_en               (scan_en),
    .port_live             (north_open),
    .quiet                 (quiet),
    .list_valid            (list_valid),
    .list_number           (list_number),
    .list_mask             (list_mask),
    .list_end              (list_end),
    .list_base             (list_base),
    .list_beats            (list_beats),
    .list_last_count       (list_last_count),
    .list_pop              (list_pop),
    .descriptor_valid      (descriptor_valid),
    .descriptor_list       (descriptor_list),
    .descriptor_mask       (descriptor_mask),
    .descriptor_end        (descriptor_end),
    .descriptor_last_beat  (descriptor_last_beat),
    .descriptor_last_count (descriptor_last_count),
    .descriptor_free       (descriptor_free),
    .request_valid         (request_valid),
    .request_tag           (request_tag),
    .beat_consumed         (beat_consumed),
    .rdreq_valid           (rdreq_valid),
    .rdreq_ready           (rdreq_ready),
    .rdreq_addr            (rdreq_addr),
    .rdreq_tag             (rdreq_tag)
  );

  // Stream buffer and broadcast
  ivfs_stream_buffer #(
    .DESCRIPTORS (DESCRIPTORS)
  ) u_stream_buffer (
    .clk                   (clk),
    .reset_n               (engine_reset_n),
    .scan_en               (scan_en),
    .port_live             (north_open),
    .rdresp_valid          (rdresp_valid),
    .rdresp_ready          (rdresp_ready),
    .rdresp_tag            (rdresp_tag),
    .rdresp_data           (rdresp_data),
    .request_valid         (request_valid),
    .request_tag           (request_tag),
    .descriptor_valid      (descriptor_valid),
    .descriptor_list       (descriptor_list),
    .descriptor_mask       (descriptor_mask),
    .descriptor_end        (descriptor_end),
    .descriptor_last_beat  (descriptor_last_beat),
    .descriptor_last_count (descriptor_last_count),
    .descriptor_free       (descriptor_free),
    .beat_consumed         (beat_consumed),
    .quiet                 (quiet),
    .stall                 (group_stall),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_list             (beat_list),
    .beat_index            (beat_index),
    .beat_count            (beat_count),
    .beat_mask             (beat_mask),
    .batch_end             (batch_end),
    .end_sent              (end_sent),
    .error_stray           (stray_return)
  );

  // Table fill
  ivfs_fill u_fill (
    .clk           (clk),
    .reset_n       (engine_reset_n),
    .scan_en       (scan_en),
    .port_live     (south_open),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_first    (fill_first),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .scanning      (scanning),
    .batch_start   (batch_start),
    .fill_waiting  (fill_waiting),
    .write_valid   (fill_write_valid),
    .write_addr    (fill_write_addr),
    .write_data    (fill_write_data),
    .error_discard (fill_discard),
    .error_count   (fill_count)
  );

  // Batch control
  // The batch's last word is registered first, so that result_ready reaches
  // one gate before a register.
  always_ff @(posedge clk) begin
    if (!engine_reset_n)
      last_word <= 1'b0;
    else
      last_word <= result_valid & result_ready & result_data[ivfs_pkg::RESULT_LAST_BATCH_BIT];
  end

  ivfs_batch_control u_batch_control (
    .clk           (clk),
    .reset_n       (engine_reset_n),
    .probes_closed (probes_closed),
    .fill_waiting  (fill_waiting),
    .end_sent      (end_sent),
    .group_done    (group_done),
    .last_word     (last_word),
    .start         (batch_start),
    .scanning      (scanning),
    .draining      (draining),
    .batch_count   (batch_count),
    .scan_cycles   (scan_cycles)
  );

  // Register port
  ivfs_register_port u_register_port (
    .reg_clk         (reg_clk),
    .reset_n         (register_reset_n),
    .reg_req         (reg_req),
    .reg_ack         (register_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .done            (request_done),
    .read_data       (request_read_data)
  );

  assign reg_ack = register_ack & register_open;

  ivfs_register_file u_register_file (
    .clk                  (clk),
    .reset_n              (engine_reset_n),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .done                 (request_done),
    .read_data            (request_read_data),
    .directory_request    (directory_request),
    .directory_write      (directory_write),
    .directory_list       (directory_list),
    .directory_write_data (directory_write_data),
    .directory_done       (directory_done),
    .directory_read_data  (directory_read_data),
    .set_open             (set_open),
    .fill_waiting         (fill_waiting),
    .scanning             (scanning),
    .draining             (draining),
    .initialising         (~init_done | quiet),
    .batch_count          (batch_count),
    .scan_cycles          (scan_cycles),
    .probe_discard        (probe_discard),
    .probe_first          (probe_first),
    .fill_discard         (fill_discard),
    .fill_count           (fill_count),
    .stray_return         (stray_return)
  );

  // Groups and the band registers that face them, group 0 without upstream
  assign drain_valid[0] = 1'b0;
  assign drain_data[0] = 64'd0;
  assign first_drain_ready = drain_ready[0];

  // Partition-facing signals
  logic         group_reset_n [4];
  logic         code_valid [4];
  logic [255:0] code_data [4];
  logic [11:0]  code_list [4];
  logic [9:0]   code_beat [4];
  logic [2:0]   code_count [4];
  logic [7:0]   code_mask [4];
  logic         code_stall [4];
  logic         group_batch_end [4];
  logic         scan_done [4];
  logic         group_fill_valid [4];
  logic [10:0]  group_fill_addr [4];
  logic [63:0]  group_fill_data [4];

  for (genvar g = 0; g < 4; g++) begin : g_group
    ivfs_group_feed u_feed (
      .clk           (clk),
      .reset_n       (engine_reset_n),
      .scan_en       (scan_en),
      .beat_valid    (beat_valid),
      .beat_data     (beat_data),
      .beat_list     (beat_list),
      .beat_index    (beat_index),
      .beat_count    (beat_count),
      .beat_mask     (beat_mask[8*g +: 8]),
      .batch_end_in  (batch_end),
      .fill_valid_in (fill_write_valid),
      .fill_addr_in  (fill_write_addr),
      .fill_data_in  (fill_write_data[64*g +: 64]),
      .stall         (group_stall[g]),
      .done          (group_done[g]),
      .group_reset_n (group_reset_n[g]),
      .code_valid    (code_valid[g]),
      .code_data     (code_data[g]),
      .code_list     (code_list[g]),
      .code_beat     (code_beat[g]),
      .code_count    (code_count[g]),
      .code_mask     (code_mask[g]),
      .code_stall    (code_stall[g]),
      .batch_end     (group_batch_end[g]),
      .scan_done     (scan_done[g]),
      .fill_valid    (group_fill_valid[g]),
      .fill_addr     (group_fill_addr[g]),
      .fill_data     (group_fill_data[g])
    );


    // Register slice on the hop to the next group, or to the result port
    ivfs_slice #(
      .WIDTH    (64),
      .OUT_PORT (g == 3),
      .SECTIONS (4)
    ) u_drain_hop (
      .clk       (clk),
      .reset_n   (engine_reset_n),
      .scan_en   (scan_en),
      .in_valid  (hop_valid[g]),
      .in_ready  (hop_ready[g]),
      .in_data   (hop_data[g]),
      .out_valid (drain_valid[g+1]),
      .out_ready (drain_ready[g+1]),
      .out_data  (drain_data[g+1])
    );
  end

  // Partitions, named for their place in the floorplan
  ivfs_group u_group0 (
    .clk             (clk),
    .rst_n           (group_reset_n[0]),
    .group_id        (2'd0),
    .code_valid      (code_valid[0]),
    .code_data       (code_data[0]),
    .code_list       (code_list[0]),
    .code_beat       (code_beat[0]),
    .code_count      (code_count[0]),
    .code_mask       (code_mask[0]),
    .code_stall      (code_stall[0]),
    .batch_end       (group_batch_end[0]),
    .scan_done       (scan_done[0]),
    .fill_valid      (group_fill_valid[0]),
    .fill_addr       (group_fill_addr[0]),
    .fill_data       (group_fill_data[0]),
    .drain_in_valid  (drain_valid[0]),
    .drain_in_ready  (drain_ready[0]),
    .drain_in_data   (drain_data[0]),
    .drain_out_valid (hop_valid[0]),
    .drain_out_ready (hop_ready[0]),
    .drain_out_data  (hop_data[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (group_scan_out[0])
  );

  ivfs_group u_group1 (
    .clk             (clk),
    .rst_n           (group_reset_n[1]),
    .group_id        (2'd1),
    .code_valid      (code_valid[1]),
    .code_data       (code_data[1]),
    .code_list       (code_list[1]),
    .code_beat       (code_beat[1]),
    .code_count      (code_count[1]),
    .code_mask       (code_mask[1]),
    .code_stall      (code_stall[1]),
    .batch_end       (group_batch_end[1]),
    .scan_done       (scan_done[1]),
    .fill_valid      (group_fill_valid[1]),
    .fill_addr       (group_fill_addr[1]),
    .fill_data       (group_fill_data[1]),
    .drain_in_valid  (drain_valid[1]),
    .drain_in_ready  (drain_ready[1]),
    .drain_in_data   (drain_data[1]),
    .drain_out_valid (hop_valid[1]),
    .drain_out_ready (hop_ready[1]),
    .drain_out_data  (hop_data[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (group_scan_out[1])
  );

  ivfs_group u_group2 (
    .clk             (clk),
    .rst_n           (group_reset_n[2]),
    .group_id        (2'd2),
    .code_valid      (code_valid[2]),
    .code_data       (code_data[2]),
    .code_list       (code_list[2]),
    .code_beat       (code_beat[2]),
    .code_count      (code_count[2]),
    .code_mask       (code_mask[2]),
    .code_stall      (code_stall[2]),
    .batch_end       (group_batch_end[2]),
    .scan_done       (scan_done[2]),
    .fill_valid      (group_fill_valid[2]),
    .fill_addr       (group_fill_addr[2]),
    .fill_data       (group_fill_data[2]),
    .drain_in_valid  (drain_valid[2]),
    .drain_in_ready  (drain_ready[2]),
    .drain_in_data   (drain_data[2]),
    .drain_out_valid (hop_valid[2]),
    .drain_out_ready (hop_ready[2]),
    .drain_out_data  (hop_data[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (group_scan_out[2])
  );

  ivfs_group u_group3 (
    .clk             (clk),
    .rst_n           (group_reset_n[3]),
    .group_id        (2'd3),
    .code_valid      (code_valid[3]),
    .code_data       (code_data[3]),
    .code_list       (code_list[3]),
    .code_beat       (code_beat[3]),
    .code_count      (code_count[3]),
    .code_mask       (code_mask[3]),
    .code_stall      (code_stall[3]),
    .batch_end       (group_batch_end[3]),
    .scan_done       (scan_done[3]),
    .fill_valid      (group_fill_valid[3]),
    .fill_addr       (group_fill_addr[3]),
    .fill_data       (group_fill_data[3]),
    .drain_in_valid  (drain_valid[3]),
    .drain_in_ready  (drain_ready[3]),
    .drain_in_data   (drain_data[3]),
    .drain_out_valid (hop_valid[3]),
    .drain_out_ready (hop_ready[3]),
    .drain_out_data  (hop_data[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (group_scan_out[3])
  );

  // Result port
  // result_ready reaches the hop's register enables through one gate. The hop
  // may move a word while result_valid is held low by the reset, but the whole
  // engine is reset two cycles later, so no word that the port shows is lost.
  assign result_slice_valid = drain_valid[4];
  assign result_valid = result_slice_valid & south_open;
  assign drain_ready[4] = result_ready;
  assign result_data = drain_data[4];

  // DMA stages, each on its own flop of the DMA reset
  // The west stage captures the pins straight into registers, and the east
  // stage's enables see dma_east_ready through one gate. Each stage resets
  // when its flop of the DMA reset falls, so a word that either moves while
  // its port is gated is cleared with it.
  ivfs_port_stage #(
    .WIDTH (512)
  ) u_dma_west (
    .clk           (clk),
    .reset_n       (west_live),
    .scan_en       (scan_dma_en),
    .in_valid      (dma_west_valid),
    .in_data       (dma_west_data),
    .in_ready      (dma_west_ready),
    .room          (dma_west_room),
    .capture_valid (dma_capture_valid),
    .capture_data  (dma_capture_data),
    .out_valid     (dma_middle_valid),
    .out_ready     (dma_middle_ready),
    .out_data      (dma_middle_data)
  );

  assign dma_west_ready = dma_west_room & west_open;

  ivfs_slice #(
    .WIDTH    (512),
    .OUT_PORT (1'b1),
    .SECTIONS (8)
  ) u_dma_east (
    .clk       (clk),
    .reset_n   (east_live),
    .scan_en   (scan_dma_en),
    .in_valid  (dma_middle_valid),
    .in_ready  (dma_middle_ready),
    .in_data   (dma_middle_data),
    .out_valid (dma_slice_valid),
    .out_ready (dma_east_ready),
    .out_data  (dma_east_data)
  );

  assign dma_east_valid = dma_slice_valid & east_open;

endmodule
