// -----------------------------------------------------------------------------
// tks_bank.sv : bank model with credit count and beat generator
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tks_bank #(
  parameter int BANK    = 0,
  parameter int CREDITS = 12
) (
  input  logic              core_clk,
  input  logic              core_rst_n,

  output logic [127:0]      score,
  output logic [1:0]        qid,
  output logic              valid,
  output logic              last,
  input  logic              credit,
  input  logic [15:0]       thr,
  input  logic [1:0]        thr_qid,
  input  logic              thr_valid,

  input  logic [3:0][7:0]   launch,
  input  logic [3:0][31:0]  seed,
  input  logic [3:0][17:0]  rows,
  input  logic [3:0][15:0]  mask,
  input  logic [3:0][7:0]   pattern,
  input  logic [3:0][15:0]  band_base,
  input  logic [3:0][15:0]  band_gap,
  input  logic [3:0][7:0]   band_lanes,
  input  logic              send_enable,
  input  logic [7:0]        gap_percent,
  input  logic              mix_random,
  input  logic              mix_pointer,
  input  logic [31:0]       mix_seed,
  input  logic              bank_filter,
  input  logic [7:0]        nocredit_request,
  input  logic [1:0]        nocredit_tag,
  input  logic              nocredit_last,
  input  logic [7:0]        direct_request,
  input  logic [127:0]      direct_score,
  input  logic [1:0]        direct_tag,
  input  logic              direct_last,

  output logic [3:0]        busy,
  output logic [3:0][17:0]  rows_sent,
  output int                credits,
  output int                beats_sent,
  output int                error_count
);

  localparam logic [7:0] PATTERN_LAST_DEAD = 8'h01;
  localparam logic [7:0] PATTERN_ALTERNATE = 8'h02;
  localparam logic [7:0] PATTERN_DESCEND   = 8'h04;
  localparam logic [7:0] PATTERN_MAX       = 8'h08;
  localparam logic [7:0] PATTERN_BAND      = 8'h10;
  localparam logic [7:0] PATTERN_FALLING   = 8'h20;

  // ---------------------------------------------------------------------------
  // Generator, identical to the reference model
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] stream_state(logic [31:0] stream_seed);
    logic [31:0] state;
    state = stream_seed ^ (32'h9E3779B9 * (BANK + 1));
    if (state == 0) begin
      state = 1;
    end
    for (int i = 0; i < 4; i++) begin
      state = xorshift32(state);
    end
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Stream state per tag
  // ---------------------------------------------------------------------------

  logic [3:0][7:0]  launch_seen;
  logic [31:0]      state       [4];
  logic [17:0]      row         [4];
  logic [17:0]      row_count   [4];
  logic [15:0]      score_mask  [4];
  logic [7:0]       score_form  [4];
  logic [15:0]      tag_base    [4];
  logic [15:0]      tag_gap     [4];
  logic [7:0]       tag_lanes   [4];
  logic [15:0]      bank_thr    [4];
  logic [7:0]       nocredit_seen;
  logic [7:0]       direct_seen;
  logic [31:0]      gap_state;
  logic [31:0]      mix_state;
  logic [31:0]      mix_seed_seen;
  int               next_tag;
  int               pointer;

  initial begin
    valid = 1'b0;
    last = 1'b0;
    qid = '0;
    score = '0;
    busy = '0;
    credits = 0;
    beats_sent = 0;
    error_count = 0;
    gap_state = 32'h2545F491 ^ (BANK * 32'h01000193);
    mix_state = 32'h5BD1E995 ^ (BANK * 32'h9E3779B9);
    mix_seed_seen = '0;
    next_tag = 0;
    pointer = 0;
    for (int t = 0; t < 4; t++) begin
      rows_sent[t] = '0;
    end
  end

  task automatic report(string text);
    error_count++;
    if (error_count <= 10) begin
      $display("BENCH FAIL: %0t bank%0d %s", $time, BANK, text);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Beat builder
  // ---------------------------------------------------------------------------

  task automatic build_beat(int t, output logic [127:0] beat, output logic beat_last);
    logic [15:0] lane_score [8];
    logic [31:0] x;
    logic [15:0] value;
    x = state[t];
    for (int j = 0; j < 4; j++) begin
      x = xorshift32(x);
      lane_score[2*j]   = x[15:0];
      lane_score[2*j+1] = x[31:16];
    end
    state[t] = x;
    beat_last = (row[t] == row_count[t] - 1);
    for (int lane = 0; lane < 8; lane++) begin
      value = lane_score[lane] & score_mask[t];
      if ((score_form[t] & PATTERN_DESCEND) != 0) begin
        value = 16'hF000 - 16'(row[t] * 16) + {12'h0, lane_score[lane][3:0]};
      end
      if ((score_form[t] & PATTERN_FALLING) != 0) begin
        value = 16'hF000 - 16'(row[t] * 8) - 16'(lane);
      end
      if ((score_form[t] & PATTERN_BAND) != 0) begin
        value = tag_base[t] + (lane_score[lane] & score_mask[t]);
        if (tag_lanes[t][lane]) begin
          value = value + tag_gap[t];
        end
      end
      if ((score_form[t] & PATTERN_MAX) != 0) begin
        value = 16'hFFFF;
      end
      if ((score_form[t] & PATTERN_ALTERNATE) != 0 && row[t][0]) begin
        value = 16'hFFFF;
      end
      if ((score_form[t] & PATTERN_LAST_DEAD) != 0 && beat_last) begin
        value = 16'hFFFF;
      end

      // bank-side filter against the last threshold received
      if (bank_filter && value > bank_thr[t]) begin
        value = 16'hFFFF;
      end
      beat[16*lane +: 16] = value;
    end
    row[t] = row[t] + 1;
  endtask

  // ---------------------------------------------------------------------------
  // Cycle behaviour, sampled and driven at the falling edge
  // ---------------------------------------------------------------------------

  always @(negedge core_clk) begin
    logic        send;
    logic        gap;
    logic [127:0] beat;
    logic        beat_last;
    int          tag;
    int          pick;

    send = 1'b0;
    tag = 0;
    beat = '0;
    beat_last = 1'b0;

    if (!core_rst_n) begin
      credits = 0;
      beats_sent = 0;
      busy = '0;
      launch_seen = launch;
      nocredit_seen = nocredit_request;
      direct_seen = direct_request;
      for (int t = 0; t < 4; t++) begin
        bank_thr[t] = 16'hFFFF;
      end
    end else begin

      // stream launches
      for (int t = 0; t < 4; t++) begin
        if (launch[t] != launch_seen[t]) begin
          launch_seen[t] = launch[t];
          state[t] = stream_state(seed[t]);
          row[t] = '0;
          row_count[t] = rows[t];
          score_mask[t] = mask[t];
          score_form[t] = pattern[t];
          tag_base[t] = band_base[t];
          tag_gap[t] = band_gap[t];
          tag_lanes[t] = band_lanes[t];
          bank_thr[t] = 16'hFFFF;
          busy[t] = (rows[t] != 0);
          rows_sent[t] = '0;
        end
      end

      // tag order drawn afresh for each new mix seed
      if (mix_seed != mix_seed_seen) begin
        mix_seed_seen = mix_seed;
        mix_state = stream_state(mix_seed);
        pointer = int'(mix_state[1:0]);
      end

      // beats without credit, on request, one per cycle
      if (nocredit_request != nocredit_seen) begin
        nocredit_seen = nocredit_seen + 1;
        if (credits != 0) begin
          report($sformatf("beat without credit requested while holding %0d", credits));
        end
        send = 1'b1;
        tag = int'(nocredit_tag);
        beat = '0;
        beat_last = nocredit_last;
      end else if (direct_request != direct_seen) begin
        // directed beat on request, spending a credit
        direct_seen = direct_seen + 1;
        if (credits == 0) begin
          report("directed beat requested without a credit");
        end
        send = 1'b1;
        tag = int'(direct_tag);
        beat = direct_score;
        beat_last = direct_last;
        credits--;
      end else begin
        gap_state = xorshift32(gap_state);
        gap = (gap_state % 100) < gap_percent;
        if (send_enable && credits > 0 && busy != 0 && !gap) begin
          // tag from a pointer, drawn evenly from the busy tags, or in turn
          if (mix_pointer) begin
            for (int i = 0; i < 4; i++) begin
              if (!send && busy[(pointer + i) % 4]) begin
                tag = (pointer + i) % 4;
                send = 1'b1;
              end
            end

            // The pointer moves to a random tag or to the next one with equal
            // chance, so of tags 1 and 2 alone tag 1 takes three beats in four.
            mix_state = xorshift32(mix_state);
            pointer = mix_state[2] ? int'(mix_state[1:0]) : (pointer + 1) % 4;
          end else if (mix_random) begin
            mix_state = xorshift32(mix_state);
            pick = int'(mix_state % 32'($countones(busy)));
            for (int t = 0; t < 4; t++) begin
              if (busy[t]) begin
                if (pick == 0) begin
                  tag = t;
                  send = 1'b1;
                end
                pick--;
              end
            end
          end else begin
            for (int i = 0; i < 4; i++) begin
              if (!send && busy[(next_tag + i) % 4]) begin
                tag = (next_tag + i) % 4;
                send = 1'b1;
              end
            end
            next_tag = (tag + 1) % 4;
          end
          build_beat(tag, beat, beat_last);
          rows_sent[tag] = row[tag];
          if (beat_last) begin
            busy[tag] = 1'b0;
          end
          credits--;
        end
      end

      if (send) begin
        beats_sent++;
      end

      // credit returned in this cycle, usable from the next
      if (credit) begin
        credits++;
      end
      if (credits > CREDITS) begin
        report($sformatf("holds %0d credits, more than %0d", credits, CREDITS));
      end
      if (credits < 0) begin
        report($sformatf("holds %0d credits", credits));
      end

      if (thr_valid) begin
        bank_thr[thr_qid] = thr;
      end
    end

    valid <= send;
    qid <= 2'(tag);
    last <= beat_last;
    score <= send ? beat : '0;
  end

endmodule
