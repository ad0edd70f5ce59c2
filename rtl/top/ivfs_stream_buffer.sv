// Stream buffer and broadcast source

module ivfs_stream_buffer #(
  parameter int QUIET_CYCLES = 1100,
  parameter int DESCRIPTORS = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         port_live,

  // read data port
  input  logic         rdresp_valid,
  output logic         rdresp_ready,
  input  logic [6:0]   rdresp_tag,
  input  logic [255:0] rdresp_data,

  // read issue
  input  logic         request_valid,
  input  logic [6:0]   request_tag,
  input  logic         descriptor_valid,
  input  logic [11:0]  descriptor_list,
  input  logic [31:0]  descriptor_mask,
  input  logic         descriptor_end,
  input  logic [9:0]   descriptor_last_beat,
  input  logic [2:0]   descriptor_last_count,
  output logic         descriptor_free,
  output logic         beat_consumed,
  output logic         quiet,

  // groups
  input  logic [3:0]   stall,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [11:0]  beat_list,
  output logic [9:0]   beat_index,
  output logic [2:0]   beat_count,
  output logic [31:0]  beat_mask,
  output logic         batch_end,

  output logic         end_sent,
  output logic         error_stray
);

  localparam int DESCRIPTOR_BITS = 12 + 32 + 1 + 10 + 3;
  localparam int WRITE_BITS = 7 + 256;
  localparam int WORDS = 64;
  localparam int HOLD_DEPTH = 2;

  logic [10:0]          quiet_count;
  logic                 ready_q;
  logic                 in_port_valid;
  logic                 in_taken;
  logic                 in_valid;
  logic [6:0]           in_tag;
  logic [255:0]         in_data;
  logic                 in_clk;
  logic [127:0]         requested;
  logic [127:0]         present;
  logic                 in_requested;
  logic                 in_take;
  logic                 held;
  logic [WRITE_BITS-1:0] held_entry;
  logic [1:0]           held_count;
  logic [1:0]           held_count_next;
  logic                 hold_push;
  logic                 hold_pop;
  logic                 older_valid;
  logic                 older_go;
  logic                 older_macro;
  logic                 newer_go;
  logic                 preferred;
  logic [1:0][WORDS-1:0] used;
  logic [6:0]           used_count [2];
  logic [6:0]           used_count_next [2];
  logic [1:0]           full;
  logic [5:0]           free_word [2];
  logic [1:0]           available;
  logic [6:0]           location [128];
  logic [6:0]           head_location;
  logic [1:0]           write_enable;
  logic [6:0]           write_tag [2];
  logic [255:0]         write_data [2];
  logic [1:0]           written;
  logic [6:0]           written_slot [2];
  logic [5:0]           written_word [2];
  logic [1:0]           port_enable;
  logic [5:0]           port_address [2];
  logic [255:0]         read_data [2];
  logic                 stall_q;
  logic                 stall_hold;
  logic                 stalled;
  logic [1:0]           read_q;
  logic [5:0]           read_address;
  logic [6:0]           read_pointer;
  logic [9:0]           head_beat;
  logic                 head_valid;
  logic [$clog2(DESCRIPTORS + 1)-1:0] descriptor_count;
  logic [DESCRIPTOR_BITS-1:0] head_descriptor;
  logic [11:0]          head_list;
  logic [31:0]          head_mask;
  logic                 head_end;
  logic [9:0]           head_last_beat;
  logic [2:0]           head_last_count;
  logic                 head_last;
  logic                 read_go;
  logic                 end_go;
  logic                 stage_read;
  logic                 stage_end;
  logic [56:0]          stage_meta;
  logic                 data_read;
  logic                 data_end;
  logic                 data_bank;
  logic [56:0]          data_meta;
  logic                 beat_clk;

  // Discard returns during the quiet window after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_count <= 11'd0;
      quiet <= 1'b1;
    end else if (quiet) begin
      quiet_count <= quiet_count + 11'd1;
      if (quiet_count == 11'(QUIET_CYCLES - 1))
        quiet <= 1'b0;
    end
  end

  // Register the returning beat
  // The pins go straight to registers. in_taken is the ready that the port
  // showed at that edge, so a beat counts when both registers are set.
  assign rdresp_ready = ready_q & port_live;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_port_valid <= 1'b0;
      in_taken <= 1'b0;
    end else begin
      in_port_valid <= rdresp_valid;
      in_taken <= rdresp_ready;
    end
  end

  assign in_valid = in_port_valid & in_taken;

  // Load the tag and data registers whenever the port is ready, not on the
  // port's valid, because the gate's clock comes ahead of the port registers'
  // clock and the enable then missed setup. in_valid marks the beats that count.
  ivfs_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (rdresp_ready),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_tag <= rdresp_tag;
    in_data <= rdresp_data;
  end

  // Check the tag against the outstanding requests
  assign in_requested = requested[in_tag];
  assign in_take = in_valid & ~quiet & in_requested;

  always_ff @(posedge clk) begin
    if (!reset_n)
      error_stray <= 1'b0;
    else
      error_stray <= in_valid & ~quiet & ~in_requested;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      requested <= '0;
    end else begin
      if (in_take)
        requested[in_tag] <= 1'b0;
      if (request_valid)
        requested[request_tag] <= 1'b1;
    end
  end

  // Hold a returning beat that finds no macro free
  ivfs_queue #(
    .WIDTH (WRITE_BITS),
    .DEPTH (HOLD_DEPTH)
  ) u_write_buffer (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (hold_push),
    .push_data  ({in_tag, in_data}),
    .pop        (hold_pop),
    .head_data  (held_entry),
    .count      (held_count)
  );

  assign held = (held_count != 2'd0);

  // Find the lowest free word of each macro
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      free_word[m] = '0;
      for (int word = WORDS - 1; word >= 0; word--) begin
        if (!used[m][word])
          free_word[m] = 6'(word);
      end
      available[m] = ~read_q[m] & ~full[m];
    end
  end

  // Write a beat into any free word of a macro that is not being read. Slots
  // have no fixed macro because returns come in any order while reads follow
  // the slots, and a fixed place costs a write cycle whenever a return meets a
  // read of its macro.
  assign older_valid = held | in_take;

  // Give the older beat the emptier macro and a new beat behind it the other
  assign older_macro = available[preferred] ? preferred : ~preferred;
  assign older_go = older_valid & (available[0] | available[1]);
  assign newer_go = held & in_take & older_go & available[~older_macro];

  // Hold the beat that found no macro
  assign hold_pop = held & older_go;
  assign hold_push = in_take & ~(held ? newer_go : older_go);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic older_here;
    logic newer_here;

    assign older_here = older_go & (older_macro == 1'(b));
    assign newer_here = newer_go & (older_macro != 1'(b));

    // Select the data without the return check, which arrives late
    assign write_enable[b] = older_here | newer_here;
    assign write_tag[b] = (held && older_macro == 1'(b)) ? held_entry[262:256] : in_tag;
    assign write_data[b] = (held && older_macro == 1'(b)) ? held_entry[255:0] : in_data;

    assign port_enable[b] = read_q[b] | write_enable[b];
    assign port_address[b] = read_q[b] ? read_address : free_word[b];

    ivfs_stream_ram u_ram (
      .clk        (clk),
      .enable     (port_enable[b]),
      .write      (write_enable[b]),
      .address    (port_address[b]),
      .write_data (write_data[b]),
      .read_data  (read_data[b])
    );
  end

  // Keep room for the beat in the input register and one more
  assign held_count_next = held_count + 2'(hold_push) - 2'(hold_pop);

  always_ff @(posedge clk) begin
    if (!reset_n)
      ready_q <= 1'b1;
    else
      ready_q <= (held_count_next <= 2'(HOLD_DEPTH - 2));
  end

  // Record each write a cycle later, to keep the slot decode off the return path
  always_ff @(posedge clk) begin
    if (!reset_n)
      written <= 2'b00;
    else
      written <= write_enable;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      written_slot[b] <= write_tag[b];
      written_word[b] <= free_word[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (written[b])
        location[written_slot[b]] <= {1'(b), written_word[b]};
    end
  end

  assign head_location = location[read_pointer];

  // Mark words used once written, and free in the cycle that reads them
  for (genvar b = 0; b < 2; b++) begin : g_count
    assign used_count_next[b] = used_count[b] + 7'(write_enable[b]) - 7'(read_q[b]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < 2; b++) begin
        used[b] <= '0;
        used_count[b] <= 7'd0;
        full[b] <= 1'b0;
      end
      preferred <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (read_q[b])
          used[b][read_address] <= 1'b0;
        if (write_enable[b])
          used[b][free_word[b]] <= 1'b1;
        used_count[b] <= used_count_next[b];
        full[b] <= (used_count_next[b] == 7'(WORDS));
      end
      preferred <= (used_count_next[1] < used_count_next[0]);
    end
  end

  // Mark slots present once written, and free once read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      present <= '0;
    end else begin
      if (read_go)
        present[read_pointer] <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (written[b])
          present[written_slot[b]] <= 1'b1;
      end
    end
  end

  // Descriptors of the lists in flight
  ivfs_queue #(
    .WIDTH (DESCRIPTOR_BITS),
    .DEPTH (DESCRIPTORS)
  ) u_descriptors (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (descriptor_valid),
    .push_data  ({descriptor_list, descriptor_mask, descriptor_end, descriptor_last_beat, descriptor_last_count}),
    .pop        (descriptor_free),
    .head_data  (head_descriptor),
    .count      (descriptor_count)
  );

  assign head_valid = (descriptor_count != '0);

  assign head_list = head_descriptor[57:46];
  assign head_mask = head_descriptor[45:14];
  assign head_end = head_descriptor[13];
  assign head_last_beat = head_descriptor[12:3];
  assign head_last_count = head_descriptor[2:0];
  assign head_last = (head_beat == head_last_beat);

  // Read the next slot in order unless a group stalls. Each stall cycle also
  // blocks the read after it, because the loop alone keeps a group free of
  // beats 6 cycles after a stall cycle but not 7.
  assign stalled = stall_q | stall_hold;
  assign read_go = head_valid & ~head_end & present[read_pointer] & ~stalled;
  assign end_go = head_valid & head_end & ~stalled;
  assign descriptor_free = (read_go & head_last) | end_go;
  assign beat_consumed = read_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_q <= 1'b0;
      stall_hold <= 1'b0;
      read_q <= 2'b00;
      read_pointer <= 7'd0;
      head_beat <= 10'd0;
      stage_read <= 1'b0;
      stage_end <= 1'b0;
      data_read <= 1'b0;
      data_end <= 1'b0;
      end_sent <= 1'b0;
    end else begin
      stall_q <= |stall;
      stall_hold <= stall_q;
      read_q[0] <= read_go & ~head_location[6];
      read_q[1] <= read_go & head_location[6];
      if (read_go)
        read_pointer <= read_pointer + 7'd1;
      if (read_go)
        head_beat <= head_last ? 10'd0 : head_beat + 10'd1;
      stage_read <= read_go;
      stage_end <= end_go;
      data_read <= stage_read;
      data_end <= stage_end;
      end_sent <= end_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_address <= head_location[5:0];
      stage_meta <= {head_list, head_beat, head_last ? head_last_count : 3'd4, head_mask};
    end
    data_bank <= read_q[1];
    data_meta <= stage_meta;
  end

  // First broadcast register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      batch_end <= 1'b0;
    end else begin
      beat_valid <= data_read;
      batch_end <= data_end;
    end
  end

  ivfs_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (data_read),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= read_data[data_bank];
    {beat_list, beat_index, beat_count, beat_mask} <= data_meta;
  end

  // Arm the checks at the first reset. Only the checks read this flop, so
  // synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  logic assertions_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!reset_n)
      assertions_armed <= 1'b1;
  end

  // Check the word bookkeeping
  for (genvar b = 0; b < 2; b++) begin : g_check
    stream_write_free_word : assert property (@(posedge clk) disable iff (!assertions_armed)
      reset_n !== 1'b1 || !write_enable[b] || !used[b][free_word[b]]);
  end

  stream_read_used_word : assert property (@(posedge clk) disable iff (!assertions_armed)
    reset_n !== 1'b1 || !read_go || used[head_location[6]][head_location[5:0]]);

endmodule
