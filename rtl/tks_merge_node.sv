// -----------------------------------------------------------------------------
// tks_merge_node.sv : two-way merge node with per-query credit
// -----------------------------------------------------------------------------

module tks_merge_node
  import tks_pkg::*;
#(
  parameter bit TILE_INPUTS = 1'b0,
  parameter bit ROOT        = 1'b0
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  // query state
  input  logic                               thr_valid,
  input  logic [QID_W-1:0]                   thr_qid,
  input  logic [SCORE_W-1:0]                 thr_score,
  input  logic [NUM_QUERIES-1:0]             query_abort,
  input  logic [NUM_QUERIES-1:0]             query_hold,

  // input streams
  input  logic [1:0]                         in_valid,
  output logic [1:0][NUM_QUERIES-1:0]        in_ready,
  input  logic [1:0][SCORE_W-1:0]            in_score,
  input  logic [1:0][ID_W-1:0]               in_id,
  input  logic [1:0][QID_W-1:0]              in_qid,
  input  logic [1:0]                         in_end,

  // output stream
  output logic                               out_valid,
  input  logic [NUM_QUERIES-1:0]             out_ready,
  output logic [SCORE_W-1:0]                 out_score,
  output logic [ID_W-1:0]                    out_id,
  output logic [QID_W-1:0]                   out_qid,
  output logic                               out_end
);

  localparam int SLOTS     = 2;
  localparam int CAPACITY  = SLOTS + 1;
  localparam int PER_QUERY = CAPACITY - 1;
  localparam int COUNT_W   = $clog2(CAPACITY + 1);
  localparam int TURN_W    = $clog2(SLOTS);

  typedef struct packed {
    logic [SCORE_W-1:0] score;
    logic [ID_W-1:0]    id;
    logic [QID_W-1:0]   qid;
    logic               marker;
  } entry_t;

  logic [NUM_QUERIES-1:0][SCORE_W-1:0] threshold;
  logic [NUM_QUERIES-1:0]              aborted;
  logic [NUM_QUERIES-1:0]              held;

  logic                                transfer;
  logic                                out_space;
  logic [NUM_QUERIES-1:0]              downstream_ready;
  logic [NUM_QUERIES-1:0]              eligible;

  entry_t [1:0]                        head;
  logic   [1:0]                        head_valid;
  logic   [1:0]                        head_action;
  logic   [1:0]                        head_live;
  entry_t [1:0][CAPACITY-1:0]          candidate;
  logic   [1:0][CAPACITY-1:0]          candidate_chosen;
  logic   [1:0]                        front_valid;
  logic   [1:0]                        front_head;
  logic   [1:0]                        action_drop;
  logic   [1:0][QID_W-1:0]             action_qid;
  logic   [1:0]                        action_marker;
  logic                                head_better;
  logic   [CAPACITY-1:0][CAPACITY-1:0] better;
  logic                                front_better;
  logic   [1:0]                        pick;
  logic   [1:0]                        send;

  logic   [1:0][NUM_QUERIES-1:0]       end_flag;
  logic   [1:0][NUM_QUERIES-1:0]       end_set;
  logic   [NUM_QUERIES-1:0]            end_ready;
  logic   [NUM_QUERIES-1:0]            end_clear;
  logic   [QID_W-1:0]                  marker_qid;
  logic                                marker_send;

  logic   [TURN_W-1:0]                 turn;

  logic                                out_load;
  logic                                out_clk;
  entry_t                              out_next;
  entry_t                              out_entry;

  // ===========================================================================
  // Query thresholds, aborts and holds
  // ===========================================================================

  for (genvar q = 0; q < NUM_QUERIES; q++) begin : g_threshold
    logic               threshold_clk;
    logic [SCORE_W-1:0] value;

    tks_clock_gate u_threshold_gate (
      .clk       (clk),
      .enable    (thr_valid && (thr_qid == QID_W'(q))),
      .scan_en   (scan_en),
      .gated_clk (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      value <= thr_score;
    end

    assign threshold[q] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aborted <= '0;
    end else begin
      aborted <= query_abort;
    end
  end

  // Slot that both inputs check again in this cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= '0;
    end else begin
      turn <= (turn == TURN_W'(SLOTS - 1)) ? '0 : turn + 1'b1;
    end
  end

  // ===========================================================================
  // Output credit
  // ===========================================================================

  // A query may be sent while the input ahead has room for it. The query in
  // the output register is not sent again in the cycle in which it moves on,
  // because the input ahead may then be full for it. The root keeps its own
  // copy of the heap queues' holds, so that the wire from the issue stage
  // ends at a register, and its output is taken in every cycle.
  if (ROOT) begin : g_root_credit
    always_ff @(posedge clk) begin
      if (reset) begin
        held <= '0;
      end else begin
        held <= query_hold;
      end
    end

    assign transfer         = out_valid;
    assign downstream_ready = ~held;
  end else begin : g_node_credit
    assign held             = '0;
    assign transfer         = out_valid && out_ready[out_entry.qid];
    assign downstream_ready = out_ready;
  end

  assign out_space = !out_valid || transfer;

  // The check reads out_valid where the rule says transfer: a node sends
  // only while its output register is empty or moves on, and for the
  // register's own query transfer is out_valid && downstream_ready. The
  // downstream ready is then the check's one input from another node.
  for (genvar q = 0; q < NUM_QUERIES; q++) begin : g_eligible
    assign eligible[q] = downstream_ready[q] && !(out_valid && (out_entry.qid == QID_W'(q)));
  end

  // ===========================================================================
  // Input buffers
  // ===========================================================================

  // Each input holds its oldest entry in a head register, which feeds the key
  // compare, and up to two younger entries in slots, whose age order is
  // kept by one bit per pair. An entry leaves once it is the oldest of its
  // query in the input, so one query's entries keep their order, and any
  // query can pass another.
  for (genvar side = 0; side < 2; side++) begin : g_input
    entry_t                     incoming;
    logic                       push;
    logic                       head_load;
    entry_t                     head_entry;
    entry_t [SLOTS-1:0]         slot;
    logic   [SLOTS-1:0]         slot_valid;
    logic   [SLOTS-1:0][SLOTS-1:0] older;
    logic   [SLOTS-1:0]         slot_first;
    logic   [SLOTS-1:0]         slot_action;
    logic   [SLOTS-1:0]         slot_live;
    logic   [SLOTS-1:0]         slot_chosen;
    logic   [SLOTS-1:0]         slot_oldest;
    logic   [SLOTS-1:0]         slot_free;
    logic   [SLOTS-1:0]         slot_write;
    logic   [SLOTS-1:0]         slot_load;
    logic   [SLOTS-1:0]         slot_remove;
    logic                       any_slot;
    logic                       head_remove;
    logic                       remove;
    logic                       to_head;
    logic                       to_slot;
    entry_t                     refill;
    logic   [CAPACITY:0]        keep_valid;
    logic   [CAPACITY:0][QID_W-1:0] keep_qid;
    logic   [COUNT_W-1:0]       total_next;
    logic   [NUM_QUERIES-1:0]   other_next;
    logic   [NUM_QUERIES-1:0]   ready_next;
    logic                       head_stale;
    logic                       head_above;
    logic                       incoming_above;
    logic   [SLOTS-1:0]         slot_stale;
    logic                       refill_above;
    logic                       turn_above;
    logic                       head_dead;
    logic   [SLOTS-1:0]         slot_dead;

    assign incoming = '{score: in_score[side], id: in_id[side], qid: in_qid[side], marker: in_end[side]};

    if (TILE_INPUTS) begin : g_tile_push
      assign push = in_valid[side] && in_ready[side][0];
    end else begin : g_node_push
      assign push = in_valid[side] && in_ready[side][in_qid[side]];
    end

    // Threshold checks
    // An entry is compared with its query's threshold as it arrives, the head
    // again in every cycle, and one slot by turns. The result is registered,
    // to keep the compare out of the pop loop. A drop then acts on a
    // threshold one cycle old, which is safe because a query's threshold only
    // falls.
    assign incoming_above = !incoming.marker && (incoming.score > threshold[incoming.qid]);
    assign head_above     = !head_entry.marker && (head_entry.score > threshold[head_entry.qid]);
    assign turn_above     = !slot[turn].marker && (slot[turn].score > threshold[slot[turn].qid]);

    always_comb begin
      refill_above = incoming_above;
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_oldest[i]) begin
          refill_above = slot_stale[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (to_head) begin
        head_stale <= incoming_above;
      end else if (head_remove && any_slot) begin
        head_stale <= refill_above;
      end else begin
        head_stale <= head_above;
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_write[i]) begin
          slot_stale[i] <= incoming_above;
        end else if (turn == TURN_W'(i)) begin
          slot_stale[i] <= slot_stale[i] || turn_above;
        end
      end
    end

    assign head_dead = head_stale || aborted[head_entry.qid];
    assign slot_dead = slot_stale;

    // Head and slot actions
    assign head[side]        = head_entry;
    assign head_action[side] = head_valid[side]
                            && (head_entry.marker || head_dead || eligible[head_entry.qid]);
    assign head_live[side]   = head_action[side] && !head_entry.marker && !head_dead;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot_check
      logic [SLOTS-1:0] older_same;

      for (genvar j = 0; j < SLOTS; j++) begin : g_before
        assign older_same[j] = (j != i) && slot_valid[j] && older[j][i] && (slot[j].qid == slot[i].qid);
      end

      assign slot_first[i]  = slot_valid[i] && (older_same == '0)
                           && !(head_valid[side] && (head_entry.qid == slot[i].qid));
      assign slot_action[i] = slot_first[i]
                           && (slot[i].marker || slot_dead[i] || aborted[slot[i].qid] || eligible[slot[i].qid]);
      assign slot_live[i]   = !slot[i].marker && !slot_dead[i] && !aborted[slot[i].qid];
    end

    // Oldest slot with an action, and oldest slot of all
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot_order
      logic [SLOTS-1:0] older_action;
      logic [SLOTS-1:0] older_valid;

      for (genvar j = 0; j < SLOTS; j++) begin : g_pair
        assign older_action[j] = (j != i) && slot_action[j] && older[j][i];
        assign older_valid[j]  = (j != i) && slot_valid[j] && older[j][i];
      end

      assign slot_chosen[i] = !head_action[side] && slot_action[i] && (older_action == '0);
      assign slot_oldest[i] = slot_valid[i] && (older_valid == '0);
    end

    assign any_slot = slot_valid != '0;

    // Front of the input: the head, or the oldest slot with an action while
    // the head has none. Entry 0 of the candidates is the head, entry 1 + i
    // slot i, and candidate_chosen marks the front among them.
    assign candidate[side][0]        = head_entry;
    assign candidate_chosen[side][0] = (slot_chosen == '0);
    for (genvar i = 0; i < SLOTS; i++) begin : g_candidate
      assign candidate[side][i + 1]        = slot[i];
      assign candidate_chosen[side][i + 1] = slot_chosen[i];
    end

    always_comb begin
      front_valid[side]   = head_live[side];
      front_head[side]    = 1'b1;
      action_drop[side]   = head_action[side] && !head_live[side];
      action_marker[side] = head_action[side] && head_entry.marker;
      action_qid[side]    = head_entry.qid;
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_chosen[i]) begin
          front_valid[side]   = slot_live[i];
          front_head[side]    = 1'b0;
          action_drop[side]   = !slot_live[i];
          action_marker[side] = slot[i].marker;
          action_qid[side]    = slot[i].qid;
        end
      end
    end

    // Removal: an end marker or a dead entry leaves at once, a live one when
    // it is sent
    assign remove      = action_drop[side] || send[side];
    assign head_remove = remove && front_head[side] && head_valid[side];
    assign slot_remove = slot_chosen & {SLOTS{remove}};

    // Refill and writes
    // The head refills from the oldest slot, or from the input when no slot
    // is in use. Any other arrival takes the lowest free slot, which the
    // registered credit guarantees.
    always_comb begin
      refill = incoming;
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_oldest[i]) begin
          refill = slot[i];
        end
      end
    end

    assign to_head = push && (!head_valid[side] || (head_remove && !any_slot));
    assign to_slot = push && !to_head;

    // The lowest free slot loads the input's entry whenever one is offered
    // while the head is in use, and becomes valid only if the entry is taken
    // and does not go to the head. The gate's enable so waits on neither
    // the removal nor the credit. Nothing that reads a free slot's data is
    // used.
    always_comb begin
      slot_free  = ~slot_valid;
      slot_write = '0;
      slot_load  = '0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (slot_free[i]) begin
          slot_write    = '0;
          slot_write[i] = to_slot;
          slot_load     = '0;
          slot_load[i]  = in_valid[side] && head_valid[side];
        end
      end
    end

    // The head loads through its own enable, not a clock gate. The enable
    // waits on the pick, and a gate's enable is due about 100 ps ahead of
    // the clock at its registers (run P19b).
    assign head_load = to_head || (head_remove && any_slot);

    always_ff @(posedge clk) begin
      if (head_load) begin
        head_entry <= any_slot ? refill : incoming;
      end
    end

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      logic   slot_clk;
      entry_t stored;

      tks_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_load[i]),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= incoming;
      end

      assign slot[i] = stored;
    end

    // Valid bits and age order
    // A written slot is younger than every slot in use. The slot that moves
    // to the head leaves its place.
    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[side] <= 1'b0;
        slot_valid       <= '0;
      end else begin
        head_valid[side] <= (head_valid[side] && !head_remove) || push || (head_remove && any_slot);
        for (int i = 0; i < SLOTS; i++) begin
          slot_valid[i] <= (slot_valid[i] && !slot_remove[i] && !(head_remove && slot_oldest[i]))
                        || slot_write[i];
        end
      end
    end

    // One register per pair of slots says whether the lower-numbered slot
    // holds the older entry.
    for (genvar i = 0; i < SLOTS; i++) begin : g_age
      for (genvar j = 0; j < SLOTS; j++) begin : g_pair
        if (i == j) begin : g_self
          assign older[i][j] = 1'b0;
        end else if (i < j) begin : g_lower
          logic lower_older;

          always_ff @(posedge clk) begin
            if (slot_write[j]) begin
              lower_older <= slot_valid[i];
            end else if (slot_write[i]) begin
              lower_older <= 1'b0;
            end
          end

          assign older[i][j] = lower_older;
        end else begin : g_upper
          assign older[i][j] = !g_age[j].g_pair[i].g_lower.lower_older;
        end
      end
    end

    // Credit
    // After this edge the input must have a free entry, and the last one is
    // kept for a query other than the one that fills the rest. The entries
    // are counted as if none left in this cycle, which keeps the pop out of
    // the ready's path, so a freed entry is offered one cycle later.
    always_comb begin
      keep_valid[0] = head_valid[side];
      keep_qid[0]   = head_entry.qid;
      for (int i = 0; i < SLOTS; i++) begin
        keep_valid[i + 1] = slot_valid[i];
        keep_qid[i + 1]   = slot[i].qid;
      end
      keep_valid[CAPACITY] = push;
      keep_qid[CAPACITY]   = incoming.qid;
    end

    always_comb begin
      total_next = '0;
      other_next = '0;
      for (int e = 0; e <= CAPACITY; e++) begin
        total_next = total_next + COUNT_W'(keep_valid[e]);
        for (int q = 0; q < NUM_QUERIES; q++) begin
          other_next[q] = other_next[q] || (keep_valid[e] && (keep_qid[e] != QID_W'(q)));
        end
      end
      for (int q = 0; q < NUM_QUERIES; q++) begin
        ready_next[q] = (total_next < COUNT_W'(PER_QUERY)) || ((total_next == COUNT_W'(PER_QUERY)) && other_next[q]);
      end
    end

    // A tile gets one ready bit, which is set for the query of the entry
    // that the tile offers in this cycle, since its next one is mostly of
    // the same block. Ready for that query means ready for any other once
    // the entry is taken. While the tile offers nothing, its query field is
    // stale, so the bit is set only when an entry of any query fits.
    if (TILE_INPUTS) begin : g_tile_ready
      always_ff @(posedge clk) begin
        if (reset) begin
          in_ready[side] <= '0;
        end else begin
          in_ready[side] <= {NUM_QUERIES{in_valid[side] ? ready_next[in_qid[side]]
                                                         : (total_next < COUNT_W'(PER_QUERY))}};
        end
      end
    end else begin : g_node_ready
      always_ff @(posedge clk) begin
        if (reset) begin
          in_ready[side] <= '0;
        end else begin
          in_ready[side] <= ready_next;
        end
      end
    end
  end

  // ===========================================================================
  // Compare and pop
  // ===========================================================================

  // Two heads go by the better key. A front that passed an older entry goes
  // by the upper byte of its score. The order among candidates does not
  // change the heap's result, and sending the better first only lowers the
  // threshold sooner. Every pair of candidates is compared from the
  // registers at the start of the cycle, and the fronts only select among
  // the results, so no compare waits on the credit ahead.
  assign head_better = {head[0].score, head[0].id} < {head[1].score, head[1].id};

  for (genvar a = 0; a < CAPACITY; a++) begin : g_better
    for (genvar b = 0; b < CAPACITY; b++) begin : g_pair
      if (a == 0 && b == 0) begin : g_heads
        assign better[a][b] = head_better;
      end else begin : g_upper
        assign better[a][b] = candidate[0][a].score[SCORE_W-1 -: 8] <= candidate[1][b].score[SCORE_W-1 -: 8];
      end
    end
  end

  always_comb begin
    front_better = 1'b0;
    for (int a = 0; a < CAPACITY; a++) begin
      for (int b = 0; b < CAPACITY; b++) begin
        front_better = front_better || (candidate_chosen[0][a] && candidate_chosen[1][b] && better[a][b]);
      end
    end
  end

  assign pick[0] = front_valid[0] && (!front_valid[1] || front_better);
  assign pick[1] = front_valid[1] && !pick[0];

  // End markers
  for (genvar q = 0; q < NUM_QUERIES; q++) begin : g_end
    assign end_ready[q]  = end_flag[0][q] && end_flag[1][q] && eligible[q];
    assign end_clear[q]  = marker_send && (marker_qid == QID_W'(q));
    assign end_set[0][q] = action_marker[0] && (action_qid[0] == QID_W'(q));
    assign end_set[1][q] = action_marker[1] && (action_qid[1] == QID_W'(q));
  end

  assign marker_send = (end_ready != '0) && out_space;

  always_comb begin
    marker_qid = '0;
    for (int q = NUM_QUERIES - 1; q >= 0; q--) begin
      if (end_ready[q]) begin
        marker_qid = QID_W'(q);
      end
    end
  end

  assign send = pick & {2{out_space && (end_ready == '0)}};

  always_ff @(posedge clk) begin
    if (reset) begin
      end_flag <= '0;
    end else begin
      end_flag[0] <= (end_flag[0] & ~end_clear) | end_set[0];
      end_flag[1] <= (end_flag[1] & ~end_clear) | end_set[1];
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  assign out_load = marker_send || (send != '0);

  // The sent entry is selected in one and-or level over all six candidates,
  // each by its input's pick and its own front mark.
  always_comb begin
    if (end_ready != '0) begin
      out_next = '{score: '0, id: '0, qid: marker_qid, marker: 1'b1};
    end else begin
      out_next = '0;
      for (int side = 0; side < 2; side++) begin
        for (int e = 0; e < CAPACITY; e++) begin
          out_next = out_next | (candidate[side][e] & {$bits(entry_t){pick[side] && candidate_chosen[side][e]}});
        end
      end
    end
  end

  tks_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry <= out_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (out_space) begin
      out_valid <= out_load;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Checks start at the first reset, since state before it is unknown
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_check_credit
    logic [NUM_QUERIES-1:0] filled;

    for (genvar q = 0; q < NUM_QUERIES; q++) begin : g_query
      logic [SLOTS-1:0] slot_of_query;

      for (genvar i = 0; i < SLOTS; i++) begin : g_slot
        assign slot_of_query[i] = g_input[side].slot_valid[i] && (g_input[side].slot[i].qid == QID_W'(q));
      end

      assign filled[q] = head_valid[side] && (head[side].qid == QID_W'(q)) && (slot_of_query == '1);
    end

    always_ff @(posedge clk) begin
      if (checks_armed && !reset) begin
        assert (filled == '0);
      end
    end
  end

  assign out_score = out_entry.score;
  assign out_id    = out_entry.id;
  assign out_qid   = out_entry.qid;
  assign out_end   = out_entry.marker;

endmodule
