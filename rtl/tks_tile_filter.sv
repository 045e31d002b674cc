// -----------------------------------------------------------------------------
// tks_tile_filter.sv : input register, threshold filter and row numbering
// -----------------------------------------------------------------------------

module tks_tile_filter
  import tks_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                accept,
  input  logic [NUM_LANES-1:0][SCORE_W-1:0]   in_score,
  input  logic [QID_W-1:0]                    in_qid,
  input  logic                                in_last,

  input  logic [NUM_QUERIES-1:0][SCORE_W-1:0] threshold,
  input  logic [NUM_QUERIES-1:0]              running,
  input  logic [NUM_QUERIES-1:0]              clearing,

  output logic                                drop,
  output logic                                idle_drop,
  output logic                                input_valid,

  output logic                                filter_valid,
  input  logic                                sorter_ready,
  output logic [NUM_LANES-1:0][SCORE_W-1:0]   filter_score,
  output logic [NUM_LANES-1:0]                filter_dead,
  output logic [ROW_W-1:0]                    filter_row,
  output logic [QID_W-1:0]                    filter_qid,
  output logic                                filter_last
);

  logic [NUM_LANES-1:0][SCORE_W-1:0] input_score;
  logic [QID_W-1:0]                  input_qid;
  logic [NUM_QUERIES-1:0]            input_query;
  logic                              input_last;
  logic [ROW_W-1:0]                  input_row;
  logic                              input_running;
  logic                              input_clk;

  logic [SCORE_W-1:0]                beat_threshold;
  logic                              beat_clearing;
  logic [NUM_LANES-1:0]              beat_dead;
  logic                              beat_empty;
  logic                              filter_ready;
  logic                              input_move;
  logic                              input_leave;
  logic                              filter_clk;

  logic [NUM_QUERIES-1:0][ROW_W-1:0] row_count;

  // ===========================================================================
  // T0 input register
  // ===========================================================================

  tks_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  // The row and the run state are taken as the beat arrives, so the row
  // counters stay off the drop decision.
  always_ff @(posedge input_clk) begin
    input_score   <= in_score;
    input_qid     <= in_qid;
    input_query   <= NUM_QUERIES'(1) << in_qid;
    input_last    <= in_last;
    input_row     <= row_count[in_qid];
    input_running <= running[in_qid];
  end

  // Row count per query
  for (genvar q = 0; q < NUM_QUERIES; q++) begin : g_row
    always_ff @(posedge clk) begin
      if (reset || !running[q]) begin
        row_count[q] <= '0;
      end else if (accept && (in_qid == QID_W'(q))) begin
        row_count[q] <= in_last ? '0 : row_count[q] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept || (input_valid && !input_leave);
    end
  end

  // ===========================================================================
  // Filter
  // ===========================================================================

  // Query select
  // The tag is also held one-hot, so the threshold select is a single AND-OR
  // level ahead of the compares.
  always_comb begin
    beat_threshold = '0;
    beat_clearing  = 1'b0;
    for (int q = 0; q < NUM_QUERIES; q++) begin
      beat_threshold = beat_threshold | (threshold[q] & {SCORE_W{input_query[q]}});
      beat_clearing  = beat_clearing | (clearing[q] & input_query[q]);
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    assign beat_dead[l] = beat_clearing || (input_score[l] > beat_threshold);
  end

  // Drop and move
  // A dropped beat leaves T0 whatever the state ahead. A last beat always goes
  // on, because it carries the end token of its query.
  assign beat_empty   = &beat_dead && !input_last;
  assign idle_drop    = input_valid && !input_running;
  assign drop         = input_valid && (!input_running || beat_empty);
  assign filter_ready = !filter_valid || sorter_ready;
  assign input_move   = input_valid && !drop && filter_ready;
  assign input_leave  = drop || input_move;

  // ===========================================================================
  // T1 filter register
  // ===========================================================================

  tks_clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (input_move),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    filter_score <= input_score;
    filter_dead  <= beat_dead;
    filter_row   <= input_row;
    filter_qid   <= input_qid;
    filter_last  <= input_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= input_move || (filter_valid && !sorter_ready);
    end
  end

`ifndef SYNTHESIS
  // A random start can hold the reset low for the first cycles, before the
  // first reset has arrived, so the checks wait until one has been seen.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // No credited beat lost
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!accept || !input_valid || input_leave);
    end
  end
`endif

endmodule
