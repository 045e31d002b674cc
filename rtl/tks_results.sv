// -----------------------------------------------------------------------------
// tks_results.sv : result FIFO and results stream registers
// -----------------------------------------------------------------------------

module tks_results
  import tks_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               reserve,
  output logic               space,

  input  logic               popped_valid,
  input  logic [QID_W-1:0]   popped_qid,
  input  logic [KEY_W-1:0]   popped_key,
  input  logic               popped_real,
  input  logic               popped_last,

  output logic               res_valid,
  input  logic               res_ready,
  output logic               res_last,
  output logic [QID_W-1:0]   res_qid,
  output logic [SCORE_W-1:0] res_score,
  output logic [ID_W-1:0]    res_id,
  output logic               last_taken
);

  // DEPTH places, one of them the output register
  localparam int STORE     = DEPTH - 1;
  localparam int POINTER_W = $clog2(STORE);
  localparam int COUNT_W   = $clog2(DEPTH + 1);
  localparam int ENTRY_W   = 1 + QID_W + KEY_W;

  logic                           push;
  logic                           release_place;
  logic                           taken;
  logic                           load;
  logic [ENTRY_W-1:0]             push_entry;
  logic [STORE-1:0][ENTRY_W-1:0]  entry;
  logic [POINTER_W-1:0]           write_pointer;
  logic [POINTER_W-1:0]           read_pointer;
  logic [COUNT_W-1:0]             occupied;
  logic [COUNT_W-1:0]             free;
  logic [COUNT_W-1:0]             free_kept;

  // Popped entry
  // Only real entries are sent, and the last pop of a query with none sends the
  // sentinel, whose ID no candidate can carry.
  assign push          = popped_valid && (popped_real || popped_last);
  assign release_place = popped_valid && !push;
  assign push_entry    = popped_real ? {popped_last, popped_qid, popped_key}
                                     : {popped_last, popped_qid, SCORE_NONE, ID_NONE};

  // Places reserved at issue
  // A pop is issued only while a place is free, and its place is given back when its
  // entry leaves the stream or when it carries no result. The count and its flag are
  // computed without the reservation and then chosen by it, because the reservation
  // comes late from the issue choice.
  assign taken     = res_valid && res_ready;
  assign free_kept = free + COUNT_W'(release_place) + COUNT_W'(taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      free  <= COUNT_W'(DEPTH);
      space <= 1'b1;
    end else if (reserve) begin
      free  <= free_kept - 1'b1;
      space <= free_kept != COUNT_W'(1);
    end else begin
      free  <= free_kept;
      space <= free_kept != '0;
    end
  end

  // Store
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupied      <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      occupied <= occupied + COUNT_W'(push) - COUNT_W'(load);
    end
  end

  for (genvar e = 0; e < STORE; e++) begin : g_entry
    logic               gated_clk;
    logic [ENTRY_W-1:0] stored;

    tks_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == e)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_entry;
    end

    assign entry[e] = stored;
  end

  // Output register
  assign load = (occupied != '0) && (!res_valid || res_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= load || (res_valid && !res_ready);
    end
  end

  // The output register loads through its own enable, not a clock gate. Since
  // load follows res_ready, a gate there would take the port into a gate
  // enable whose clock runs well ahead of the port registers' clock.
  always_ff @(posedge clk) begin
    if (load) begin
      {res_last, res_qid, res_score, res_id} <= entry[read_pointer];
    end
  end

  assign last_taken = taken && res_last;

  // Checks start at the first reset, since state before it is unknown
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(reserve && !space));
      assert (space == (free != '0));
      assert (!(push && (occupied == COUNT_W'(STORE)) && !load));
    end
  end

endmodule
