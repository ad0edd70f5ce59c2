// Probe port and inverter control

module ivfs_probe (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        port_live,

  // probe port
  input  logic        probe_valid,
  output logic        probe_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] probe_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // mask table
  input  logic [7:0]  macro_reading,
  input  logic        init_done,
  output logic        issue_valid,
  output logic [2:0]  issue_macro,
  output logic [7:0]  issue_address,
  output logic [6:0]  issue_bit,

  // buffer hand-over
  input  logic        walk_done,
  input  logic        walk_done_buffer,
  output logic [1:0]  closed,

  // status
  output logic        set_open,
  output logic        error_discard,
  output logic        error_first
);

  localparam int PORT_BITS = 20;
  localparam int ENTRY_BITS = 19;

  logic                  port_open;
  logic                  port_room;
  logic                  capture_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORT_BITS-1:0]  capture_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  closing_word;
  logic                  word_valid;
  logic [PORT_BITS-1:0]  word;
  logic                  ready_q;
  logic                  port_buffer;
  logic [1:0]            busy;
  logic                  accept;
  logic                  word_first;
  logic                  word_present;
  logic                  word_last;
  logic                  discard;
  logic                  enqueue;
  logic                  closing;
  logic                  port_buffer_next;
  logic [1:0]            busy_next;
  logic [1:0]            walk_clear;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  head_valid;
  logic [1:0]            queue_count;
  logic [1:0]            queue_count_next;
  logic                  head_present;
  logic                  head_close;
  logic [11:0]           head_list;
  logic [4:0]            head_query;
  logic                  head_buffer;
  logic [2:0]            head_macro;
  logic                  head_go;
  logic [2:0]            close_delay;
  logic [2:0]            close_buffer;

  // Close the port on every last flag, and open it again once the stage is
  // empty and the inverter takes words
  // probe_ready must be low from the cycle after a set closes until the other
  // buffer is free, so the captured last flag gates it at once. The sender
  // then still holds the next set.
  assign closing_word = capture_valid & capture_data[19];

  always_ff @(posedge clk) begin
    if (!reset_n)
      port_open <= 1'b0;
    else if (closing_word)
      port_open <= 1'b0;
    else if (ready_q & ~word_valid)
      port_open <= 1'b1;
  end

  // Register the port before any decode
  // The probe pins lie 224 um from the mask table, so words are classified
  // only after the stage's registers.
  assign probe_ready = port_room & port_open & port_live & ~closing_word;

  ivfs_port_stage #(
    .WIDTH (PORT_BITS)
  ) u_port (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .in_valid      (probe_valid),
    .in_data       ({probe_data[31:29], probe_data[16:0]}),
    .in_ready      (probe_ready),
    .room          (port_room),
    .capture_valid (capture_valid),
    .capture_data  (capture_data),
    .out_valid     (word_valid),
    .out_ready     (ready_q),
    .out_data      (word)
  );

  // Classify the word that leaves the stage
  assign accept = word_valid & ready_q;
  assign word_first = word[17];
  assign word_present = word[18];
  assign word_last = word[19];
  assign discard = ~set_open & ~word_first;
  assign enqueue = accept & ~discard;
  assign closing = enqueue & word_last;
  assign port_buffer_next = port_buffer ^ closing;

  assign walk_clear[0] = walk_done & ~walk_done_buffer;
  assign walk_clear[1] = walk_done & walk_done_buffer;
  assign busy_next[0] = (busy[0] | (closing & ~port_buffer)) & ~walk_clear[0];
  assign busy_next[1] = (busy[1] | (closing & port_buffer)) & ~walk_clear[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      set_open <= 1'b0;
      port_buffer <= 1'b0;
      busy <= 2'b00;
      error_discard <= 1'b0;
      error_first <= 1'b0;
    end else begin
      ready_q <= init_done & (queue_count_next != 2'd2) & ~busy_next[port_buffer_next];
      if (enqueue)
        set_open <= ~word_last;
      port_buffer <= port_buffer_next;
      busy <= busy_next;
      error_discard <= accept & discard;
      error_first <= accept & set_open & word_first;
    end
  end

  // Queue two words, so the stage sees a registered ready
  assign push_entry = {word_present, word_last, word[16:0]};

  ivfs_queue #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (2)
  ) u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (enqueue),
    .push_data  (push_entry),
    .pop        (head_go),
    .head_data  (head_entry),
    .count      (queue_count)
  );

  assign head_valid = (queue_count != 2'd0);
  assign queue_count_next = queue_count + 2'(enqueue) - 2'(head_go);

  // Issue the head probe when its bank is not in a read cycle
  assign head_present = head_entry[18];
  assign head_close = head_entry[17];
  assign head_query = head_entry[16:12];
  assign head_list = head_entry[11:0];
  assign head_macro = {head_buffer, head_list[11:10]};
  assign head_go = head_valid & (~head_present | ~macro_reading[head_macro]);

  assign issue_valid = head_go & head_present;
  assign issue_macro = head_macro;
  assign issue_address = head_list[9:2];
  assign issue_bit = {head_list[1:0], head_query};

  // Close the set once its last read-modify-write has finished
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_buffer <= 1'b0;
      close_delay <= 3'b000;
      close_buffer <= 3'b000;
      closed <= 2'b00;
    end else begin
      if (head_go & head_close)
        head_buffer <= ~head_buffer;
      close_delay <= {close_delay[1:0], head_go & head_close};
      close_buffer <= {close_buffer[1:0], head_buffer};
      if (close_delay[2] & ~close_buffer[2])
        closed[0] <= 1'b1;
      else if (walk_clear[0])
        closed[0] <= 1'b0;
      if (close_delay[2] & close_buffer[2])
        closed[1] <= 1'b1;
      else if (walk_clear[1])
        closed[1] <= 1'b0;
    end
  end

endmodule
