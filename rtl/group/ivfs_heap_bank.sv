// Heap bank of two queries

module ivfs_heap_bank
  import ivfs_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic [BANK_FIFOS-1:0]   push,
  input  logic [KEY_BITS-1:0]     push_key [BANK_FIFOS],
  output logic                    fifo_high,

  output logic [KEY_BITS-1:0]     threshold [BANK_QUERIES],
  output logic [BANK_QUERIES-1:0] heap_full,
  output logic                    idle,

  input  logic                    drain_start,
  input  logic                    drain_query,
  input  logic                    drain_hold,
  output logic                    drain_key_valid,
  output logic [KEY_BITS-1:0]     drain_key,
  output logic                    drain_done
);

  localparam int SELECT_BITS = $clog2(BANK_FIFOS);
  localparam int INDEX_BITS = $clog2(HEAP_FLOP_NODES);
  localparam int LAST_INDEX = HEAP_FLOP_NODES - 1;
  localparam int FIRST_MACRO_NODE = HEAP_FLOP_NODES - 1;
  localparam int MACRO_NODES = HEAP_SIZE - HEAP_FLOP_NODES;
  localparam int MACRO_INDEX_BITS = $clog2(MACRO_NODES);
  localparam int LEVEL_BITS = $clog2(SURVIVOR_DEPTH + 1);
  localparam int URGENT_LEVEL = 2;

  typedef logic [KEY_BITS-1:0] key_t;

  typedef struct packed {
    logic       valid;
    logic       query;
    logic [5:0] node;
    key_t       key;
  } slot_t;

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_FLOPS,
    DRAIN_MACRO,
    DRAIN_FINISH
  } drain_state_t;

  // Survivor queues
  logic [BANK_FIFOS-1:0]  fifo_pop;
  logic [BANK_FIFOS-1:0]  fifo_not_empty;
  logic [BANK_FIFOS-1:0]  fifo_high_each;
  key_t                   fifo_head [BANK_FIFOS];
  logic [LEVEL_BITS-1:0]  fifo_level [BANK_FIFOS];

  for (genvar fifo = 0; fifo < BANK_FIFOS; fifo++) begin : g_fifo
    ivfs_gated_fifo #(
      .COUNT_PUSH (1'b1)
    ) u_fifo (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .push      (push[fifo]),
      .push_data (push_key[fifo]),
      .pop       (fifo_pop[fifo]),
      .head_data (fifo_head[fifo]),
      .not_empty (fifo_not_empty[fifo]),
      .high      (fifo_high_each[fifo]),
      .level     (fifo_level[fifo])
    );
  end

  assign fifo_high = |fifo_high_each;

  // Heap state. Empty nodes hold the all-ones key, which is above every real
  // key, so a heap that is not yet full takes the same replace-root insert and
  // loses one empty node each time. Nodes 0 to 30 and 63 are flops (index 31
  // is node 63), nodes 31 to 62 are macro words that count as empty until
  // written. Bit i of node_written stands for node 31 + i.
  key_t                   node [BANK_QUERIES][HEAP_FLOP_NODES];
  key_t                   last_node [BANK_QUERIES];
  logic [MACRO_NODES-1:0] node_written [BANK_QUERIES];
  logic [HEAP_SIZE-1:0]   written_by_node [BANK_QUERIES];
  logic [6:0]             count [BANK_QUERIES];

  for (genvar query = 0; query < BANK_QUERIES; query++) begin : g_threshold
    assign threshold[query] = node[query][0];
    assign heap_full[query] = count[query][6];
    assign written_by_node[query] = {1'b0, node_written[query], FIRST_MACRO_NODE'(0)};
  end

  // Candidate register and queue pick
  logic                    next_valid;
  logic                    next_query;
  key_t                    next_key;
  logic [SELECT_BITS-1:0]  round_robin;
  logic [SELECT_BITS-1:0]  pick;
  logic                    pick_valid;
  logic [BANK_QUERIES-1:0] below_root;
  logic                    next_below;
  logic                    discard;
  logic                    start;
  logic                    load_next;

  // Serve the queues that hold two or more keys first, in round-robin order
  // within each class, so that the bank's backlog spreads over all eight
  // queues before one of them raises the stall
  logic [BANK_FIFOS-1:0]  fifo_urgent;
  logic [BANK_FIFOS-1:0]  pick_from;

  for (genvar fifo = 0; fifo < BANK_FIFOS; fifo++) begin : g_urgent
    assign fifo_urgent[fifo] = fifo_level[fifo] >= LEVEL_BITS'(URGENT_LEVEL);
  end

  assign pick_from = (fifo_urgent != '0) ? fifo_urgent : fifo_not_empty;

  always_comb begin
    pick = round_robin;
    pick_valid = 1'b0;
    for (int offset = BANK_FIFOS - 1; offset >= 0; offset--) begin
      if (pick_from[(int'(round_robin) + offset) % BANK_FIFOS]) begin
        pick = SELECT_BITS'((int'(round_robin) + offset) % BANK_FIFOS);
        pick_valid = 1'b1;
      end
    end
  end

  // Compare with both roots so that the query select comes last
  for (genvar query = 0; query < BANK_QUERIES; query++) begin : g_below_root
    assign below_root[query] = next_key < node[query][0];
  end

  assign next_below = below_root[next_query];
  assign discard = next_valid && !next_below;
  assign load_next = pick_valid && (!next_valid || discard || start);

  always_comb begin
    fifo_pop = '0;
    fifo_pop[pick] = load_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
      round_robin <= '0;
    end else if (load_next) begin
      next_valid <= 1'b1;
      round_robin <= (pick == SELECT_BITS'(BANK_FIFOS - 1)) ? '0 : pick + 1'b1;
    end else if (discard || start) begin
      next_valid <= 1'b0;
    end
  end

  // Queue f serves lane f/2 and local query f%2
  always_ff @(posedge clk) begin
    if (load_next) begin
      next_key <= fifo_head[pick];
      next_query <= pick[0];
    end
  end

  // Four-cycle frame: macro write in phase 0, reads in phases 1 and 2, and
  // the level-5 decision in phase 3
  logic [1:0] frame_phase;
  logic       phase_zero;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_phase <= '0;
    end else begin
      frame_phase <= frame_phase + 1'b1;
    end
  end

  assign phase_zero = (frame_phase == 2'd0);

  // Pending level-5 write. It is written in the phase 0 after the decision,
  // before the next insert reads level 5.
  slot_t slot5;
  logic  write_now;

  assign write_now = phase_zero && slot5.valid;

  // Insert engine
  logic       active;
  logic       insert_query;
  key_t       insert_key;
  logic [5:0] path;
  key_t       left_key;
  logic       below_left;
  logic       read_from_macro;
  key_t       ram_read_data;
  key_t       read_key;

  assign start = next_valid && next_below && phase_zero;

  // The start takes the path of larger children down to level 4, which
  // depends on the heap alone. The sibling orders of nodes 0 to 6 are
  // registered for both heaps. Levels 0 to 3 are written only in phase 2,
  // so in phase 0 these orders are those of the heap that the start reads. Level 4 is written in phase 3, so its orders are compared in the
  // start cycle.
  logic [6:0]  order [BANK_QUERIES];
  logic [14:7] level4_order [BANK_QUERIES];
  logic [4:0]  level1_node;
  logic [4:0]  level2_node;
  logic [4:0]  level3_node;
  logic [4:0]  level4_node;

  always_ff @(posedge clk) begin
    for (int query = 0; query < BANK_QUERIES; query++) begin
      for (int parent = 0; parent < 7; parent++) begin
        order[query][parent] <= !(node[query][2*parent+1] < node[query][2*parent+2]);
      end
    end
  end

  always_comb begin
    for (int query = 0; query < BANK_QUERIES; query++) begin
      for (int parent = 7; parent < 15; parent++) begin
        level4_order[query][parent] = !(node[query][2*parent+1] < node[query][2*parent+2]);
      end
    end
    level1_node = order[next_query][0] ? 5'd1 : 5'd2;
    level2_node = {level1_node[3:0], !order[next_query][level1_node[2:0]]} + 5'd1;
    level3_node = {level2_node[3:0], !order[next_query][level2_node[2:0]]} + 5'd1;
    level4_node = {level3_node[3:0], !level4_order[next_query][level3_node[3:0]]} + 5'd1;
  end

  // In the settle cycle (phase 1) the new key meets the four path nodes, and
  // in phase 2 levels 0 to 3 move up and take it. Level 4 and below follow in
  // phase 3. A discard decided against the old root still holds because the
  // new root is lower.
  logic       settle;
  logic       settle_write;
  logic [4:0] settle_reach;
  logic [4:0] reach;
  logic [4:0] path_code;
  logic       deep;

  assign deep = reach[4];

  // Counting nodes from 1, the top k + 1 bits give the ancestor at level k
  assign path_code = path[4:0] + 5'd1;

  // Read both children on level 5, then compare them and the new key in
  // parallel so that a single compare follows the macro output
  logic [5:0] left_child;
  logic [5:0] right_child;
  logic [5:0] read_node;
  logic       left_larger;
  key_t       larger_key;
  logic [5:0] larger_child;
  logic       descend;
  logic       below_last;
  logic       read_left;
  logic       read_right;
  logic       decide;

  assign left_child = {path[4:0], 1'b1};
  assign right_child = left_child + 1'b1;
  assign read_node = read_left ? left_child : right_child;
  assign read_key = read_from_macro ? ram_read_data : KEY_SENTINEL;
  assign left_larger = !(left_key < read_key);
  assign larger_key = left_larger ? left_key : read_key;
  assign larger_child = left_larger ? left_child : right_child;
  assign descend = left_larger ? below_left : (insert_key < read_key);
  assign below_last = insert_key < node[insert_query][LAST_INDEX];

  assign read_left = active && (frame_phase == 2'd1);
  assign read_right = active && (frame_phase == 2'd2);
  assign decide = active && deep && (frame_phase == 2'd3);

  // Drain sequence
  drain_state_t                drain_state;
  logic                        drain_q;
  logic [INDEX_BITS-1:0]       flop_index;
  logic                        drain_flops;
  logic [MACRO_NODES-1:0]      pending;
  logic [MACRO_INDEX_BITS-1:0] pending_index;
  logic [5:0]                  pending_node;
  logic                        drain_read;
  logic                        drain_read_inflight;
  logic                        drain_clear;

  always_comb begin
    pending_index = '0;
    pending_node = '0;
    for (int i = MACRO_NODES - 1; i >= 0; i--) begin
      if (pending[i]) begin
        pending_index = MACRO_INDEX_BITS'(i);
        pending_node = 6'(FIRST_MACRO_NODE + i);
      end
    end
  end

  assign drain_flops = (drain_state == DRAIN_FLOPS);

  assign drain_read = (drain_state == DRAIN_MACRO) && !drain_hold && (pending != '0);
  assign drain_clear = (drain_state == DRAIN_FINISH) && !drain_hold && !drain_read_inflight;

  // One read port a level gives the node on the path. The drain walks the
  // flop nodes through the same ports while the bank is idle.
  logic       port_query;
  logic [4:0] port_code;
  logic [4:0] drain_code;
  logic [2:0] drain_level;
  key_t       path_key [5];
  key_t       drain_flop_key;

  assign port_query = drain_flops ? drain_q : insert_query;
  assign port_code = drain_flops ? drain_code : path_code;

  always_comb begin
    for (int level = 0; level < 5; level++) begin
      path_key[level] = node[port_query][int'(port_code >> (4 - level)) - 1];
    end
  end

  always_comb begin
    settle_reach[0] = 1'b1;
    for (int level = 1; level < 5; level++) begin
      settle_reach[level] = settle_reach[level - 1] && (insert_key < path_key[level]);
    end
  end

  // Node index + 1 shifted up to bit 4 gives the port code of its level
  always_comb begin
    drain_level = '0;
    for (int level = 1; level < 5; level++) begin
      if (((int'(flop_index) + 1) >> level) != 0) begin
        drain_level = 3'(level);
      end
    end
    drain_code = 5'((int'(flop_index) + 1) << (4 - int'(drain_level)));
    drain_flop_key = (flop_index == INDEX_BITS'(LAST_INDEX)) ? last_node[drain_q] : path_key[drain_level];
  end

  // Macro port
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  key_t        ram_write_data;

  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b0;
    ram_address = {insert_query, read_node};
    ram_write_data = slot5.key;
    if (drain_read) begin
      ram_address = {drain_q, pending_node};
    end else if (write_now) begin
      ram_write = 1'b1;
      ram_address = {slot5.query, slot5.node};
    end else if (!(read_left || read_right)) begin
      ram_enable = 1'b0;
    end
  end

  ivfs_heap_ram u_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // Engine control and read capture
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      settle <= 1'b0;
      settle_write <= 1'b0;
    end else begin
      settle <= start;
      settle_write <= settle;
      if (start) begin
        active <= 1'b1;
      end else if (frame_phase == 2'd3) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_from_macro <= written_by_node[insert_query][read_node];
    if (read_right) begin
      left_key <= read_key;
      below_left <= insert_key < read_key;
    end
    if (settle) begin
      reach <= settle_reach;
    end
    if (start) begin
      insert_query <= next_query;
      insert_key <= next_key;
      path <= {1'b0, level4_node};
    end
  end

  // Flop nodes. Each node of levels 0 to 4 loads from the bus of its level,
  // which carries the all-ones key while a heap is cleared, so that a node's
  // input selects only between the bus and its own value.
  key_t                    stored [BANK_QUERIES][LAST_INDEX];
  key_t                    level_bus [5];
  logic [BANK_QUERIES-1:0] clear;
  logic                    clearing;

  for (genvar query = 0; query < BANK_QUERIES; query++) begin : g_clear
    assign clear[query] = !reset_n || (drain_clear && drain_q == 1'(query));
  end

  assign clearing = !reset_n || drain_clear;

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      level_bus[level] = clearing ? KEY_SENTINEL
        : reach[level + 1] ? path_key[level + 1] : insert_key;
    end
    level_bus[4] = clearing ? KEY_SENTINEL : descend ? larger_key : insert_key;
  end

  for (genvar query = 0; query < BANK_QUERIES; query++) begin : g_heap
    for (genvar i = 0; i < LAST_INDEX; i++) begin : g_node
      localparam int LEVEL = $clog2(i + 2) - 1;

      logic load;
      key_t key;

      // Levels 0 to 3 load in phase 2, level 4 at the decision
      if (LEVEL < 4) begin : g_settled
        assign load = clear[query] || (settle_write && reach[LEVEL] && insert_query == 1'(query)
                                       && (path_code >> (4 - LEVEL)) == 5'(i + 1));
      end else begin : g_decided
        assign load = clear[query] || (decide && insert_query == 1'(query) && path[4:0] == 5'(i));
      end

      always_ff @(posedge clk) begin
        if (load) begin
          key <= level_bus[LEVEL];
        end
      end

      assign stored[query][i] = key;
    end
  end

  always_comb begin
    for (int query = 0; query < BANK_QUERIES; query++) begin
      for (int i = 0; i < LAST_INDEX; i++) begin
        node[query][i] = stored[query][i];
      end
      node[query][LAST_INDEX] = last_node[query];
    end
  end

  // Node 63, the macro write slot and fill counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int query = 0; query < BANK_QUERIES; query++) begin
        last_node[query] <= KEY_SENTINEL;
        node_written[query] <= '0;
        count[query] <= '0;
      end
      slot5 <= '0;
    end else begin
      // Retire the slot written this cycle
      if (write_now) begin
        node_written[slot5.query][MACRO_INDEX_BITS'(slot5.node - 6'(FIRST_MACRO_NODE))] <= 1'b1;
        slot5.valid <= 1'b0;
      end

      // Count the insert
      if (start && !count[next_query][6]) begin
        count[next_query] <= count[next_query] + 1'b1;
      end

      // Settle levels 5 and 6
      if (decide && descend) begin
        // Node 31 is the only level-5 node with a child
        if (larger_child == 6'd31 && below_last) begin
          slot5 <= '{valid: 1'b1, query: insert_query, node: larger_child, key: last_node[insert_query]};
          last_node[insert_query] <= insert_key;
        end else begin
          slot5 <= '{valid: 1'b1, query: insert_query, node: larger_child, key: insert_key};
        end
      end

      // Empty the drained query
      if (drain_clear) begin
        last_node[drain_q] <= KEY_SENTINEL;
        node_written[drain_q] <= '0;
        count[drain_q] <= '0;
      end
    end
  end

  // Drain control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_state <= DRAIN_IDLE;
      drain_read_inflight <= 1'b0;
      drain_key_valid <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_read_inflight <= drain_read;
      drain_key_valid <= 1'b0;
      drain_done <= 1'b0;
      if (drain_read_inflight) begin
        drain_key_valid <= (ram_read_data != KEY_SENTINEL);
      end
      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_start) begin
            drain_state <= DRAIN_FLOPS;
          end
        end
        DRAIN_FLOPS: begin
          if (!drain_hold) begin
            drain_key_valid <= (drain_flop_key != KEY_SENTINEL);
            if (flop_index == INDEX_BITS'(LAST_INDEX)) begin
              drain_state <= DRAIN_MACRO;
            end
          end
        end
        DRAIN_MACRO: begin
          if (!drain_hold && pending == '0) begin
            drain_state <= DRAIN_FINISH;
          end
        end
        default: begin
          if (drain_clear) begin
            drain_done <= 1'b1;
            drain_state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (drain_state == DRAIN_IDLE) begin
      drain_q <= drain_query;
      flop_index <= '0;
    end else if (drain_state == DRAIN_FLOPS && !drain_hold) begin
      flop_index <= flop_index + 1'b1;
    end
    if (drain_state == DRAIN_FLOPS) begin
      pending <= node_written[drain_q];
    end else if (drain_read) begin
      pending[pending_index] <= 1'b0;
    end
    if (drain_read_inflight) begin
      drain_key <= ram_read_data;
    end else begin
      drain_key <= drain_flop_key;
    end
  end

  assign idle = (fifo_not_empty == '0) && !next_valid && !active && !settle && !settle_write && !slot5.valid;

  // Arm the checks at the first reset. Only the checks read this flop, so
  // synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  logic assertions_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!reset_n)
      assertions_armed <= 1'b1;
  end

  // Check the port schedule
  bank_no_slot_overwrite : assert property (@(posedge clk) disable iff (!assertions_armed)
    reset_n !== 1'b1 || !(decide && descend) || !slot5.valid);

  bank_level5_written : assert property (@(posedge clk) disable iff (!assertions_armed)
    reset_n !== 1'b1 || !(read_left || read_right) || !slot5.valid);

  // The registered sibling orders lag a drain's clear by one cycle
  logic cleared_last_cycle;

  always_ff @(posedge clk) begin
    cleared_last_cycle <= drain_clear;
  end

  bank_order_after_clear : assert property (@(posedge clk) disable iff (!assertions_armed)
    reset_n !== 1'b1 || !start || !cleared_last_cycle);

  bank_no_drain_during_scan : assert property (@(posedge clk) disable iff (!assertions_armed)
    reset_n !== 1'b1 || !drain_start || idle);

endmodule
