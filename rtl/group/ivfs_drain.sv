// Result drain

module ivfs_drain
  import ivfs_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [1:0]             group_id,

  input  logic                   scan_complete,
  output logic                   scan_done,

  output logic [HEAP_BANKS-1:0]  bank_start,
  output logic                   bank_query,
  output logic                   bank_hold,
  input  logic [HEAP_BANKS-1:0]  bank_key_valid,
  input  logic [KEY_BITS-1:0]    bank_key [HEAP_BANKS],
  input  logic [HEAP_BANKS-1:0]  bank_done,

  input  logic                   upstream_valid,
  input  logic [63:0]            upstream_data,
  output logic                   drain_in_ready,

  output logic                   drain_out_valid,
  output logic [63:0]            drain_out_data,
  input  logic                   drain_out_ready
);

  typedef enum logic [1:0] {
    OWN_IDLE,
    OWN_START,
    OWN_WAIT
  } own_state_t;

  // Words carry a tag bit that marks the partition's own last word
  typedef struct packed {
    logic        final_word;
    logic [63:0] data;
  } word_t;

  own_state_t          own_state;
  logic [2:0]          own_query;
  logic [1:0]          own_bank;
  logic                held_valid;
  logic [KEY_BITS-1:0] held_key;
  logic                item_key;
  logic                item_done;
  logic [KEY_BITS-1:0] item_value;
  logic                own_push;
  word_t               own_word;
  logic                own_last;
  logic                own_empty;
  logic                own_not_empty;
  logic                own_high;
  word_t               own_head;
  logic                own_pop;

  logic                upstream_ready_seen;
  logic                forward_push;
  logic                forward_not_empty;
  logic                forward_high;
  logic [63:0]         forward_head;
  logic                forward_pop;

  logic                mode_own;
  logic                select_own;
  logic                source_valid;
  word_t               source_word;
  logic                can_accept;
  logic                out_push;
  logic                out_pop;
  logic                out_final;
  logic                spare_valid;
  word_t               spare_word;
  logic                main_valid_next;
  logic                spare_valid_next;
  logic                upstream_last;

  // Walk the own queries bank by bank
  assign own_bank = own_query[2:1];
  assign item_key = bank_key_valid[own_bank] && (own_state == OWN_WAIT);
  assign item_done = bank_done[own_bank] && (own_state == OWN_WAIT);
  assign item_value = bank_key[own_bank];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_state <= OWN_IDLE;
      own_query <= '0;
      bank_start <= '0;
      held_valid <= 1'b0;
    end else begin
      bank_start <= '0;
      case (own_state)
        OWN_IDLE: begin
          if (scan_complete && !scan_done) begin
            own_state <= OWN_START;
            own_query <= '0;
          end
        end
        OWN_START: begin
          bank_start[own_bank] <= 1'b1;
          own_state <= OWN_WAIT;
        end
        default: begin
          if (item_key) begin
            held_valid <= 1'b1;
          end
          if (item_done) begin
            held_valid <= 1'b0;
            own_query <= own_query + 1'b1;
            own_state <= (own_query == 3'd7) ? OWN_IDLE : OWN_START;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    bank_query <= own_query[0];
    if (item_key) begin
      held_key <= item_value;
    end
  end

  // Hold one key back so that the last one can carry its flag
  assign own_push = (item_key && held_valid) || item_done;
  assign own_last = item_done && (own_query == 3'd7);
  assign own_empty = item_done && !held_valid;

  always_comb begin
    own_word.final_word = own_last;
    own_word.data = '0;
    own_word.data[KEY_BITS-1:0] = own_empty ? '0 : held_key;
    own_word.data[RESULT_QUERY_LSB +: 5] = {group_id, own_query};
    own_word.data[RESULT_EMPTY_BIT] = own_empty;
    own_word.data[RESULT_LAST_QUERY_BIT] = item_done;
    own_word.data[RESULT_LAST_BATCH_BIT] = own_last && (group_id == 2'd3);
  end

  ivfs_gated_fifo #(
    .DEPTH   (DRAIN_FIFO_DEPTH),
    .WIDTH   ($bits(word_t)),
    .RESERVE (DRAIN_RESERVE)
  ) u_own_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (own_push),
    .push_data (own_word),
    .pop       (own_pop),
    .head_data (own_head),
    .not_empty (own_not_empty),
    .high      (own_high),
    .level     ()
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_hold <= 1'b1;
    end else begin
      bank_hold <= own_high;
    end
  end

  // Take upstream words with the ready that was on the pin
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_in_ready <= 1'b0;
      upstream_ready_seen <= 1'b0;
    end else begin
      drain_in_ready <= !forward_high;
      upstream_ready_seen <= drain_in_ready;
    end
  end

  assign forward_push = upstream_valid && upstream_ready_seen;

  ivfs_gated_fifo #(
    .DEPTH   (FORWARD_FIFO_DEPTH),
    .WIDTH   (64),
    .RESERVE (FORWARD_RESERVE)
  ) u_forward_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (forward_push),
    .push_data (upstream_data),
    .pop       (forward_pop),
    .head_data (forward_head),
    .not_empty (forward_not_empty),
    .high      (forward_high),
    .level     ()
  );

  // Forward until query 8G-1 has ended, then send the own queries
  assign select_own = mode_own || (group_id == 2'd0);
  assign source_valid = select_own ? own_not_empty : forward_not_empty;
  assign source_word = select_own ? own_head : '{final_word: 1'b0, data: forward_head};
  assign out_push = can_accept && source_valid;
  assign own_pop = out_push && select_own;
  assign forward_pop = out_push && !select_own;
  assign upstream_last = forward_head[RESULT_LAST_QUERY_BIT]
                      && (forward_head[RESULT_QUERY_LSB +: 5] == {group_id - 2'd1, 3'd7});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode_own <= 1'b0;
    end else if (forward_pop && upstream_last) begin
      mode_own <= 1'b1;
    end else if (own_pop && own_head.final_word) begin
      mode_own <= 1'b0;
    end
  end

  // Two-entry output buffer. The ready pin steers only this buffer, because a
  // valid/ready output from a flop cannot wait a cycle for a registered ready.
  assign out_pop = drain_out_valid && drain_out_ready;
  assign main_valid_next = (drain_out_valid && !out_pop) || spare_valid || out_push;
  assign spare_valid_next = (drain_out_valid && !out_pop) && (spare_valid || out_push);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_out_valid <= 1'b0;
      spare_valid <= 1'b0;
      can_accept <= 1'b0;
    end else begin
      drain_out_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      can_accept <= !(main_valid_next && spare_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!drain_out_valid || out_pop) begin
      if (spare_valid) begin
        drain_out_data <= spare_word.data;
        out_final <= spare_word.final_word;
      end else begin
        drain_out_data <= source_word.data;
        out_final <= source_word.final_word;
      end
    end
    if (drain_out_valid && !out_pop && !spare_valid) begin
      spare_word <= source_word;
    end
  end

  // Raise scan_done at the end of the scan, drop it with the own last word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_done <= 1'b0;
    end else if (scan_done) begin
      scan_done <= !(out_pop && out_final);
    end else begin
      scan_done <= scan_complete;
    end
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

  drain_no_output_overflow : assert property (@(posedge clk) disable iff (!assertions_armed)
    reset_n !== 1'b1 || !out_push || !(drain_out_valid && spare_valid && !out_pop));

endmodule
