// -----------------------------------------------------------------------------
// tks_merge_node.sv : two-way merge node with per-query end flags
// -----------------------------------------------------------------------------

module tks_merge_node
  import tks_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // query state
  input  logic                        thr_valid,
  input  logic [QID_W-1:0]            thr_qid,
  input  logic [SCORE_W-1:0]          thr_score,
  input  logic [NUM_QUERIES-1:0]      query_abort,
  input  logic [NUM_QUERIES-1:0]      query_hold,
  input  logic [NUM_QUERIES-1:0]      query_want,

  // input streams
  input  logic [1:0]                  in_valid,
  output logic [1:0]                  in_ready,
  input  logic [1:0][SCORE_W-1:0]     in_score,
  input  logic [1:0][ID_W-1:0]        in_id,
  input  logic [1:0][QID_W-1:0]       in_qid,
  input  logic [1:0]                  in_end,

  // output stream
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [SCORE_W-1:0]          out_score,
  output logic [ID_W-1:0]             out_id,
  output logic [QID_W-1:0]            out_qid,
  output logic                        out_end
);

  typedef struct packed {
    logic [SCORE_W-1:0] score;
    logic [ID_W-1:0]    id;
    logic [QID_W-1:0]   qid;
    logic               marker;
  } entry_t;

  logic [NUM_QUERIES-1:0][SCORE_W-1:0] threshold;
  logic [NUM_QUERIES-1:0]              aborted;
  logic [NUM_QUERIES-1:0]              held;
  logic [NUM_QUERIES-1:0]              wanted;

  entry_t [1:0]                        incoming;
  entry_t [1:0]                        head;
  logic   [1:0]                        head_valid;
  logic   [1:0]                        tail_valid;
  logic   [1:0]                        push;
  logic   [1:0]                        pop;
  logic   [1:0]                        pop_tail;
  entry_t [1:0]                        tail;
  entry_t [1:0]                        front;
  logic   [1:0]                        tail_above_threshold;
  logic   [1:0]                        tail_live;
  logic   [1:0]                        use_tail;
  logic   [1:0]                        front_ready;
  logic   [1:0]                        front_want;
  logic   [1:0]                        head_load;
  logic   [1:0]                        tail_load;
  logic   [1:0]                        tail_valid_next;

  logic   [1:0]                        refill_above;
  logic   [1:0]                        head_above;
  logic   [1:0]                        head_above_threshold;
  logic   [1:0]                        head_marker;
  logic   [1:0]                        head_fail;
  logic   [1:0]                        head_live;
  logic   [1:0]                        head_ready;
  logic   [1:0][1:0]                   better;
  logic                                first_better;
  logic   [1:0]                        pick;
  logic   [1:0]                        send;

  logic   [1:0][NUM_QUERIES-1:0]       end_flag;
  logic   [1:0][NUM_QUERIES-1:0]       end_set;
  logic   [NUM_QUERIES-1:0]            end_both;
  logic   [NUM_QUERIES-1:0]            end_ready;
  logic   [NUM_QUERIES-1:0]            end_clear;
  logic   [QID_W-1:0]                  marker_qid;
  logic                                marker_send;

  logic                                out_space;
  logic                                out_load;
  logic                                out_clk;
  entry_t                              out_next;
  entry_t                              out_entry;

  // ===========================================================================
  // Query thresholds and aborts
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

  // Each node keeps its own copy of the heap queues' state, so that the
  // long wire from the issue stage ends at a register.
  always_ff @(posedge clk) begin
    if (reset) begin
      aborted <= '0;
      held    <= '0;
      wanted  <= '0;
    end else begin
      aborted <= query_abort;
      held    <= query_hold;
      wanted  <= query_want;
    end
  end

  // ===========================================================================
  // Input buffers
  // ===========================================================================

  // The head is always entry 0 and feeds the compare directly, so a pop
  // refills it from the tail or from the input.
  for (genvar side = 0; side < 2; side++) begin : g_input
    logic   head_clk;
    logic   tail_clk;
    entry_t head_entry;
    entry_t tail_entry;
    entry_t refill;

    assign incoming[side] = '{score: in_score[side], id: in_id[side], qid: in_qid[side], marker: in_end[side]};
    assign refill         = tail_valid[side] ? tail_entry : incoming[side];
    assign push[side]     = in_valid[side] && in_ready[side];

    assign head_load[side]       = (push[side] && (!head_valid[side] || pop[side])) || (pop[side] && tail_valid[side]);
    assign tail_load[side]       = push[side] && head_valid[side] && !pop[side];
    assign tail_valid_next[side] = (tail_valid[side] && !pop[side] && !pop_tail[side]) || tail_load[side];

    tks_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load[side]),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    tks_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (tail_load[side]),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head_entry <= refill;
    end

    always_ff @(posedge tail_clk) begin
      tail_entry <= incoming[side];
    end

    assign head[side] = head_entry;
    assign tail[side] = tail_entry;

    // Register the threshold compare to keep it out of the pop loop. A drop
    // then acts on a threshold one cycle old, which is safe because a query's
    // threshold only falls.
    assign refill_above[side] = refill.score > threshold[refill.qid];
    assign head_above[side]   = head_entry.score > threshold[head_entry.qid];

    always_ff @(posedge clk) begin
      head_above_threshold[side] <= head_load[side] ? refill_above[side] : head_above[side];
      tail_above_threshold[side] <= tail_load[side] ? (incoming[side].score > threshold[incoming[side].qid])
                                                    : (tail_entry.score > threshold[tail_entry.qid]);
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[side] <= 1'b0;
        tail_valid[side] <= 1'b0;
        in_ready[side]   <= 1'b0;
      end else begin
        head_valid[side] <= (head_valid[side] && !pop[side]) || push[side] || tail_valid[side];
        tail_valid[side] <= tail_valid_next[side];
        in_ready[side]   <= !tail_valid_next[side];
      end
    end
  end

  // ===========================================================================
  // Compare and pop
  // ===========================================================================

  // Head and tail checks. A live head of a held query waits, and a live tail
  // of a query that is not held goes past it, so that a query whose queue at
  // the heap is full does not stop the others.
  for (genvar side = 0; side < 2; side++) begin : g_check
    assign head_marker[side] = head_valid[side] && head[side].marker;
    assign head_fail[side]   = head_valid[side] && !head[side].marker && (head_above_threshold[side] || aborted[head[side].qid]);
    assign head_live[side]   = head_valid[side] && !head[side].marker && !head_fail[side];
    assign head_ready[side]  = head_live[side] && !held[head[side].qid];
    assign tail_live[side]   = tail_valid[side] && !tail[side].marker && !tail_above_threshold[side] && !aborted[tail[side].qid];
    assign use_tail[side]    = head_live[side] && held[head[side].qid] && tail_live[side] && !held[tail[side].qid];
    assign front[side]       = use_tail[side] ? tail[side] : head[side];
    assign front_ready[side] = head_ready[side] || use_tail[side];
    assign front_want[side]  = front_ready[side] && wanted[front[side].qid];
  end

  // The four compares run beside the choice of head or tail. A wanted query
  // goes first, and the better key between two of the same kind.
  for (genvar first = 0; first < 2; first++) begin : g_first
    for (genvar second = 0; second < 2; second++) begin : g_second
      entry_t first_entry;
      entry_t second_entry;

      assign first_entry           = first  ? tail[0] : head[0];
      assign second_entry          = second ? tail[1] : head[1];
      assign better[first][second] = {first_entry.score, first_entry.id} < {second_entry.score, second_entry.id};
    end
  end

  assign first_better = better[use_tail[0]][use_tail[1]];

  assign pick[0] = front_ready[0]
                && (!front_ready[1] || (front_want[0] && !front_want[1]) || ((front_want[0] == front_want[1]) && first_better));
  assign pick[1] = front_ready[1] && !pick[0];

  // End markers
  assign end_both    = end_flag[0] & end_flag[1];
  assign end_ready   = end_both & ~held;
  assign marker_send = (end_ready != '0) && out_space;

  always_comb begin
    marker_qid = '0;
    for (int q = NUM_QUERIES - 1; q >= 0; q--) begin
      if (end_ready[q]) begin
        marker_qid = QID_W'(q);
      end
    end
  end

  // Pops
  assign out_space = !out_valid || out_ready;
  assign send      = pick & {2{out_space && (end_ready == '0)}};
  assign pop       = head_marker | head_fail | (send & ~use_tail);
  assign pop_tail  = send & use_tail;

  // ===========================================================================
  // End flags
  // ===========================================================================

  for (genvar q = 0; q < NUM_QUERIES; q++) begin : g_end
    assign end_clear[q]  = marker_send && (marker_qid == QID_W'(q));
    assign end_set[0][q] = head_marker[0] && (head[0].qid == QID_W'(q));
    assign end_set[1][q] = head_marker[1] && (head[1].qid == QID_W'(q));
  end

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

  always_comb begin
    if (end_ready != '0) begin
      out_next = '{score: '0, id: '0, qid: marker_qid, marker: 1'b1};
    end else if (pick[0]) begin
      out_next = front[0];
    end else begin
      out_next = front[1];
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

  assign out_score = out_entry.score;
  assign out_id    = out_entry.id;
  assign out_qid   = out_entry.qid;
  assign out_end   = out_entry.marker;

endmodule
