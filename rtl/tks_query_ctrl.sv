// -----------------------------------------------------------------------------
// tks_query_ctrl.sv : query states, commands and drain order
// -----------------------------------------------------------------------------

module tks_query_ctrl
  import tks_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  input  logic [NUM_QUERIES-1:0]              start_toggle,
  input  logic [NUM_QUERIES-1:0]              abort_toggle,
  input  logic                                cfg_reset,

  input  logic                                operation_valid,
  input  logic [QID_W-1:0]                    operation_qid,
  input  logic                                operation_start,
  input  logic [K_W-1:0]                      operation_k,
  input  logic                                end_taken,
  input  logic [QID_W-1:0]                    end_qid,
  input  logic                                pop_issued,
  input  logic [NUM_QUERIES-1:0]              busy,
  input  logic                                result_space,
  input  logic                                last_taken,

  output logic [NUM_QUERIES-1:0]              running,
  output logic [NUM_QUERIES-1:0]              aborting,
  output logic [NUM_QUERIES-1:0]              start_wanted,
  output logic [NUM_QUERIES-1:0]              pop_wanted,
  output logic                                pop_last,

  output logic [NUM_QUERIES-1:0]              query_run,
  output logic [NUM_QUERIES-1:0]              query_abort,
  output logic [NUM_QUERIES-1:0][2:0]         query_status
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    RUNNING  = 2'd1,
    ABORTING = 2'd2,
    DRAINING = 2'd3
  } state_t;

  state_t [NUM_QUERIES-1:0]             state;
  state_t [NUM_QUERIES-1:0]             state_next;
  logic   [NUM_QUERIES-1:0]             pending;
  logic   [NUM_QUERIES-1:0]             pending_next;
  logic   [NUM_QUERIES-1:0][K_W-1:0]    k;

  logic   [NUM_QUERIES-1:0]             start_copy;
  logic   [NUM_QUERIES-1:0]             abort_copy;
  logic                                 quiet;
  logic                                 acting;
  logic   [NUM_QUERIES-1:0]             start_event;
  logic   [NUM_QUERIES-1:0]             abort_event;
  logic   [NUM_QUERIES-1:0]             started;
  logic   [NUM_QUERIES-1:0]             ended;
  logic   [NUM_QUERIES-1:0]             drained;

  logic   [NUM_QUERIES-1:0][QID_W-1:0]  order;
  logic   [QID_W-1:0]                   order_write;
  logic   [QID_W-1:0]                   order_read;
  logic   [QID_W:0]                     order_count;
  logic                                 order_push;
  logic                                 order_pop;
  logic   [QID_W-1:0]                   head;
  logic   [NUM_QUERIES-1:0]             head_select;
  logic   [QID_W-1:0]                   read_next;
  logic   [QID_W-1:0]                   head_next;
  logic   [K_W-1:0]                     head_k;
  logic   [K_W-1:0]                     pops;
  logic                                 last_seen;
  logic                                 draining_head;
  logic                                 pops_done;
  logic                                 pops_remaining;
  logic                                 pops_remaining_next;

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  // The copies follow the toggles in every cycle. A change counts outside the core
  // reset and the cycle after either reset. The register file still takes a write
  // at the cfg edge where its reset rises, so a change in the first cycle of the
  // cfg reset is a command, and the toggles' clear one cfg edge later falls in the
  // quiet cycles.
  always_ff @(posedge clk) begin
    start_copy <= start_toggle;
    abort_copy <= abort_toggle;
    quiet      <= reset || cfg_reset;
  end

  assign acting      = !reset && !quiet;
  assign start_event = acting ? (start_toggle ^ start_copy) : '0;
  assign abort_event = acting ? (abort_toggle ^ abort_copy) : '0;

  // ---------------------------------------------------------------------------
  // Query states
  // ---------------------------------------------------------------------------

  for (genvar q = 0; q < NUM_QUERIES; q++) begin : g_query
    assign started[q] = operation_valid && operation_start && (operation_qid == q);
    assign ended[q]   = end_taken && (end_qid == q);
    assign drained[q] = pops_done && last_seen && (head == q) && !busy[q];

    always_comb begin
      state_next[q] = state[q];
      case (state[q])
        IDLE: begin
          if (started[q]) begin
            state_next[q] = RUNNING;
          end
        end
        RUNNING: begin
          if (ended[q]) begin
            state_next[q] = DRAINING;
          end else if (abort_event[q]) begin
            state_next[q] = ABORTING;
          end
        end
        ABORTING: begin
          if (ended[q]) begin
            state_next[q] = IDLE;
          end
        end
        DRAINING: begin
          if (drained[q]) begin
            state_next[q] = IDLE;
          end
        end
        default: begin
          state_next[q] = IDLE;
        end
      endcase
    end

    // A start stays pending until its slot reaches the heap
    assign pending_next[q] = (pending[q] && !started[q]) || start_event[q];

    assign running[q]      = state[q] == RUNNING;
    assign aborting[q]     = state[q] == ABORTING;
    assign start_wanted[q] = (state[q] == IDLE) && pending[q];
    assign pop_wanted[q]   = pops_remaining && head_select[q] && result_space;

    always_ff @(posedge clk) begin
      if (reset) begin
        state[q]        <= IDLE;
        pending[q]      <= 1'b0;
        query_run[q]    <= 1'b0;
        query_abort[q]  <= 1'b0;
        query_status[q] <= '0;
      end else begin
        state[q]        <= state_next[q];
        pending[q]      <= pending_next[q];
        query_run[q]    <= (state_next[q] == RUNNING) || (state_next[q] == ABORTING);
        query_abort[q]  <= state_next[q] == ABORTING;
        query_status[q] <= {pending_next[q], state_next[q]};
      end
    end

    // k of the query, taken when its start reaches the heap
    always_ff @(posedge clk) begin
      if (started[q]) begin
        k[q] <= operation_k;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain order
  // ---------------------------------------------------------------------------

  assign order_push = end_taken && (state[end_qid] == RUNNING);
  assign order_pop  = |drained;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= order_read + 1'b1;
      end
      order_count <= order_count + (QID_W+1)'(order_push) - (QID_W+1)'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order[order_write] <= end_qid;
    end
  end

  assign draining_head = order_count != '0;
  assign head          = order[order_read];
  assign head_k        = k[head];

  // Head, one-hot
  // The register is loaded with the order entry that becomes the head, so that the
  // issue choice sees one gate per query.
  assign read_next = order_read + QID_W'(order_pop);
  assign head_next = (order_push && (order_write == read_next)) ? end_qid : order[read_next];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_select <= '0;
    end else begin
      for (int q = 0; q < NUM_QUERIES; q++) begin
        head_select[q] <= head_next == QID_W'(q);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pops of the query at the head
  // ---------------------------------------------------------------------------

  assign pops_done = draining_head && !pops_remaining;
  assign pop_last  = pops == (head_k - 1'b1);

  always_ff @(posedge clk) begin
    if (reset) begin
      pops      <= '0;
      last_seen <= 1'b0;
    end else if (order_pop) begin
      pops      <= '0;
      last_seen <= 1'b0;
    end else begin
      if (pop_issued) begin
        pops <= pops + 1'b1;
      end
      if (last_taken) begin
        last_seen <= 1'b1;
      end
    end
  end

  // Pops remaining at the head, one cycle ahead
  // The flag is computed from registers and chosen by the late pop_issued, which
  // keeps the compare of pops with k out of the issue loop. A new head always has
  // pops at zero and k of at least one.
  always_comb begin
    if (order_pop) begin
      pops_remaining_next = (order_count != (QID_W+1)'(1)) || order_push;
    end else if (!draining_head) begin
      pops_remaining_next = order_push;
    end else if (pop_issued) begin
      pops_remaining_next = !pop_last;
    end else begin
      pops_remaining_next = pops_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pops_remaining <= 1'b0;
    end else begin
      pops_remaining <= pops_remaining_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checks start at the first reset, since state before it is unknown
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(order_push && (order_count == (QID_W+1)'(NUM_QUERIES))));
      assert ((drained & (drained - 1'b1)) == '0);
      assert (!(last_taken && !draining_head));
      assert (pops_remaining == (draining_head && (pops != head_k)));
      assert (!draining_head || (head_select == (NUM_QUERIES'(1) << head)));
      for (int q = 0; q < NUM_QUERIES; q++) begin
        assert (!(started[q] && (state[q] != IDLE)));
        assert (!(ended[q] && (state[q] != RUNNING) && (state[q] != ABORTING)));
        assert (!(ended[q] && (state[q] == ABORTING) && busy[q]));
      end
    end
  end

endmodule
