// -----------------------------------------------------------------------------
// tks_tile.sv : sorter tile, one bank from filter to sorted stream
// -----------------------------------------------------------------------------

module tks_tile
  import tks_pkg::*;
#(
  parameter int BLOCK_DEPTH = TILE_BLOCK_DEPTH
) (
  input  logic [127:0] in_score,
  input  logic [1:0]   in_qid,
  input  logic         in_valid,
  input  logic         in_last,
  output logic         in_credit,
  output logic         in_nocredit,
  output logic         in_idle,
  input  logic [15:0]  thr_score,
  input  logic [1:0]   thr_qid,
  input  logic         thr_valid,
  input  logic [3:0]   qrun,
  input  logic [3:0]   qclear,
  input  logic [2:0]   bank_id,

  output logic [15:0]  out_score,
  output logic [23:0]  out_id,
  output logic [1:0]   out_qid,
  output logic         out_end,
  output logic         out_valid,
  input  logic         out_ready,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  // Scan chains are stitched into the netlist after floorplan.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out
);

  localparam int CREDITS = 8 + BLOCK_DEPTH;
  localparam int KEY     = 1 + SCORE_W + 3;

  logic                                reset;

  logic [NUM_QUERIES-1:0][SCORE_W-1:0] threshold;
  logic [NUM_QUERIES-1:0]              running;
  logic [NUM_QUERIES-1:0]              clearing;

  logic                                accept;
  logic                                drop;
  logic                                idle_drop;
  logic [3:0]                          owed;
  logic                                granted;
  logic [3:0]                          outstanding;

  logic                                input_valid;
  logic                                filter_valid;
  logic                                filter_ready;
  logic [NUM_LANES-1:0][SCORE_W-1:0]   filter_score;
  logic [NUM_LANES-1:0]                filter_dead;
  logic [ROW_W-1:0]                    filter_row;
  logic [QID_W-1:0]                    filter_qid;
  logic                                filter_last;

  logic                                sorted_valid;
  logic                                sorted_ready;
  logic [NUM_LANES-1:0][KEY-1:0]       sorted_key;
  logic [ROW_W-1:0]                    sorted_row;
  logic [QID_W-1:0]                    sorted_qid;
  logic                                sorted_last;
  logic [5:0]                          stage_valid;

  logic                                head_valid;
  logic                                pop;
  logic [NUM_LANES-1:0][KEY-1:0]       head_key;
  logic [ROW_W-1:0]                    head_row;
  logic [QID_W-1:0]                    head_qid;
  logic                                head_last;
  logic [2:0]                          buffer_count;

  assign scan_out = '0;

  // Reset register
  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  // ===========================================================================
  // Thresholds, credits and filter
  // ===========================================================================

  tks_tile_threshold u_threshold (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .thr_score (thr_score),
    .thr_qid   (thr_qid),
    .thr_valid (thr_valid),
    .qrun      (qrun),
    .qclear    (qclear),
    .threshold (threshold),
    .running   (running),
    .clearing  (clearing)
  );

  tks_tile_credit #(
    .CREDITS (CREDITS)
  ) u_credit (
    .clk         (core_clk),
    .reset       (reset),
    .in_valid    (in_valid),
    .accept      (accept),
    .drop        (drop),
    .pop         (pop),
    .in_credit   (in_credit),
    .in_nocredit (in_nocredit),
    .owed        (owed),
    .granted     (granted),
    .outstanding (outstanding)
  );

  tks_tile_filter u_filter (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .accept       (accept),
    .in_score     (in_score),
    .in_qid       (in_qid),
    .in_last      (in_last),
    .threshold    (threshold),
    .running      (running),
    .clearing     (clearing),
    .drop         (drop),
    .idle_drop    (idle_drop),
    .input_valid  (input_valid),
    .filter_valid (filter_valid),
    .sorter_ready (filter_ready),
    .filter_score (filter_score),
    .filter_dead  (filter_dead),
    .filter_row   (filter_row),
    .filter_qid   (filter_qid),
    .filter_last  (filter_last)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      in_idle <= 1'b0;
    end else begin
      in_idle <= idle_drop;
    end
  end

  // ===========================================================================
  // Sorter and block buffer
  // ===========================================================================

  tks_bitonic_sorter #(
    .KEY (KEY)
  ) u_sorter (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .valid_in    (filter_valid),
    .ready_out   (filter_ready),
    .score_in    (filter_score),
    .dead_in     (filter_dead),
    .row_in      (filter_row),
    .qid_in      (filter_qid),
    .last_in     (filter_last),
    .valid_out   (sorted_valid),
    .ready_in    (sorted_ready),
    .key_out     (sorted_key),
    .row_out     (sorted_row),
    .qid_out     (sorted_qid),
    .last_out    (sorted_last),
    .stage_valid (stage_valid)
  );

  tks_tile_buffer #(
    .BLOCK_DEPTH (BLOCK_DEPTH),
    .KEY         (KEY)
  ) u_buffer (
    .clk        (core_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .valid_in   (sorted_valid),
    .ready_out  (sorted_ready),
    .key_in     (sorted_key),
    .row_in     (sorted_row),
    .qid_in     (sorted_qid),
    .last_in    (sorted_last),
    .head_valid (head_valid),
    .pop        (pop),
    .head_key   (head_key),
    .head_row   (head_row),
    .head_qid   (head_qid),
    .head_last  (head_last),
    .count      (buffer_count)
  );

  // ===========================================================================
  // Output stage
  // ===========================================================================

  tks_tile_output #(
    .KEY (KEY)
  ) u_output (
    .clk        (core_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .bank_id    (bank_id),
    .threshold  (threshold),
    .clearing   (clearing),
    .head_valid (head_valid),
    .pop        (pop),
    .head_key   (head_key),
    .head_row   (head_row),
    .head_qid   (head_qid),
    .head_last  (head_last),
    .out_score  (out_score),
    .out_id     (out_id),
    .out_qid    (out_qid),
    .out_end    (out_end),
    .out_valid  (out_valid),
    .out_ready  (out_ready)
  );

  // ===========================================================================
  // Assertions
  // ===========================================================================

  logic [4:0] held;

  always_comb begin
    held = 5'(input_valid) + 5'(filter_valid) + 5'(buffer_count);
    for (int s = 0; s < 6; s++) begin
      held = held + 5'(stage_valid[s]);
    end
  end

`ifndef SYNTHESIS
  // Every credit is a beat in storage, owed, on the credit output, on its way
  // to the bank, or held by the bank. The counters are unknown until the first
  // reset has reached them, and a random start can hold the reset low for the
  // first cycles, so the check waits until a reset has been seen.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge core_clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && !reset && reset_seen) begin
      assert (BLOCK_DEPTH >= 2 && BLOCK_DEPTH <= 6);
      assert (held <= 5'(CREDITS));
      assert (held + 5'(owed) + 5'(in_credit) + 5'(granted) + 5'(outstanding) == 5'(CREDITS));
    end
  end
`endif

endmodule
