// -----------------------------------------------------------------------------
// tks_tb.sv : self-checking top-level testbench of tks_top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tks_tb;

  localparam int CASE_WORDS   = 16384;
  localparam int HEADER_WORDS = 16;
  localparam int RECORD_WORDS = 32;
  localparam int BLOCK_DEPTH  = 6;
  localparam int CREDITS      = 8 + BLOCK_DEPTH;
  localparam int CREDIT_TRIP  = 6;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONFIG      = 12'h004;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BEATS       = 12'h200;
  localparam logic [11:0] ADDR_INSERTS     = 12'h204;
  localparam logic [11:0] ADDR_RESULTS     = 12'h208;
  localparam logic [11:0] ADDR_IDLE_DROPS  = 12'h20C;
  localparam logic [11:0] ADDR_NOCREDIT    = 12'h210;

  localparam logic [31:0] ID_VALUE     = 32'h544B5301;
  localparam logic [31:0] CONFIG_VALUE = {16'h0, 8'(CREDITS), 8'(BLOCK_DEPTH)};

  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_ABORT = 32'h2;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;

  localparam int STATE_IDLE     = 0;
  localparam int STATE_RUNNING  = 1;
  localparam int STATE_ABORTING = 2;
  localparam int STATE_DRAINING = 3;

  // Fields of a query record in the case file
  localparam int FIELD_SEED      = 0;
  localparam int FIELD_TAG       = 1;
  localparam int FIELD_K         = 2;
  localparam int FIELD_PATTERN   = 3;
  localparam int FIELD_MASK      = 4;
  localparam int FIELD_KIND      = 5;
  localparam int FIELD_COUNT     = 7;
  localparam int FIELD_CANDIDATE = 9;
  localparam int FIELD_ROWS      = 10;
  localparam int FIELD_BASE      = 18;
  localparam int FIELD_GAP       = 19;
  localparam int FIELD_LANES     = 20;

  // Header words of the case file
  localparam int HEADER_QUERIES  = 0;
  localparam int HEADER_REPEATS  = 8;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_IDLE   = 2;

  localparam logic [1:0] READY_ALWAYS = 2'd0;
  localparam logic [1:0] READY_RANDOM = 2'd1;
  localparam logic [1:0] READY_LOW    = 2'd2;
  localparam logic [1:0] READY_HOLD   = 2'd3;

  localparam int NEVER = 32'h7FFFFFFF;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string   test;
  int      seed;
  real     period_ns;
  realtime half_period;
  realtime drive_delay;
  string   case_file;
  int      watchdog_limit;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "kvalues";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    half_period = period_ns / 2.0;
    drive_delay = period_ns / 4.0;
    case_file = $sformatf("tests/cases/%s_s%0d.hex", test, seed);
    watchdog_limit = 80000;
    if (test == "workload" || test == "drains" || test == "single") begin
      watchdog_limit = 150000;
    end
  end

  // ---------------------------------------------------------------------------
  // Clocks: cfg_clk rises with every second core_clk rising edge
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  initial begin
    #(1.0);
    forever begin
      #(half_period);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(half_period);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;

  logic [127:0] bank_score     [8];
  logic [1:0]   bank_qid       [8];
  logic         bank_valid     [8];
  logic         bank_last      [8];
  logic         bank_credit    [8];
  logic [15:0]  bank_thr       [8];
  logic [1:0]   bank_thr_qid   [8];
  logic         bank_thr_valid [8];

  logic         res_valid;
  logic         res_ready;
  logic         res_last;
  logic [1:0]   res_qid;
  logic [15:0]  res_score;
  logic [23:0]  res_id;

  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  tks_top dut (
    .bank0_score      (bank_score[0]),
    .bank0_qid        (bank_qid[0]),
    .bank0_valid      (bank_valid[0]),
    .bank0_last       (bank_last[0]),
    .bank0_credit     (bank_credit[0]),
    .bank0_thr        (bank_thr[0]),
    .bank0_thr_qid    (bank_thr_qid[0]),
    .bank0_thr_valid  (bank_thr_valid[0]),

    .bank1_score      (bank_score[1]),
    .bank1_qid        (bank_qid[1]),
    .bank1_valid      (bank_valid[1]),
    .bank1_last       (bank_last[1]),
    .bank1_credit     (bank_credit[1]),
    .bank1_thr        (bank_thr[1]),
    .bank1_thr_qid    (bank_thr_qid[1]),
    .bank1_thr_valid  (bank_thr_valid[1]),

    .bank2_score      (bank_score[2]),
    .bank2_qid        (bank_qid[2]),
    .bank2_valid      (bank_valid[2]),
    .bank2_last       (bank_last[2]),
    .bank2_credit     (bank_credit[2]),
    .bank2_thr        (bank_thr[2]),
    .bank2_thr_qid    (bank_thr_qid[2]),
    .bank2_thr_valid  (bank_thr_valid[2]),

    .bank3_score      (bank_score[3]),
    .bank3_qid        (bank_qid[3]),
    .bank3_valid      (bank_valid[3]),
    .bank3_last       (bank_last[3]),
    .bank3_credit     (bank_credit[3]),
    .bank3_thr        (bank_thr[3]),
    .bank3_thr_qid    (bank_thr_qid[3]),
    .bank3_thr_valid  (bank_thr_valid[3]),

    .bank4_score      (bank_score[4]),
    .bank4_qid        (bank_qid[4]),
    .bank4_valid      (bank_valid[4]),
    .bank4_last       (bank_last[4]),
    .bank4_credit     (bank_credit[4]),
    .bank4_thr        (bank_thr[4]),
    .bank4_thr_qid    (bank_thr_qid[4]),
    .bank4_thr_valid  (bank_thr_valid[4]),

    .bank5_score      (bank_score[5]),
    .bank5_qid        (bank_qid[5]),
    .bank5_valid      (bank_valid[5]),
    .bank5_last       (bank_last[5]),
    .bank5_credit     (bank_credit[5]),
    .bank5_thr        (bank_thr[5]),
    .bank5_thr_qid    (bank_thr_qid[5]),
    .bank5_thr_valid  (bank_thr_valid[5]),

    .bank6_score      (bank_score[6]),
    .bank6_qid        (bank_qid[6]),
    .bank6_valid      (bank_valid[6]),
    .bank6_last       (bank_last[6]),
    .bank6_credit     (bank_credit[6]),
    .bank6_thr        (bank_thr[6]),
    .bank6_thr_qid    (bank_thr_qid[6]),
    .bank6_thr_valid  (bank_thr_valid[6]),

    .bank7_score      (bank_score[7]),
    .bank7_qid        (bank_qid[7]),
    .bank7_valid      (bank_valid[7]),
    .bank7_last       (bank_last[7]),
    .bank7_credit     (bank_credit[7]),
    .bank7_thr        (bank_thr[7]),
    .bank7_thr_qid    (bank_thr_qid[7]),
    .bank7_thr_valid  (bank_thr_valid[7]),

    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_last           (res_last),
    .res_qid            (res_qid),
    .res_score          (res_score),
    .res_id             (res_id),
    .core_clk           (core_clk),
    .cfg_clk            (cfg_clk),
    .core_rst_n         (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [3:0][7:0]        launch_id;
  logic [3:0][31:0]       stream_seed;
  logic [7:0][3:0][17:0]  stream_rows;
  logic [3:0][15:0]       stream_mask;
  logic [3:0][7:0]        stream_pattern;
  logic [3:0][15:0]       band_base;
  logic [3:0][15:0]       band_gap;
  logic [3:0][7:0]        band_lanes;
  logic                   send_enable;
  logic [7:0]             gap_percent;
  logic                   mix_random;
  logic                   mix_pointer;
  logic [31:0]            mix_seed;
  logic                   bank_filter;
  logic [7:0]             nocredit_request [8];
  logic [1:0]             nocredit_tag;
  logic                   nocredit_last;
  logic [7:0]             direct_request   [8];
  logic [127:0]           direct_score     [8];
  logic [1:0]             direct_tag       [8];
  logic                   direct_last      [8];

  logic [3:0]             bank_busy        [8];
  logic [3:0][17:0]       bank_rows_sent   [8];
  int                     bank_credits     [8];
  int                     bank_beats       [8];
  int                     bank_errors      [8];

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    tks_bank #(
      .BANK    (b),
      .CREDITS (CREDITS)
    ) u_bank (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .score            (bank_score[b]),
      .qid              (bank_qid[b]),
      .valid            (bank_valid[b]),
      .last             (bank_last[b]),
      .credit           (bank_credit[b]),
      .thr              (bank_thr[b]),
      .thr_qid          (bank_thr_qid[b]),
      .thr_valid        (bank_thr_valid[b]),
      .launch           (launch_id),
      .seed             (stream_seed),
      .rows             (stream_rows[b]),
      .mask             (stream_mask),
      .pattern          (stream_pattern),
      .band_base        (band_base),
      .band_gap         (band_gap),
      .band_lanes       (band_lanes),
      .send_enable      (send_enable),
      .gap_percent      (gap_percent),
      .mix_random       (mix_random),
      .mix_pointer      (mix_pointer),
      .mix_seed         (mix_seed),
      .bank_filter      (bank_filter),
      .nocredit_request (nocredit_request[b]),
      .nocredit_tag     (nocredit_tag),
      .nocredit_last    (nocredit_last),
      .direct_request   (direct_request[b]),
      .direct_score     (direct_score[b]),
      .direct_tag       (direct_tag[b]),
      .direct_last      (direct_last[b]),
      .busy             (bank_busy[b]),
      .rows_sent        (bank_rows_sent[b]),
      .credits          (bank_credits[b]),
      .beats_sent       (bank_beats[b]),
      .error_count      (bank_errors[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Results and registers
  // ---------------------------------------------------------------------------

  logic              armed = 1'b0;
  logic [1:0]        ready_mode;
  logic [7:0]        ready_percent;
  logic [3:0][15:0]  thr_last;
  logic [3:0]        check_waiting;
  logic [3:0][7:0]   check_last_count;
  int                check_results;
  int                check_errors;
  int                axil_edges;
  int                axil_errors;

  tks_result_checker #(
    .CASE_WORDS   (CASE_WORDS),
    .HEADER_WORDS (HEADER_WORDS),
    .RECORD_WORDS (RECORD_WORDS)
  ) u_check (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .armed         (armed),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_qid       (res_qid),
    .res_score     (res_score),
    .res_id        (res_id),
    .ready_mode    (ready_mode),
    .ready_percent (ready_percent),
    .thr_last      (thr_last),
    .waiting       (check_waiting),
    .last_count    (check_last_count),
    .results_seen  (check_results),
    .error_count   (check_errors)
  );

  tks_axil_master u_axil (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .armed       (armed),
    .awaddr      (s_axil_awaddr),
    .awvalid     (s_axil_awvalid),
    .awready     (s_axil_awready),
    .wdata       (s_axil_wdata),
    .wstrb       (s_axil_wstrb),
    .wvalid      (s_axil_wvalid),
    .wready      (s_axil_wready),
    .bresp       (s_axil_bresp),
    .bvalid      (s_axil_bvalid),
    .bready      (s_axil_bready),
    .araddr      (s_axil_araddr),
    .arvalid     (s_axil_arvalid),
    .arready     (s_axil_arready),
    .rdata       (s_axil_rdata),
    .rresp       (s_axil_rresp),
    .rvalid      (s_axil_rvalid),
    .rready      (s_axil_rready),
    .edge_count  (axil_edges),
    .error_count (axil_errors)
  );

  // ---------------------------------------------------------------------------
  // Errors and case file
  // ---------------------------------------------------------------------------

  int          errors;
  logic [63:0] case_memory [CASE_WORDS];

  task automatic report(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: %0t cycle %0d %s", $time, cycle, text);
    end
  endtask

  function automatic int field(int query, int index);
    return int'(case_memory[HEADER_WORDS + RECORD_WORDS * query + index]);
  endfunction

  function automatic int query_tag(int query);
    return field(query, FIELD_TAG);
  endfunction

  // ---------------------------------------------------------------------------
  // Core edge count, reset edges and watchdog
  // ---------------------------------------------------------------------------

  int   cycle;
  int   core_low_edge;
  int   core_high_edge;
  logic core_pin_seen;

  int         credits_out_peak;
  logic [3:0] start_wait;
  logic [3:0] abort_sent;
  logic [3:0] quiet;
  int         update_cycle [4];

  initial begin
    cycle = 0;
    core_low_edge = NEVER;
    core_high_edge = NEVER;
    core_pin_seen = 1'b1;
    credits_out_peak = 0;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n && core_pin_seen) begin
      core_low_edge = cycle;
      core_high_edge = NEVER;
    end
    if (core_rst_n && !core_pin_seen) begin
      core_high_edge = cycle;
    end
    core_pin_seen = core_rst_n;

    // most credits that any bank has out, read between the banks' updates
    for (int b = 0; b < 8; b++) begin
      if (CREDITS - bank_credits[b] > credits_out_peak) begin
        credits_out_peak = CREDITS - bank_credits[b];
      end
    end
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL: watchdog after %0d cycles in %s", cycle, test);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Core port checks, at the falling edge
  // ---------------------------------------------------------------------------

  logic            measure;
  logic            logging;
  int              log_cycle [$];
  logic [1:0]      log_tag [$];
  int              first_beat [4];
  int              updates_seen;
  int              updates_since_reset;
  int              starved_cycles;
  int              first_beat_cycle;
  int              last_beat_cycle;
  int              measured_beats;
  logic [3:0][7:0] last_count_seen;

  initial begin
    thr_last = '1;
    quiet = '1;
    start_wait = '0;
    abort_sent = '0;
    measure = 1'b0;
    logging = 1'b0;
    updates_seen = 0;
    starved_cycles = 0;
    last_count_seen = '0;
    first_beat_cycle = NEVER;
    last_beat_cycle = 0;
    measured_beats = 0;
    for (int t = 0; t < 4; t++) begin
      update_cycle[t] = -10;
    end
  end

  function automatic logic in_window(int from_cycle, int to_cycle);
    return from_cycle != NEVER && cycle >= from_cycle && (to_cycle == NEVER || cycle <= to_cycle);
  endfunction

  always @(negedge core_clk) begin
    logic any_credit;
    logic all_credit;
    logic [1:0] tag;
    logic [15:0] value;

    any_credit = 1'b0;
    all_credit = 1'b1;
    for (int b = 0; b < 8; b++) begin
      any_credit |= bank_credit[b];
      all_credit &= bank_credit[b];
    end

    // credit return around a core reset
    if (core_low_edge != NEVER) begin
      if (in_window(core_low_edge + 6, (core_high_edge == NEVER) ? NEVER : core_high_edge + 4)
          && any_credit) begin
        report("bankN_credit high during core reset or in the five cycles after it");
      end
      if (core_high_edge != NEVER && in_window(core_high_edge + 5, core_high_edge + 4 + CREDITS)
          && !all_credit) begin
        report($sformatf("credit pulse %0d of %0d after core reset missing",
                         cycle - core_high_edge - 4, CREDITS));
      end
      if (core_high_edge != NEVER
          && in_window(core_high_edge + 5 + CREDITS, core_high_edge + 16 + CREDITS)
          && any_credit) begin
        report($sformatf("more than %0d credit pulses after core reset", CREDITS));
      end
      if (in_window(core_low_edge + 5, (core_high_edge == NEVER) ? NEVER : core_high_edge + 2)
          && res_valid) begin
        report("res_valid high during core reset");
      end
    end

    // a drain ends in silence until the next start of its tag
    for (int t = 0; t < 4; t++) begin
      if (check_last_count[t] != last_count_seen[t]) begin
        last_count_seen[t] = check_last_count[t];
        quiet[t] = 1'b1;
      end
    end

    // threshold updates
    if (!core_rst_n) begin
      thr_last = '1;
      quiet = '1;
      start_wait = '0;
      abort_sent = '0;
    end else if (armed && core_high_edge != NEVER && cycle >= core_high_edge + 5) begin
      for (int b = 1; b < 8; b++) begin
        if (bank_thr_valid[b] != bank_thr_valid[0]
            || (bank_thr_valid[0] && (bank_thr[b] != bank_thr[0]
                                      || bank_thr_qid[b] != bank_thr_qid[0]))) begin
          report($sformatf("threshold update on bank %0d differs from bank 0", b));
        end
      end
      if (bank_thr_valid[0]) begin
        updates_seen++;
        updates_since_reset++;
        tag = bank_thr_qid[0];
        value = bank_thr[0];
        if (update_cycle[tag] == cycle - 1) begin
          report($sformatf("threshold updates of tag %0d in consecutive cycles", tag));
        end
        update_cycle[tag] = cycle;
        if (logging) begin
          log_cycle.push_back(cycle);
          log_tag.push_back(tag);
        end

        // A start's 0xFFFF follows the end of the tag's last query. While a
        // query fills its heap, 0xFFFF is also its own value, so it is taken
        // as the start only after an abort.
        if (quiet[tag] || value > thr_last[tag]) begin
          if (start_wait[tag] && value == 16'hFFFF) begin
            start_wait[tag] = 1'b0;
            abort_sent[tag] = 1'b0;
            quiet[tag] = 1'b0;
          end else if (quiet[tag]) begin
            report($sformatf("threshold update %h for tag %0d, which has no query", value, tag));
          end else begin
            report($sformatf("threshold of tag %0d rose from %h to %h", tag, thr_last[tag],
                             value));
          end
        end else if (start_wait[tag] && abort_sent[tag] && value == 16'hFFFF) begin
          start_wait[tag] = 1'b0;
          abort_sent[tag] = 1'b0;
        end
        thr_last[tag] = value;
      end
    end

    // banks waiting for credit
    for (int b = 0; b < 8; b++) begin
      if (bank_busy[b] != 0 && bank_credits[b] == 0) begin
        starved_cycles++;
      end
    end

    // first beat of each tag while updates are logged
    if (logging) begin
      for (int b = 0; b < 8; b++) begin
        if (bank_valid[b] && first_beat[bank_qid[b]] == NEVER) begin
          first_beat[bank_qid[b]] = cycle;
        end
      end
    end

    // workload span
    if (measure) begin
      for (int b = 0; b < 8; b++) begin
        if (bank_valid[b]) begin
          measured_beats++;
          if (first_beat_cycle == NEVER) begin
            first_beat_cycle = cycle;
          end
          last_beat_cycle = cycle;
        end
      end
    end
  end

`ifdef INTERNAL_PROBES
  // ---------------------------------------------------------------------------
  // Threshold relay latency, probed inside the design
  // ---------------------------------------------------------------------------

  // The sign-off bench may not reach inside dut, and a netlist has none of
  // these names, so this part is built only with INTERNAL_PROBES defined.

  logic [7:0]            root_written;
  logic [7:0][1:0]       root_tag;
  logic [7:0][15:0]      root_value;
  logic                  root_pending;
  logic                  root_start;
  logic [1:0]            root_pending_tag;
  logic [7:0][3:0]       tile_running;
  logic [7:0][3:0]       tile_running_seen;
  logic [7:0][3:0][15:0] tile_threshold;
  logic [7:0][3:0][15:0] tile_expected;

  for (genvar b = 0; b < 8; b++) begin : gen_probe
    assign tile_running[b]   = dut.g_bank[b].u_tile.running;
    assign tile_threshold[b] = dut.g_bank[b].u_tile.threshold;
  end

  initial begin
    root_written = '0;
    root_pending = 1'b0;
    root_start = 1'b0;
    root_pending_tag = '0;
    tile_running_seen = '0;
    tile_expected = '1;
  end

  always @(negedge core_clk) begin
    int written;
    int at_bank;
    int at_tile;
    logic [1:0] tag;
    logic [15:0] value;

    written = cycle % 8;
    at_bank = (cycle + 6) % 8;
    at_tile = (cycle + 5) % 8;

    // root written at the last rising edge, read back from the root registers
    root_written[written] = root_pending;
    root_tag[written] = root_pending_tag;
    if (root_start || dut.u_select.u_heap.root_empty[root_pending_tag]) begin
      root_value[written] = 16'hFFFF;
    end else begin
      root_value[written] = dut.u_select.u_heap.root_key[root_pending_tag][39:24];
    end
    if (!core_rst_n) begin
      root_written = '0;
    end

    // a start or an insertion that writes the root at the next rising edge
    root_pending = dut.u_select.u_heap.operation_valid
                   && (dut.u_select.u_heap.operation_start
                       || (dut.u_select.u_heap.operation_insert
                           && dut.u_select.u_heap.root_write));
    root_start = dut.u_select.u_heap.operation_start;
    root_pending_tag = dut.u_select.u_heap.operation_qid;

    // Tile threshold registers as the tile loads them, but from the root
    // write three edges back instead of the tile's own threshold inputs.
    for (int b = 0; b < 8; b++) begin
      for (int q = 0; q < 4; q++) begin
        if (!tile_running_seen[b][q]) begin
          tile_expected[b][q] = 16'hFFFF;
        end else if (root_written[at_tile] && root_tag[at_tile] == 2'(q)) begin
          tile_expected[b][q] = root_value[at_tile];
        end
      end
    end
    tile_running_seen = tile_running;

    if (core_rst_n && core_high_edge != NEVER && cycle >= core_high_edge + 12) begin
      tag = root_tag[at_bank];
      value = root_value[at_bank];
      for (int b = 0; b < 8; b++) begin
        relay_bank_latency: assert (bank_thr_valid[b] == root_written[at_bank]
                                    && (!bank_thr_valid[b]
                                        || (bank_thr_qid[b] == tag && bank_thr[b] == value)))
        else begin
          report($sformatf("bank %0d: threshold port %b %0d %h, root write 2 cycles back %b %0d %h",
                           b, bank_thr_valid[b], bank_thr_qid[b], bank_thr[b],
                           root_written[at_bank], tag, value));
        end
        for (int q = 0; q < 4; q++) begin
          relay_tile_latency: assert (tile_threshold[b][q] == tile_expected[b][q]) else begin
            report($sformatf("tile %0d: filter threshold of tag %0d is %h, root writes give %h",
                             b, q, tile_threshold[b][q], tile_expected[b][q]));
          end
        end
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Register port checks around a cfg reset
  // ---------------------------------------------------------------------------

  // Stages C1 and C2 between cfg_rst_n and the register file
  localparam int CFG_RESET_STAGES = 2;

  int   cfg_edge;
  int   cfg_low_edge;
  int   cfg_high_edge;
  int   cfg_resets;
  logic cfg_pin_seen;
  int   write_offered_edge;
  int   write_taken_edge;
  int   read_taken_edge;

  initial begin
    cfg_edge = 0;
    cfg_low_edge = NEVER;
    cfg_high_edge = NEVER;
    cfg_resets = 0;
    cfg_pin_seen = 1'b1;
    write_offered_edge = NEVER;
    write_taken_edge = NEVER;
    read_taken_edge = NEVER;
  end

  always @(posedge cfg_clk) begin
    cfg_edge++;
    if (!cfg_rst_n && cfg_pin_seen) begin
      cfg_low_edge = cfg_edge;
      cfg_high_edge = NEVER;
      cfg_resets++;
    end
    if (cfg_rst_n && !cfg_pin_seen) begin
      cfg_high_edge = cfg_edge;
    end
    cfg_pin_seen = cfg_rst_n;

    // write handshakes at the ports, whatever the reset
    if (s_axil_awvalid && s_axil_wvalid && write_offered_edge == NEVER) begin
      write_offered_edge = cfg_edge;
    end
    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
      write_taken_edge = cfg_edge;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      read_taken_edge = cfg_edge;
    end
  end

  // The register file is in reset from the edge at which the last stage first
  // holds the pin's low level until the edge at which it holds the high level.
  // The first reset after power-up starts one edge later, because the stages
  // themselves start unknown.
  function automatic logic cfg_in_reset();
    int from_edge;
    if (cfg_low_edge == NEVER) begin
      return 1'b0;
    end
    from_edge = cfg_low_edge + CFG_RESET_STAGES - 1 + ((cfg_resets == 1) ? 1 : 0);
    return cfg_edge >= from_edge
           && (cfg_high_edge == NEVER || cfg_edge < cfg_high_edge + CFG_RESET_STAGES - 1);
  endfunction

  always @(negedge cfg_clk) begin
    string names;
    if (cfg_in_reset() && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      names = "";
      if (s_axil_awready) begin
        names = {names, " awready"};
      end
      if (s_axil_wready) begin
        names = {names, " wready"};
      end
      if (s_axil_arready) begin
        names = {names, " arready"};
      end
      report($sformatf("AXI4-Lite%s high after edge %0d of a cfg reset, %s", names,
                       cfg_edge - cfg_low_edge, "with the register file in reset"));
    end
    if (cfg_low_edge != NEVER && cfg_edge >= cfg_low_edge + 3
        && (cfg_high_edge == NEVER || cfg_edge <= cfg_high_edge)) begin
      if (s_axil_bvalid || s_axil_rvalid) begin
        report("AXI4-Lite response valid during cfg reset");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence helpers: inputs change a quarter cycle after a core rising edge
  // ---------------------------------------------------------------------------

  task automatic step(int count = 1);
    repeat (count) @(posedge core_clk);
    #(drive_delay);
  endtask

  function automatic logic [11:0] q_k(int tag);
    return 12'h100 + 12'(16 * tag);
  endfunction

  function automatic logic [11:0] q_cmd(int tag);
    return 12'h104 + 12'(16 * tag);
  endfunction

  function automatic logic [11:0] q_status(int tag);
    return 12'h108 + 12'(16 * tag);
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, int expected = RESP_OKAY,
                           logic [3:0] strobe = 4'hF);
    int resp;
    u_axil.write(address, data, strobe, resp);
    if (resp != expected) begin
      report($sformatf("write %h to %h: response %0d, expected %0d", data, address, resp,
                       expected));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data,
                          input int expected = RESP_OKAY);
    int resp;
    u_axil.read(address, data, resp);
    if (resp != expected) begin
      report($sformatf("read of %h: response %0d, expected %0d", address, resp, expected));
    end
    if (resp == RESP_SLVERR && data != 0) begin
      report($sformatf("read of %h with SLVERR returned %h", address, data));
    end
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if (data != value) begin
      report($sformatf("register %h reads %h, expected %h", address, data, value));
    end
  endtask

  task automatic expect_status(int tag, int state, logic pending);
    expect_reg(q_status(tag), {27'h0, pending, 2'b0, 2'(state)});
  endtask

  task automatic wait_status(int tag, int state, logic pending);
    logic [31:0] data;
    do begin
      reg_read(q_status(tag), data);
    end while (data != {27'h0, pending, 2'b0, 2'(state)});
  endtask

  // ---------------------------------------------------------------------------
  // Queries
  // ---------------------------------------------------------------------------

  int idle_tally;
  int nocredit_tally;
  int direct_tally;
  int insert_floor;
  int starts_taken;

  task automatic command(int tag, logic [31:0] value);
    int resp;
    if (value[0]) begin
      start_wait[tag] = 1'b1;
    end
    if (value[1]) begin
      abort_sent[tag] = 1'b1;
    end
    u_axil.write(q_cmd(tag), value, 4'hF, resp);
    if (resp != RESP_OKAY) begin
      report($sformatf("command %h to tag %0d: response %0d", value, tag, resp));
      start_wait[tag] = 1'b0;
    end
  endtask

  // Results due and a start threshold awaited, before the START is written
  task automatic expect_start(int query);
    int tag;
    tag = query_tag(query);
    if (field(query, FIELD_KIND) == KIND_NORMAL) begin
      u_check.expect_query(tag, query);
    end
    start_wait[tag] = 1'b1;
    starts_taken++;
  endtask

  task automatic issue_start(int query, logic [31:0] value = CMD_START);
    expect_start(query);
    command(query_tag(query), value);
  endtask

  // START written from the first cycle in which the register file takes it
  task automatic start_first(int query);
    int tag;
    int resp;
    int tries;
    tag = query_tag(query);
    expect_start(query);
    tries = 0;
    do begin
      u_axil.write(q_cmd(tag), CMD_START, 4'hF, resp);
      tries++;
    end while (resp == RESP_SLVERR && tries < 40);
    if (resp != RESP_OKAY) begin
      report($sformatf("START to tag %0d after reset: response %0d after %0d writes", tag, resp,
                       tries));
    end
  endtask

  task automatic start_query(int query);
    reg_write(q_k(query_tag(query)), 32'(field(query, FIELD_K)));
    issue_start(query);
  endtask

  task automatic wait_running(int tag);
    wait_status(tag, STATE_RUNNING, 1'b0);
    if (start_wait[tag]) begin
      report($sformatf("tag %0d reads RUNNING before its start threshold of FFFF", tag));
    end
    for (int b = 0; b < 8; b++) begin
      if (bank_busy[b][tag]) begin
        report($sformatf("tag %0d reads RUNNING while bank %0d still sends its last query", tag, b));
      end
    end
  endtask

  task automatic launch(int query);
    int tag;
    int rows;
    int candidates;
    tag = query_tag(query);
    stream_seed[tag] = 32'(field(query, FIELD_SEED));
    stream_mask[tag] = 16'(field(query, FIELD_MASK));
    stream_pattern[tag] = 8'(field(query, FIELD_PATTERN));
    band_base[tag] = 16'(field(query, FIELD_BASE));
    band_gap[tag] = 16'(field(query, FIELD_GAP));
    band_lanes[tag] = 8'(field(query, FIELD_LANES));
    rows = 0;
    for (int b = 0; b < 8; b++) begin
      stream_rows[b][tag] = 18'(field(query, FIELD_ROWS + b));
      rows += field(query, FIELD_ROWS + b);
    end
    launch_id[tag] = launch_id[tag] + 1;
    if (field(query, FIELD_KIND) == KIND_IDLE) begin
      idle_tally += rows;
    end
    if (field(query, FIELD_KIND) == KIND_NORMAL) begin
      candidates = field(query, FIELD_CANDIDATE);
      insert_floor += (candidates < field(query, FIELD_K)) ? candidates : field(query, FIELD_K);
    end
  endtask

  task automatic run_query(int query);
    start_query(query);
    wait_running(query_tag(query));
    launch(query);
  endtask

  function automatic logic streams_busy();
    logic busy;
    busy = 1'b0;
    for (int b = 0; b < 8; b++) begin
      busy |= (bank_busy[b] != 0);
    end
    return busy;
  endfunction

  task automatic wait_streams();
    step(2);
    while (streams_busy()) begin
      step(1);
    end
  endtask

  task automatic wait_results();
    while (check_waiting != 0) begin
      step(1);
    end
  endtask

  task automatic wait_rows(int bank, int tag, int rows);
    while (int'(bank_rows_sent[bank][tag]) < rows) begin
      step(1);
    end
  endtask

  // Queries of one group start together and run side by side
  task automatic start_group(int first, int total);
    for (int q = first; q < first + total; q++) begin
      reg_write(q_k(query_tag(q)), 32'(field(q, FIELD_K)));
    end
    for (int q = first; q < first + total; q++) begin
      issue_start(q);
    end
    for (int q = first; q < first + total; q++) begin
      wait_running(query_tag(q));
    end
  endtask

  task automatic run_group(int first, int total);
    start_group(first, total);
    for (int q = first; q < first + total; q++) begin
      launch(q);
    end
    wait_streams();
    wait_results();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic align(logic cfg_phase);
    while (cfg_clk != cfg_phase) begin
      step(1);
    end
  endtask

  task automatic core_reset_assert();
    send_enable = 1'b0;
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    idle_tally = 0;
    nocredit_tally = 0;
    insert_floor = 0;
    starts_taken = 0;
    updates_since_reset = 0;
  endtask

  // Banks stay silent until the quiet cycles after the credit pulses are checked
  task automatic core_reset_settle(int running_tag = -1);
    logic [31:0] data;
    step(2);
    while (cycle < core_high_edge + 18 + CREDITS) begin
      step(1);
    end
    do begin
      reg_read(ADDR_CORE_STATUS, data);
    end while (data != 0);
    for (int t = 0; t < 4; t++) begin
      if (t != running_tag) begin
        expect_status(t, STATE_IDLE, 1'b0);
      end
    end
    send_enable = 1'b1;
  endtask

  // Beats without credit on every bank, the last flag set and every score live
  task automatic send_without_credit(int tag);
    nocredit_tag = 2'(tag);
    nocredit_last = 1'b1;
    for (int b = 0; b < 8; b++) begin
      nocredit_request[b] = nocredit_request[b] + 1;
      nocredit_tally++;
    end
  endtask

  // Minimum length, beats without credit and an access in the first cycle after;
  // a query given here is started by the first START that the registers accept
  task automatic core_reset_pulse(logic cfg_phase, int first_query = -1);
    int write_resp;
    int read_resp;
    int write_edge;
    int read_edge;
    logic [31:0] data;

    align(cfg_phase);
    core_reset_assert();
    step(8);
    core_reset_release();
    fork
      begin
        u_axil.access(1'b1, q_cmd(0), CMD_START, 4'hF, 1'b1, q_status(0), write_resp, read_resp,
                      data, write_edge, read_edge);
        if (write_resp != RESP_SLVERR) begin
          report($sformatf("START in the first cycle after core reset: response %0d",
                           write_resp));
        end
        if (read_resp != RESP_SLVERR || data != 0) begin
          report($sformatf("Q_STATUS in the first cycle after core reset: response %0d data %h",
                           read_resp, data));
        end
      end
      begin
        step(5);
        send_without_credit(3);
      end
    join
    if (first_query >= 0) begin
      start_first(first_query);
    end
    core_reset_settle((first_query >= 0) ? query_tag(first_query) : -1);
    check_counters();
  endtask

  task automatic cfg_reset_assert();
    cfg_rst_n = 1'b0;
  endtask

  task automatic cfg_reset_release();
    cfg_rst_n = 1'b1;
  endtask

  // Minimum length, then a read in the first cycle after, together with the
  // START of a query given here
  task automatic cfg_reset_pulse(logic cfg_phase, int first_query = -1);
    int write_resp;
    int read_resp;
    int write_edge;
    int read_edge;
    logic [31:0] data;

    align(cfg_phase);
    cfg_reset_assert();
    step(8);
    cfg_reset_release();
    if (first_query < 0) begin
      expect_reg(q_k(0), 32'd100);
    end else begin
      expect_start(first_query);
      u_axil.access(1'b1, q_cmd(query_tag(first_query)), CMD_START, 4'hF, 1'b1, q_k(0),
                    write_resp, read_resp, data, write_edge, read_edge);
      if (write_resp != RESP_OKAY || read_resp != RESP_OKAY || data != 32'd100) begin
        report($sformatf("START and Q_K read after cfg reset: responses %0d %0d, Q_K %0d",
                         write_resp, read_resp, data));
      end
    end
  endtask

  task automatic both_reset_pulse(logic cfg_phase, int first_query = -1);
    align(cfg_phase);
    core_reset_assert();
    cfg_reset_assert();
    step(8);
    core_reset_release();
    cfg_reset_release();
    expect_reg(ADDR_ID, ID_VALUE);
    if (first_query >= 0) begin
      start_first(first_query);
    end
    core_reset_settle((first_query >= 0) ? query_tag(first_query) : -1);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Counters and end of run
  // ---------------------------------------------------------------------------

  task automatic check_counters();
    int beats;
    logic [31:0] inserts;
    beats = 0;
    for (int b = 0; b < 8; b++) begin
      beats += bank_beats[b];
    end
    expect_reg(ADDR_BEATS, 32'(beats));
    expect_reg(ADDR_RESULTS, 32'(check_results));
    expect_reg(ADDR_IDLE_DROPS, 32'(idle_tally));
    expect_reg(ADDR_NOCREDIT, 32'(nocredit_tally));
    reg_read(ADDR_INSERTS, inserts);
    if (int'(inserts) < insert_floor || int'(inserts) > 8 * beats) begin
      report($sformatf("INSERTS %0d outside %0d to %0d", inserts, insert_floor, 8 * beats));
    end

    // every start and every insertion writes the root once
    if (updates_since_reset != int'(inserts) + starts_taken) begin
      report($sformatf("%0d threshold updates for %0d insertions and %0d starts",
                       updates_since_reset, inserts, starts_taken));
    end
  endtask

  // Counts that the model states for a run without core reset
  task automatic check_model_counters();
    logic [31:0] inserts;
    if (case_memory[7] != 0) begin
      expect_reg(ADDR_BEATS, case_memory[3][31:0] + 32'(direct_tally));
      expect_reg(ADDR_RESULTS, case_memory[4][31:0]);
      expect_reg(ADDR_IDLE_DROPS, case_memory[5][31:0]);
      expect_reg(ADDR_NOCREDIT, 32'd0);
      reg_read(ADDR_INSERTS, inserts);
      if (inserts < case_memory[6][31:0]) begin
        report($sformatf("INSERTS %0d below the model's %0d", inserts, case_memory[6]));
      end
    end
  endtask

  task automatic finish_run(int figure_cycles);
    int total;
    int queries_checked;
    wait_streams();
    wait_results();
    for (int t = 0; t < 4; t++) begin
      wait_status(t, STATE_IDLE, 1'b0);
    end
    step(40);
    for (int b = 0; b < 8; b++) begin
      if (bank_credits[b] != CREDITS) begin
        report($sformatf("bank %0d holds %0d credits at the end", b, bank_credits[b]));
      end
    end
    check_counters();
    check_model_counters();

    total = errors + check_errors + axil_errors;
    queries_checked = 0;
    for (int b = 0; b < 8; b++) begin
      total += bank_errors[b];
    end
    for (int t = 0; t < 4; t++) begin
      queries_checked += int'(check_last_count[t]);
    end
    $display("%s seed %0d: %0d queries checked, %0d threshold updates, %0d errors", test, seed,
             queries_checked, updates_seen, total);
    $display("FIGURE cycles %0d", figure_cycles);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", total, test);
    end
    $finish;
  endtask

  // Both resets from the first edge, longer than either minimum
  task automatic initial_reset();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    send_enable = 1'b0;
    step(16);
    armed = 1'b1;
    core_reset_release();
    cfg_reset_release();
    core_reset_settle();
  endtask

  // ---------------------------------------------------------------------------
  // Threshold timing at the tile filters
  // ---------------------------------------------------------------------------

  task automatic send_direct(int bank, logic [127:0] beat, int tag, logic last_flag);
    direct_score[bank] = beat;
    direct_tag[bank] = 2'(tag);
    direct_last[bank] = last_flag;
    direct_request[bank] = direct_request[bank] + 1;
    direct_tally++;
  endtask

  task automatic wait_credits();
    logic full;
    do begin
      step(1);
      full = 1'b1;
      for (int b = 0; b < 8; b++) begin
        full &= (bank_credits[b] == CREDITS);
      end
    end while (!full);
  endtask

  // One beat from bank 0 whose lane 0 becomes the root of a query of k = 1
  task automatic insert_root(int tag, logic [15:0] value, output int taken_edge,
                             output int update_edge);
    send_direct(0, {{7{16'hFFFF}}, value}, tag, 1'b0);
    taken_edge = cycle + 1;
    update_edge = NEVER;
    for (int waited = 0; waited < 300 && update_edge == NEVER; waited++) begin
      step(1);
      if (thr_last[tag] == value && update_cycle[tag] >= taken_edge) begin
        update_edge = update_cycle[tag];
      end
    end
    if (update_edge == NEVER) begin
      report($sformatf("no threshold update %h for tag %0d within 300 cycles", value, tag));
    end
  endtask

  // A beat that the feeder takes at the edge at which an update appears on
  // bankN_thr, or later, meets the new threshold at its tile's filter, and a
  // beat taken one edge earlier meets the old one. The latency of a lone
  // insertion is measured first and then used to time every bank's two beats
  // around the next update. Only a dropped beat returns its credit as soon as
  // three cycles after the feeder takes it.
  task automatic check_filter_timing(int tag);
    logic [15:0] old_root;
    logic [15:0] new_root;
    logic [15:0] probe;
    logic [7:0]  early;
    logic [7:0]  on_time;
    int          taken_edge;
    int          update_edge;
    int          latency;
    int          predicted;
    int          rounds_checked;

    reg_write(q_k(tag), 32'd1);
    starts_taken++;
    command(tag, CMD_START);
    wait_running(tag);

    // latency of a lone insertion
    old_root = 16'h8000;
    insert_root(tag, old_root, taken_edge, update_edge);
    latency = update_edge - taken_edge;

    // beats on both sides of the next update
    rounds_checked = 0;
    for (int round = 0; round < 4 && rounds_checked == 0 && update_edge != NEVER; round++) begin
      new_root = old_root >> 1;
      probe = new_root + (new_root >> 1);
      wait_credits();
      send_direct(0, {{7{16'hFFFF}}, new_root}, tag, 1'b0);
      taken_edge = cycle + 1;
      predicted = taken_edge + latency;
      step(predicted - 2 - cycle);
      for (int b = 0; b < 8; b++) begin
        send_direct(b, {8{probe}}, tag, 1'b0);
      end
      step(1);
      for (int b = 0; b < 8; b++) begin
        send_direct(b, {8{probe}}, tag, 1'b0);
      end

      // credit pulses three and four cycles after the first beat is taken
      early = '0;
      on_time = '0;
      while (cycle < predicted + 3) begin
        @(negedge core_clk);
        for (int b = 0; b < 8; b++) begin
          if (cycle == predicted + 2) begin
            early[b] = bank_credit[b];
          end
          if (cycle == predicted + 3) begin
            on_time[b] = bank_credit[b];
          end
        end
      end

      update_edge = NEVER;
      for (int waited = 0; waited < 300 && update_edge == NEVER; waited++) begin
        if (thr_last[tag] == new_root && update_cycle[tag] >= taken_edge) begin
          update_edge = update_cycle[tag];
        end
        step(1);
      end
      if (update_edge == NEVER) begin
        report($sformatf("no threshold update %h for tag %0d within 300 cycles", new_root, tag));
      end else if (update_edge == predicted) begin
        rounds_checked++;
        for (int b = 0; b < 8; b++) begin
          filter_old_threshold: assert (!early[b]) else begin
            report($sformatf("bank %0d: beat taken one edge before the update to %h was dropped",
                             b, new_root));
          end
          filter_new_threshold: assert (on_time[b]) else begin
            report($sformatf("bank %0d: beat taken at the edge of the update to %h was kept",
                             b, new_root));
          end
        end
      end else begin
        $display("note: insertion latency moved from %0d to %0d cycles, round repeated", latency,
                 update_edge - taken_edge);
        latency = update_edge - taken_edge;
      end
      old_root = new_root;
    end
    if (rounds_checked == 0) begin
      report("threshold timing at the tile filters not checked");
    end
    $display("filter timing: insertion latency %0d cycles, %0d round(s) checked on 8 banks",
             latency, rounds_checked);

    // end of the query, without results
    command(tag, CMD_ABORT);
    wait_credits();
    for (int b = 0; b < 8; b++) begin
      send_direct(b, '1, tag, 1'b1);
    end
    wait_status(tag, STATE_IDLE, 1'b0);
    wait_credits();
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Every bank sends 1,000 beats of each query in random order, one per cycle
  // while it holds a credit. The figure is judged against its goal by sign-off.
  task automatic run_workload();
    real rate;
    mix_random = 1'b1;
    start_group(0, 4);
    measure = 1'b1;
    for (int q = 0; q < 4; q++) begin
      launch(q);
    end
    wait_streams();
    wait_results();
    measure = 1'b0;
    rate = 8.0 * measured_beats / (last_beat_cycle - first_beat_cycle + 1);
    $display("FIGURE scores_per_cycle %0.2f", rate);
    $display("workload: %0d beats from cycle %0d to %0d", measured_beats, first_beat_cycle,
             last_beat_cycle);
    finish_run(last_beat_cycle - first_beat_cycle + 1);
  endtask

  task automatic run_kvalues();
    if (seed != 1) begin
      gap_percent = 8'd20;
      ready_mode = READY_RANDOM;
      ready_percent = 8'd50;
      bank_filter = 1'b1;
    end
    for (int group = 0; group < 3; group++) begin
      run_group(4 * group, 4);
    end
    finish_run(cycle);
  endtask

  // Random fills in the single run's query table, as model/gen_cases.py
  // writes them
  localparam int FILL_FIRST   = 10;
  localparam int FILL_DRAWS   = 6;
  localparam int FILL_QUERIES = 8;

  // Offsets of the held query's second beat in the root pass
  localparam int ROOT_PASS_OFFSETS = 16;

  // One query alone: every candidate beats the root, so the heap sets the pace
  task automatic run_single();
    logic [31:0] inserts_before;
    logic [31:0] inserts_after;
    int cycle_before;
    int cycle_after;
    real rate;
    run_query(0);
    step(500);
    cycle_before = cycle;
    reg_read(ADDR_INSERTS, inserts_before);
    step(2000);
    cycle_after = cycle;
    reg_read(ADDR_INSERTS, inserts_after);
    rate = real'(inserts_after - inserts_before) / (cycle_after - cycle_before);
    $display("FIGURE single_query_inserts_per_cycle %0.3f", rate);
    if (2 * (inserts_after - inserts_before) > 32'(cycle_after - cycle_before + 8)) begin
      report($sformatf("one query inserted %0d candidates in %0d cycles",
                       inserts_after - inserts_before, cycle_after - cycle_before));
    end
    if (rate < 0.45) begin
      report($sformatf("one query alone inserts %0.3f candidates per cycle", rate));
    end
    wait_streams();
    wait_results();
    run_group(1, 1);

    measure_fill(2, 2);
    measure_fill(4, 4);
    measure_overtake(8, 9);

    // order and passing at the merge nodes
    check_merge_order(2);
    for (int bank = 0; bank < 8; bank++) begin
      check_held_pass(2, 3, bank, bank ^ 1);
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int shift = 0; shift < 2; shift++) begin
        check_held_pass(2, 3, bank, bank ^ 1, 1, shift);
      end
    end
    for (int bank = 0; bank < 8; bank += 2) begin
      for (int offset = 0; offset < ROOT_PASS_OFFSETS; offset++) begin
        check_root_pass(2, 3, bank, offset);
      end
    end
    check_slot_order(2, 3);

    // blocks of two queries by turns in every tile
    for (int bank = 0; bank < 8; bank++) begin
      check_buffer_turns(2, 3, bank);
    end

    // random fills, one draw of the traffic after another
    mix_random = 1'b1;
    for (int draw = 1; draw <= FILL_DRAWS; draw++) begin
      measure_random_draw(FILL_FIRST + FILL_QUERIES * (draw - 1), draw);
    end
    mix_random = 1'b0;
    finish_run(cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Heap rate with several queries
  // ---------------------------------------------------------------------------

  // Threshold updates are logged from the cycle after the start updates
  task automatic start_log();
    log_cycle.delete();
    log_tag.delete();
    for (int t = 0; t < 4; t++) begin
      first_beat[t] = NEVER;
    end
    logging = 1'b1;
  endtask

  task automatic start_together(int first, int total);
    start_group(first, total);
    start_log();
  endtask

  localparam real FILL_RATE_BOUND = 0.95;

  // While a heap fills, its root is empty, so every candidate that reaches it is
  // an insertion and sends one update. The first fills of all the queries
  // together must come at 0.95 insertions per cycle or more.
  task automatic measure_fill(int first, int total);
    int  fill;
    int  span;
    int  alone;
    real rate;
    fill = 0;
    for (int q = first; q < first + total; q++) begin
      fill += field(q, FIELD_K);
    end
    start_together(first, total);
    mix_random = 1'b1;
    for (int q = first; q < first + total; q++) begin
      launch(q);
    end
    wait_streams();
    wait_results();
    logging = 1'b0;
    mix_random = 1'b0;

    if (log_cycle.size() < fill) begin
      report($sformatf("%0d threshold updates while %0d queries filled %0d nodes",
                       log_cycle.size(), total, fill));
    end else begin
      span = log_cycle[fill - 1] - log_cycle[0] + 1;
      rate = real'(fill) / span;

      // empty slots between two updates of one tag, where one query alone was served
      alone = 0;
      for (int i = 1; i < fill; i++) begin
        if (log_tag[i] == log_tag[i - 1]) begin
          alone += log_cycle[i] - log_cycle[i - 1] - 1;
        end
      end
      $display("heap fill of %0d queries: %0d insertions in %0d cycles, %0.3f per cycle", total,
               fill, span, rate);
      $display("heap fill of %0d queries: %0d empty slots, %0d of them between updates of one tag",
               total, span - fill, alone);
      $display("FIGURE fill_%0d_queries_per_cycle %0.3f", total, rate);
      if (rate < FILL_RATE_BOUND) begin
        report($sformatf("heap fill of %0d queries at %0.3f insertions per cycle, below %0.2f",
                         total, rate, FILL_RATE_BOUND));
      end
    end
  endtask

  task automatic measure_random_fill(int first, int total, string name);
    real rate;
    random_fill_rate(first, total, name, rate);
    if (rate >= 0.0) begin
      $display("FIGURE fill_random_%s_per_cycle %0.3f", name, rate);
    end
  endtask

  // Random scores on random tags, each bank drawing its tags from the first
  // query's seed. The rate is the updates after the first, up to the sum of
  // the queries' k, over the cycles from the first update to the last, and -1
  // when the queries made fewer updates.
  task automatic random_fill_rate(int first, int total, string name, output real rate);
    int fill;
    int span;
    rate = -1.0;
    fill = 0;
    for (int q = first; q < first + total; q++) begin
      fill += field(q, FIELD_K);
    end
    mix_seed = 32'(field(first, FIELD_SEED));
    start_together(first, total);
    for (int q = first; q < first + total; q++) begin
      launch(q);
    end
    wait_streams();
    wait_results();
    logging = 1'b0;

    if (log_cycle.size() < fill) begin
      report($sformatf("%0d threshold updates while %0d queries filled %0d nodes",
                       log_cycle.size(), total, fill));
      return;
    end
    span = log_cycle[fill - 1] - log_cycle[0];
    rate = real'(fill - 1) / span;
    $display("random fill %s: updates 1 to %0d in cycles %0d to %0d, %0.3f per cycle", name,
             fill, log_cycle[0], log_cycle[fill - 1], rate);
    if (rate < FILL_RATE_BOUND) begin
      report($sformatf("random fill of %0d queries (%s) at %0.3f insertions per cycle, below %0.2f",
                       total, name, rate, FILL_RATE_BOUND));
    end
  endtask

  // Each candidate of the leader on bank 0 beats all before it, so every one is
  // inserted, and the follower on bank 7, in the other half of the merge tree,
  // has poorer scores. The follower's first insertion must not wait for the
  // leader. A lone candidate reaches bankN_thr 22 cycles after the feeder takes
  // it: feeder 1, tile 10 (T0, T1, S1 to S6, buffer, output), merge tree 6
  // (three levels of input buffer and output register), heap queue 1, issue 1,
  // root write 1 and 2 to the bank port. To this the bound adds 10 cycles in
  // which the merge nodes on the follower's path and the issue stage may still
  // send the leader's candidates first. The leader cannot keep the follower
  // out for longer, because every node input keeps its last free entry for a
  // query other than the one that fills the rest, and neither the root nor
  // the issue stage takes one query in two consecutive cycles.
  localparam int OVERTAKE_BOUND = 22 + 10;

  task automatic measure_overtake(int leader, int follower);
    int  leader_tag;
    int  follower_tag;
    int  follower_first;
    int  follower_fill;
    int  follower_count;
    int  leader_last;
    int  window_end;
    int  window_count;
    real rate;
    leader_tag = query_tag(leader);
    follower_tag = query_tag(follower);
    start_together(leader, 2);
    launch(leader);
    launch(follower);
    wait_streams();

    // last beats on the banks that sent no beat of the query
    wait_credits();
    for (int b = 1; b < 8; b++) begin
      send_direct(b, '1, leader_tag, 1'b1);
    end
    step(1);
    for (int b = 0; b < 7; b++) begin
      send_direct(b, '1, follower_tag, 1'b1);
    end
    wait_results();
    logging = 1'b0;

    follower_first = NEVER;
    follower_fill = NEVER;
    follower_count = 0;
    leader_last = NEVER;
    foreach (log_cycle[i]) begin
      if (int'(log_tag[i]) == follower_tag) begin
        follower_count++;
        if (follower_count == 1) begin
          follower_first = log_cycle[i];
        end
        if (follower_count == field(follower, FIELD_K)) begin
          follower_fill = log_cycle[i];
        end
      end
      if (int'(log_tag[i]) == leader_tag) begin
        leader_last = log_cycle[i];
      end
    end
    if (follower_fill == NEVER || leader_last == NEVER || first_beat[follower_tag] == NEVER) begin
      report("overtake case: a query made fewer insertions than its k");
      return;
    end

    $display("overtake: first insertion of tag %0d %0d cycles after its first beat (bound %0d)",
             follower_tag, follower_first - first_beat[follower_tag], OVERTAKE_BOUND);
    if (follower_first - first_beat[follower_tag] > OVERTAKE_BOUND) begin
      report($sformatf("first insertion of tag %0d came %0d cycles after its first beat",
                       follower_tag, follower_first - first_beat[follower_tag]));
    end

    // rate from the first insertion until the follower's heap is full, or the
    // leader has no candidate left
    window_end = (follower_fill < leader_last) ? follower_fill : leader_last;
    window_count = 0;
    foreach (log_cycle[i]) begin
      if (log_cycle[i] <= window_end) begin
        window_count++;
      end
    end
    rate = real'(window_count) / (window_end - log_cycle[0] + 1);
    $display("overtake: %0d insertions in %0d cycles with both queries at work, %0.3f per cycle",
             window_count, window_end - log_cycle[0] + 1, rate);
    if (rate < 0.95) begin
      report($sformatf("two queries inserted at %0.3f per cycle, below 0.95", rate));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Order at the merge nodes
  // ---------------------------------------------------------------------------

  // Update of a tag to a value, at or after an edge
  task automatic wait_update(int tag, logic [15:0] value, int from_edge, int limit,
                             output int update_edge);
    update_edge = NEVER;
    for (int waited = 0; waited < limit && update_edge == NEVER; waited++) begin
      if (thr_last[tag] == value && update_cycle[tag] >= from_edge) begin
        update_edge = update_cycle[tag];
      end else begin
        step(1);
      end
    end
  endtask

  function automatic int updates_logged(int tag, int until_cycle);
    int total;
    total = 0;
    foreach (log_cycle[i]) begin
      if (int'(log_tag[i]) == tag && log_cycle[i] <= until_cycle) begin
        total++;
      end
    end
    return total;
  endfunction

  // Two candidates of a query of k = 1 meet at one merge node in the same
  // cycle, both better than the root, with the better one on each input in
  // turn. Sent first, the better one alone writes the root and the other is
  // dropped at the heap without an update. Sent the other way, the pair
  // writes the root twice.
  task automatic check_merge_order(int tag);
    int          node_banks [7][2];
    logic [15:0] root;
    logic [15:0] better;
    logic [15:0] worse;
    int          taken_edge;
    int          update_edge;
    int          updates;
    int          pairs_checked;

    // four leaves, two middle nodes and the root
    node_banks = '{'{0, 1}, '{2, 3}, '{4, 5}, '{6, 7}, '{1, 2}, '{5, 6}, '{3, 4}};

    reg_write(q_k(tag), 32'd1);
    starts_taken++;
    command(tag, CMD_START);
    wait_running(tag);
    root = 16'h8000;
    insert_root(tag, root, taken_edge, update_edge);

    // one live lane a beat, since the root is below 0xFFFF
    pairs_checked = 0;
    foreach (node_banks[node]) begin
      for (int side = 0; side < 2; side++) begin
        better = root - 16'h0100;
        worse = better + 16'h0080;
        wait_credits();
        start_log();
        send_direct(node_banks[node][side], {{7{16'hFFFF}}, better}, tag, 1'b0);
        send_direct(node_banks[node][1 - side], {{7{16'hFFFF}}, worse}, tag, 1'b0);
        taken_edge = cycle + 1;
        wait_update(tag, better, taken_edge, 300, update_edge);
        step(8);
        logging = 1'b0;
        updates = updates_logged(tag, NEVER);
        if (update_edge == NEVER || updates != 1) begin
          report($sformatf("banks %0d and %0d, %h on bank %0d and %h: %0d threshold updates",
                           node_banks[node][0], node_banks[node][1], better,
                           node_banks[node][side], worse, updates));
        end else begin
          pairs_checked++;
        end
        root = better;
      end
    end
    $display("merge order: %0d of 14 pairs of candidates gave one threshold update each",
             pairs_checked);

    command(tag, CMD_ABORT);
    end_aborted(tag);
  endtask

  // The held query, k = 127, floods one input of a leaf node with 14 beats.
  // The bank of the other input sends it one beat whose seven best lanes beat
  // the flood and whose worst does not, so the seven leave first and the worst
  // then waits at the head of its input until the flood ends. Its 120
  // candidates leave the root empty, so every lane stays live. The passing
  // query's beat, k = 1, follows once the held query's heap queue sets and
  // clears its hold in turn, and its best candidate must pass the held head.
  // The bound is the 22 cycles of a lone insertion and 10 cycles in which the
  // merge nodes on the passing query's path and the issue stage may send the
  // held query's candidates first. The held head cannot stop the candidate,
  // which leaves its input as the oldest of its own query, and every input
  // ahead keeps a free entry for a query other than the held one.
  //
  // Given a marker tag, an aborted query's end token goes one cycle ahead of
  // the passing beat, so that its end marker and the passing candidate wait
  // behind the held head together, and the input must act on the older of
  // the two. The shift moves both by a cycle against the flood, whose entries
  // leave the leaf in every second cycle.
  localparam int PASS_DELAY = 24;
  localparam int PASS_BOUND = 22 + 10;

  task automatic check_held_pass(int held_tag, int passing_tag, int bank, int flood_bank,
                                 int marker_tag = -1, int shift = 0);
    int    first_update;
    int    held_before;
    int    latency;
    string name;

    reg_write(q_k(held_tag), 32'd127);
    reg_write(q_k(passing_tag), 32'd1);
    starts_taken += 2;
    command(held_tag, CMD_START);
    command(passing_tag, CMD_START);
    wait_running(held_tag);
    wait_running(passing_tag);
    if (marker_tag >= 0) begin
      reg_write(q_k(marker_tag), 32'd1);
      starts_taken++;
      command(marker_tag, CMD_START);
      wait_running(marker_tag);
      command(marker_tag, CMD_ABORT);
    end
    wait_credits();
    start_log();

    fork
      for (int beat = 0; beat < CREDITS; beat++) begin
        send_direct(flood_bank, {8{16'h4000 + 16'(16 * beat)}}, held_tag, 1'b0);
        step(1);
      end
      begin
        send_direct(bank, {16'hF000, 16'h0106, 16'h0105, 16'h0104, 16'h0103, 16'h0102,
                           16'h0101, 16'h0100}, held_tag, 1'b0);
        step(PASS_DELAY + shift);
        if (marker_tag >= 0) begin
          send_direct(bank, '1, marker_tag, 1'b1);
          step(1);
        end
        send_direct(bank, {8{16'h2000}}, passing_tag, 1'b0);
      end
    join

    wait_update(passing_tag, 16'h2000, 0, 400, first_update);
    logging = 1'b0;
    latency = (first_update == NEVER) ? NEVER : first_update - first_beat[passing_tag];
    held_before = updates_logged(held_tag, first_update);
    name = (marker_tag < 0) ? "held pass" : $sformatf("held pass behind end of tag %0d, shift %0d",
                                                      marker_tag, shift);
    $display("%s on bank %0d: tag %0d inserted %0d cycles after its beat (bound %0d), %s", name,
             bank, passing_tag, latency, PASS_BOUND,
             $sformatf("after %0d insertions of tag %0d", held_before, held_tag));
    if (latency > PASS_BOUND) begin
      report($sformatf("%s, bank %0d: first insertion of tag %0d came %0d cycles after its beat",
                       name, bank, passing_tag, latency));
    end

    command(held_tag, CMD_ABORT);
    command(passing_tag, CMD_ABORT);
    if (marker_tag >= 0) begin
      end_aborted(marker_tag, bank);
    end
    end_aborted(held_tag);
    end_aborted(passing_tag);
  endtask

  // The held query, k = 127, is held at one input of the root. Two banks of
  // the other half flood the root's other input with its better candidates,
  // and a beat of worse ones from the other leaf of the passing half leaves
  // three entries in the held input, which keeps its last entry for another
  // query. The passing query, also k = 127, sends one beat of eight
  // candidates through the middle node, and a second beat of worse scores of
  // the held query follows on the leaf's other bank, so that over the
  // offsets the two queries' entries meet at the middle node's input in
  // every order. Every insertion of the passing query sends an update, and
  // the eighth must come within the bound of a held pass and 4 cycles for
  // each candidate after the first. Each of those waits for the one entry
  // that the root's input keeps free, which turns round in 4 cycles: up to 2
  // until the root sends it, since the root never sends the held query in
  // two consecutive cycles, 1 for the registered ready and 1 in the middle
  // node's output register.
  localparam int ROOT_FLOOD_BEATS = 6;
  localparam int ROOT_PASS_AFTER  = 16;
  localparam int ROOT_PASS_BOUND  = PASS_BOUND + 4 * 7;

  task automatic check_root_pass(int held_tag, int passing_tag, int bank, int offset);
    int first_update;
    int last_update;
    int held_before;
    int latency;
    int passed;

    reg_write(q_k(held_tag), 32'd127);
    reg_write(q_k(passing_tag), 32'd127);
    starts_taken += 2;
    command(held_tag, CMD_START);
    command(passing_tag, CMD_START);
    wait_running(held_tag);
    wait_running(passing_tag);
    wait_credits();
    start_log();

    fork
      for (int beat = 0; beat < ROOT_FLOOD_BEATS; beat++) begin
        send_direct(bank ^ 4, {8{16'h4000 + 16'(16 * beat)}}, held_tag, 1'b0);
        send_direct(bank ^ 6, {8{16'h4008 + 16'(16 * beat)}}, held_tag, 1'b0);
        step(1);
      end
      begin
        step(4);
        send_direct(bank ^ 2, {16'hF007, 16'hF006, 16'hF005, 16'hF004, 16'hF003, 16'hF002,
                               16'hF001, 16'hF000}, held_tag, 1'b0);
        step(ROOT_PASS_AFTER);
        send_direct(bank, {16'h2007, 16'h2006, 16'h2005, 16'h2004, 16'h2003, 16'h2002,
                           16'h2001, 16'h2000}, passing_tag, 1'b0);
        step(offset);
        send_direct(bank ^ 1, {16'hF017, 16'hF016, 16'hF015, 16'hF014, 16'hF013, 16'hF012,
                               16'hF011, 16'hF010}, held_tag, 1'b0);
      end
    join

    passed = 0;
    for (int waited = 0; waited < 400 && passed < 8; waited++) begin
      step(1);
      passed = updates_logged(passing_tag, NEVER);
    end
    logging = 1'b0;
    first_update = NEVER;
    last_update = NEVER;
    foreach (log_cycle[i]) begin
      if (int'(log_tag[i]) == passing_tag) begin
        if (first_update == NEVER) begin
          first_update = log_cycle[i];
        end
        last_update = log_cycle[i];
      end
    end
    latency = (passed < 8) ? NEVER : last_update - first_beat[passing_tag];
    first_update = (first_update == NEVER) ? NEVER : first_update - first_beat[passing_tag];
    held_before = updates_logged(held_tag, last_update);
    $display("root pass on bank %0d, offset %0d: %0d insertions of tag %0d, %0d to %0d %s", bank,
             offset, passed, passing_tag, first_update, latency,
             $sformatf("cycles after its beat (bound %0d), after %0d insertions of tag %0d",
                       ROOT_PASS_BOUND, held_before, held_tag));
    if (latency > ROOT_PASS_BOUND) begin
      report($sformatf("root pass on bank %0d, offset %0d: %0d of 8 insertions of tag %0d, %s",
                       bank, offset, passed, passing_tag,
                       $sformatf("the last %0d cycles after its beat", latency)));
    end

    command(held_tag, CMD_ABORT);
    command(passing_tag, CMD_ABORT);
    end_aborted(held_tag);
    end_aborted(passing_tag);
  endtask

  // The held query's heap is first filled with 127 candidates of 0xFFF0, so
  // that its lanes of 0xFFFF are dead and a beat can carry a chosen number of
  // its candidates. Held at the root as in a root pass, it is then held at
  // leaf 2 too, once two of its three candidates on bank 5 wait in the middle
  // node and the third waits at the head of the leaf's input. Eight beats of
  // the passing query, k = 1 with its root at 0x8000, follow on bank 5, one
  // live candidate each and each better than the one before. They queue
  // behind the held head in both slots of the input and leave it one at a
  // time, as the middle node's free entry turns round. Sent in their order,
  // every one of them writes the root, and any two that change places give
  // one update less.
  localparam int SLOT_FILL_BEATS  = 16;
  localparam int SLOT_ORDER_BEATS = 8;

  task automatic check_slot_order(int held_tag, int passing_tag);
    int taken_edge;
    int update_edge;
    int passed;

    reg_write(q_k(held_tag), 32'd127);
    reg_write(q_k(passing_tag), 32'd1);
    starts_taken += 2;
    command(held_tag, CMD_START);
    command(passing_tag, CMD_START);
    wait_running(held_tag);
    wait_running(passing_tag);

    // held heap full at 0xFFF0, passing root at 0x8000
    wait_credits();
    for (int beat = 0; beat < SLOT_FILL_BEATS; beat += 8) begin
      for (int b = 0; b < 8; b++) begin
        send_direct(b, {8{16'hFFF0}}, held_tag, 1'b0);
      end
      step(1);
    end
    wait_update(held_tag, 16'hFFF0, 0, 1000, update_edge);
    if (update_edge == NEVER) begin
      report($sformatf("slot order: heap of tag %0d not full within 1000 cycles", held_tag));
    end
    insert_root(passing_tag, 16'h8000, taken_edge, update_edge);
    wait_credits();
    start_log();

    fork
      for (int beat = 0; beat < ROOT_FLOOD_BEATS; beat++) begin
        send_direct(0, {8{16'h4000 + 16'(16 * beat)}}, held_tag, 1'b0);
        send_direct(2, {8{16'h4008 + 16'(16 * beat)}}, held_tag, 1'b0);
        step(1);
      end
      begin
        step(4);
        send_direct(6, {16'hF007, 16'hF006, 16'hF005, 16'hF004, 16'hF003, 16'hF002,
                        16'hF001, 16'hF000}, held_tag, 1'b0);
        step(ROOT_PASS_AFTER);
        send_direct(5, {{5{16'hFFFF}}, 16'hF012, 16'hF011, 16'hF010}, held_tag, 1'b0);
        for (int beat = 0; beat < SLOT_ORDER_BEATS; beat++) begin
          step(1);
          send_direct(5, {{7{16'hFFFF}}, 16'h3000 - 16'(16'h0100 * beat)}, passing_tag, 1'b0);
        end
      end
    join

    passed = 0;
    for (int waited = 0; waited < 400 && passed < SLOT_ORDER_BEATS; waited++) begin
      step(1);
      passed = updates_logged(passing_tag, NEVER);
    end
    step(40);
    logging = 1'b0;
    passed = updates_logged(passing_tag, NEVER);
    $display("slot order on bank 5: %0d of %0d candidates of tag %0d wrote the root", passed,
             SLOT_ORDER_BEATS, passing_tag);
    if (passed != SLOT_ORDER_BEATS) begin
      report($sformatf("slot order on bank 5: %0d threshold updates of tag %0d, %0d expected",
                       passed, passing_tag, SLOT_ORDER_BEATS));
    end

    command(held_tag, CMD_ABORT);
    command(passing_tag, CMD_ABORT);
    end_aborted(held_tag);
    end_aborted(passing_tag);
  endtask

  // ---------------------------------------------------------------------------
  // Turns at the tile buffer
  // ---------------------------------------------------------------------------

  // One bank sends five beats of the first query, k = 127, whose heap fills so
  // that every candidate is inserted, and then one beat of the second query,
  // k = 1, with better scores. That beat's block reaches the buffer behind four
  // blocks of the first query while the first block is still at the head, and
  // the head must take it next.
  //
  // The check counts the first query's insertions before the second query's
  // first update. Only the eight candidates of the head block may come first.
  // The later blocks leave the tile behind the second query's block and share
  // its leaf input, where the older entry becomes the front while its query
  // has credit, and no threshold on the path drops the better score. A tile
  // that turns one block late gives 16, and one that keeps age order 40.
  localparam int TURN_BLOCKS = 5;
  localparam int TURN_BEFORE = 8 + 3;

  task automatic check_buffer_turns(int first_tag, int other_tag, int bank);
    int first_update;
    int first_before;
    int latency;
    string outcome;

    reg_write(q_k(first_tag), 32'd127);
    reg_write(q_k(other_tag), 32'd1);
    starts_taken += 2;
    command(first_tag, CMD_START);
    command(other_tag, CMD_START);
    wait_running(first_tag);
    wait_running(other_tag);
    wait_credits();
    start_log();

    for (int beat = 0; beat < TURN_BLOCKS; beat++) begin
      send_direct(bank, {8{16'h4000 + 16'(16 * beat)}}, first_tag, 1'b0);
      step(1);
    end
    send_direct(bank, {8{16'h2000}}, other_tag, 1'b0);

    wait_update(other_tag, 16'h2000, cycle, 400, first_update);
    logging = 1'b0;
    first_before = updates_logged(first_tag, first_update);
    if (first_update == NEVER) begin
      outcome = "never inserted";
    end else begin
      latency = first_update - first_beat[other_tag];
      outcome = $sformatf("inserted %0d cycles after its beat", latency);
    end
    outcome = $sformatf("tag %0d %s, after %0d insertions of tag %0d (bound %0d)",
                        other_tag, outcome, first_before, first_tag, TURN_BEFORE);
    $display("buffer turns on bank %0d: %s", bank, outcome);
    if (first_update == NEVER || first_before > TURN_BEFORE) begin
      report($sformatf("buffer turns, bank %0d: %s", bank, outcome));
    end

    command(first_tag, CMD_ABORT);
    command(other_tag, CMD_ABORT);
    end_aborted(first_tag);
    end_aborted(other_tag);
  endtask

  // One draw: fills of two queries at k 127, then of four at k 100, then of two
  // again on the other tags once the four have drained
  task automatic measure_random_draw(int first, int draw);
    measure_random_fill(first, 2, $sformatf("s%0d_2_queries", draw));
    measure_random_fill(first + 2, 4, $sformatf("s%0d_4_queries", draw));
    measure_random_fill(first + 6, 2, $sformatf("s%0d_2_queries_later", draw));
  endtask

  // Fills of two queries at k 127 in each draw, on tags 1 and 2 and then on
  // tags 3 and 0, every bank choosing the tag of each beat from its pointer.
  // The figure is the lowest rate of the run.
  localparam int POINTER_DRAWS = 6;

  task automatic run_tag_pointer();
    real rate;
    real lowest;
    lowest = 1.0;
    mix_pointer = 1'b1;
    for (int draw = 1; draw <= POINTER_DRAWS; draw++) begin
      random_fill_rate(4 * (draw - 1), 2, $sformatf("pointer_s%0d_2_queries", draw), rate);
      if (rate < lowest) begin
        lowest = rate;
      end
      random_fill_rate(4 * (draw - 1) + 2, 2, $sformatf("pointer_s%0d_2_queries_later", draw),
                       rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    mix_pointer = 1'b0;
    $display("FIGURE fill_2_queries_pointer_per_cycle %0.3f", lowest);
    finish_run(cycle);
  endtask

  task automatic run_lastfilter();
    check_filter_timing(1);
    bank_filter = 1'b1;
    run_group(0, 4);
    run_group(4, 4);
    finish_run(cycle);
  endtask

  // A stalled drain backs up the heap, the merge tree, the tiles and the banks
  task automatic run_backpressure();
    ready_mode = READY_LOW;
    for (int q = 0; q < 3; q++) begin
      start_query(q);
    end
    for (int q = 0; q < 3; q++) begin
      wait_running(query_tag(q));
    end
    for (int q = 0; q < 3; q++) begin
      launch(q);
    end
    wait_status(0, STATE_DRAINING, 1'b0);
    step(3000);
    $display("backpressure: %0d bank cycles without credit while the drain was held",
             starved_cycles);
    ready_mode = READY_RANDOM;
    ready_percent = 8'd50;
    finish_run(cycle);
  endtask

  task automatic run_commands();
    // abort of an idle tag
    command(3, CMD_ABORT);
    step(20);
    expect_status(3, STATE_IDLE, 1'b0);

    // beats of an idle tag, last included, then a query on it
    launch(0);
    wait_streams();
    step(30);
    expect_reg(ADDR_IDLE_DROPS, 32'(idle_tally));
    expect_status(2, STATE_IDLE, 1'b0);
    run_query(1);
    wait_streams();
    wait_results();

    // restart during a drain
    ready_mode = READY_LOW;
    run_query(2);
    wait_streams();
    wait_status(0, STATE_DRAINING, 1'b0);
    reg_write(q_k(0), 32'(field(3, FIELD_K)));
    issue_start(3);
    expect_status(0, STATE_DRAINING, 1'b1);
    command(0, CMD_START);
    expect_status(0, STATE_DRAINING, 1'b1);
    ready_mode = READY_RANDOM;
    ready_percent = 8'd50;
    wait_running(0);
    launch(3);
    wait_streams();
    wait_results();

    // start in the cycle after res_last
    ready_mode = READY_ALWAYS;
    run_query(4);
    reg_write(q_k(1), 32'(field(5, FIELD_K)));
    begin
      logic [7:0] lasts;
      lasts = check_last_count[1];
      while (check_last_count[1] == lasts) begin
        @(negedge core_clk);
      end
    end
    issue_start(5);
    wait_running(1);
    launch(5);
    wait_streams();
    wait_results();
    restart_sweep(17, 18);

    // abort mid-stream: the banks pause until every credit is back, and on
    // resuming each beat is dropped at T1 with its credit returned at once
    run_query(6);
    wait_rows(0, 3, 10);
    send_enable = 1'b0;
    command(3, CMD_ABORT);
    expect_status(3, STATE_ABORTING, 1'b0);
    step(150);
    for (int b = 0; b < 8; b++) begin
      if (bank_credits[b] != CREDITS) begin
        report($sformatf("bank %0d holds %0d credits after a pause of 150 cycles", b,
                         bank_credits[b]));
      end
    end
    begin
      logic [31:0] inserts_before;
      logic [31:0] inserts_after;
      reg_read(ADDR_INSERTS, inserts_before);
      credits_out_peak = 0;
      send_enable = 1'b1;
      wait_streams();
      if (credits_out_peak > CREDIT_TRIP) begin
        report($sformatf("a bank had %0d credits out while sending beats of an aborted query",
                         credits_out_peak));
      end
      step(60);
      reg_read(ADDR_INSERTS, inserts_after);
      if (inserts_after != inserts_before) begin
        report($sformatf("INSERTS grew from %0d to %0d while tag 3 was aborting", inserts_before,
                         inserts_after));
      end
    end
    wait_status(3, STATE_IDLE, 1'b0);

    // abort mid-stream, then restart while aborting
    run_query(16);
    wait_rows(0, 3, 60);
    command(3, CMD_ABORT);
    expect_status(3, STATE_ABORTING, 1'b0);
    reg_write(q_k(3), 32'(field(7, FIELD_K)));
    issue_start(7);
    expect_status(3, STATE_ABORTING, 1'b1);
    wait_running(3);
    launch(7);
    wait_streams();
    wait_results();

    // abort during a drain
    ready_mode = READY_LOW;
    run_query(8);
    wait_streams();
    wait_status(2, STATE_DRAINING, 1'b0);
    command(2, CMD_ABORT);
    step(10);
    expect_status(2, STATE_DRAINING, 1'b0);

    // beats of a draining tag are dropped
    launch(15);
    wait_streams();
    step(30);
    expect_reg(ADDR_IDLE_DROPS, 32'(idle_tally));
    expect_status(2, STATE_DRAINING, 1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 8'd50;
    wait_results();
    wait_status(2, STATE_IDLE, 1'b0);

    // START and ABORT in one write
    ready_mode = READY_ALWAYS;
    run_query(9);
    wait_rows(0, 1, 50);
    reg_write(q_k(1), 32'(field(10, FIELD_K)));
    issue_start(10, CMD_START | CMD_ABORT);
    expect_status(1, STATE_ABORTING, 1'b1);
    wait_running(1);
    launch(10);
    wait_streams();
    wait_results();

    // four starts in quick succession
    run_group(11, 4);

    // a start while three queries insert in every heap slot
    run_group_start(19, 3);
    wait_rows(0, 2, 4);
    start_query(22);
    wait_running(3);
    launch(22);
    wait_streams();
    wait_results();
    finish_run(cycle);
  endtask

  // Two queries of one tag and one k take turns. The last result of each is
  // held while the START of the next is written, and released one cycle later
  // on each turn than on the one before, so the START meets the end of the
  // drain at every offset.
  task automatic restart_sweep(int first, int second);
    int query;
    int tag;
    tag = query_tag(first);
    ready_mode = READY_ALWAYS;
    run_query(first);
    for (int offset = 0; offset < 16; offset++) begin
      query = (offset % 2 == 0) ? second : first;
      ready_mode = READY_HOLD;
      wait_streams();
      while (!(res_valid && res_last && res_qid == 2'(tag))) begin
        @(negedge core_clk);
      end
      fork
        issue_start(query);
        begin
          step(offset);
          ready_mode = READY_ALWAYS;
        end
      join
      wait_running(tag);
      launch(query);
    end
    wait_streams();
    wait_results();
  endtask

  task automatic run_core_reset();
    // odd START and ABORT counts on the tag that starts after the reset
    command(1, CMD_ABORT);
    run_group_start(0, 2);
    step(300);
    reg_write(q_k(1), 32'(field(3, FIELD_K)));
    core_reset_pulse(1'b0, 3);
    expect_reg(q_k(0), 32'(field(0, FIELD_K)));
    wait_running(1);
    launch(3);

    // the rest of the interrupted query, last beats included, then a new query
    launch(7);
    wait_streams();
    step(30);
    expect_reg(ADDR_IDLE_DROPS, 32'(idle_tally));
    expect_status(0, STATE_IDLE, 1'b0);
    run_query(2);
    wait_streams();
    wait_results();

    command(2, CMD_ABORT);
    run_group_start(4, 2);
    step(200);
    core_reset_pulse(1'b1, 6);
    wait_running(2);
    launch(6);
    wait_streams();
    wait_results();
    finish_run(cycle);
  endtask

  // A reset of the register file must not turn odd toggle counts into commands
  task automatic run_cfg_reset();
    run_group(0, 1);

    run_query(1);
    step(50);
    reg_write(q_k(0), 32'(field(2, FIELD_K)));
    issue_start(2, CMD_START | CMD_ABORT);
    run_query(3);
    wait_running(0);
    launch(2);
    step(200);
    u_axil.read_held(q_k(1));
    cfg_reset_pulse(1'b0, 4);
    for (int t = 1; t < 4; t++) begin
      expect_reg(q_k(t), 32'd100);
    end
    expect_status(0, STATE_RUNNING, 1'b0);
    expect_status(1, STATE_RUNNING, 1'b0);
    expect_status(3, STATE_IDLE, 1'b0);
    wait_streams();
    wait_running(2);

    // k of 100 from the reset value
    start_query(5);
    wait_running(3);
    launch(4);
    launch(5);
    wait_streams();
    wait_results();

    issue_start(6);
    wait_running(1);
    launch(6);
    step(150);
    u_axil.write_held(q_k(2), 32'd17);
    cfg_reset_pulse(1'b1, 7);
    expect_reg(q_k(2), 32'd100);
    expect_status(1, STATE_RUNNING, 1'b0);
    expect_status(2, STATE_IDLE, 1'b0);
    expect_status(3, STATE_IDLE, 1'b0);
    wait_running(0);
    launch(7);
    wait_streams();
    wait_results();
    for (int t = 0; t < 4; t++) begin
      wait_status(t, STATE_IDLE, 1'b0);
    end

    command_sweep(CMD_START);
    command_sweep(CMD_ABORT);
    for (int offset = -3; offset <= 6; offset++) begin
      access_at_reset(offset);
    end
    finish_run(cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Commands at a cfg reset
  // ---------------------------------------------------------------------------

  // An aborted query ends once every bank has sent a last beat. A bank that
  // has sent its own already is skipped.
  task automatic end_aborted(int tag, int sent_bank = -1);
    wait_credits();
    for (int b = 0; b < 8; b++) begin
      if (b != sent_bank) begin
        send_direct(b, '1, tag, 1'b1);
      end
    end
    wait_status(tag, STATE_IDLE, 1'b0);
    wait_credits();
  endtask

  // A command to tag 1 is held on the write channels from a quarter cycle after
  // a core edge, and cfg_rst_n falls for its minimum length SHIFT core cycles
  // later. Edges are counted from the first at which the pin is sampled low
  // (edge 0). The register file's reset rises at edge 1 and takes effect at
  // edge 2, so a write offered at edge -1 is taken at edge 0 and one offered at
  // edge 0 is taken at edge 1. Whatever the phase, a write answered OKAY acts,
  // and one that the reset ends unanswered does not.
  task automatic command_at_reset(logic [31:0] value, int shift, output int offered);
    int          resp;
    int          taken;
    logic [31:0] status;
    logic [31:0] expected;
    logic        okay;
    string       name;

    name = (value == CMD_START) ? "START" : "ABORT";
    if (value == CMD_START) begin
      start_wait[1] = 1'b1;
    end else begin
      starts_taken++;
      command(1, CMD_START);
      wait_running(1);
      abort_sent[1] = 1'b1;
    end

    align(1'b1);
    write_offered_edge = NEVER;
    write_taken_edge = NEVER;
    fork
      begin
        step(8);
        u_axil.write_across_reset(q_cmd(1), value, resp);
      end
      begin
        step(8 + shift);
        cfg_reset_assert();
        step(8);
        cfg_reset_release();
      end
    join
    step(20);

    offered = write_offered_edge - cfg_low_edge;
    taken = (write_taken_edge == NEVER) ? NEVER : write_taken_edge - cfg_low_edge;
    okay = (resp == RESP_OKAY);
    reg_read(q_status(1), status);
    if (value == CMD_START) begin
      expected = okay ? STATE_RUNNING : STATE_IDLE;
    end else begin
      expected = okay ? STATE_ABORTING : STATE_RUNNING;
    end
    $display("%s offered at cfg reset edge %0d, taken at %0d, response %0d: Q_STATUS %h", name,
             offered, taken, resp, status);
    if (status != expected) begin
      report($sformatf("%s offered at cfg reset edge %0d, taken at %0d, response %0d: %s",
                       name, offered, taken, resp,
                       $sformatf("Q_STATUS of tag 1 %h, expected %h", status, expected)));
    end
    if (resp == RESP_SLVERR) begin
      report($sformatf("%s at a cfg reset answered SLVERR", name));
    end
    for (int t = 0; t < 4; t++) begin
      if (t != 1) begin
        expect_status(t, STATE_IDLE, 1'b0);
      end
    end

    // the start's threshold update, then the end of the query without results
    if (value == CMD_START) begin
      if (!okay && !start_wait[1]) begin
        report("a threshold update for tag 1 after a START that had no response");
      end
      if (status[1:0] == STATE_RUNNING && start_wait[1]) begin
        report("tag 1 reads RUNNING after a cfg reset without its start threshold of FFFF");
      end
      start_wait[1] = 1'b0;
      if (status[1:0] == STATE_RUNNING) begin
        starts_taken++;
        command(1, CMD_ABORT);
        end_aborted(1);
      end
    end else begin
      if (status[1:0] == STATE_RUNNING) begin
        command(1, CMD_ABORT);
      end
      end_aborted(1);
    end
  endtask

  // The fall of cfg_rst_n swept over seven cfg edges against the write
  task automatic command_sweep(logic [31:0] value);
    int         offered;
    logic [4:0] phases;
    phases = '0;
    for (int shift = -7; shift <= 6; shift++) begin
      command_at_reset(value, shift, offered);
      phases[0] |= (offered < -1);
      phases[1] |= (offered == -1);
      phases[2] |= (offered == 0);
      phases[3] |= (offered == 1);
      phases[4] |= (offered > 1);
    end
    if (phases != '1) begin
      report($sformatf("command sweep at cfg reset left out a phase: %b", phases));
    end
  endtask

  // A START to tag 1 and a read of Q_K of tag 2 are raised together a quarter
  // cycle after cfg edge OFFSET, counted from the first at which cfg_rst_n is
  // sampled low (edge 0), and held until taken, through the reset of minimum
  // length. One taken by edge 1 is served before the register file enters
  // reset and reads the Q_K written before it. Every other one must wait
  // until the reset has ended, read the reset value and still act.
  localparam logic [31:0] K_BEFORE_RESET = 32'd37;

  task automatic access_at_reset(int offset);
    int          write_resp;
    int          read_resp;
    int          write_taken;
    int          read_taken;
    int          last_served;
    int          out_of_reset;
    logic [31:0] data;
    logic [31:0] expected_k;
    logic [31:0] status;

    reg_write(q_k(2), K_BEFORE_RESET);
    start_wait[1] = 1'b1;

    // pin low from edge 0, four cfg cycles
    align(1'b1);
    write_taken_edge = NEVER;
    read_taken_edge = NEVER;
    fork
      begin
        step(2 * (5 + offset));
        u_axil.access_across_reset(q_cmd(1), CMD_START, q_k(2), write_resp, read_resp, data);
      end
      begin
        step(8);
        cfg_reset_assert();
        step(8);
        cfg_reset_release();
      end
    join
    step(20);

    write_taken = (write_taken_edge == NEVER) ? NEVER : write_taken_edge - cfg_low_edge;
    read_taken = (read_taken_edge == NEVER) ? NEVER : read_taken_edge - cfg_low_edge;
    last_served = CFG_RESET_STAGES - 1;
    out_of_reset = cfg_high_edge - cfg_low_edge + CFG_RESET_STAGES - 1;
    reg_read(q_status(1), status);
    $display("%s %0d: write taken at %0d, response %0d, read taken at %0d, response %0d, %s",
             "START and Q_K read raised after cfg reset edge", offset, write_taken, write_resp,
             read_taken, read_resp, $sformatf("Q_K %0d, Q_STATUS %h", data, status));

    // write
    if (write_taken == NEVER || write_resp != RESP_OKAY) begin
      report($sformatf("START raised after cfg reset edge %0d: taken at %0d, response %0d",
                       offset, write_taken, write_resp));
    end else if (write_taken > last_served && write_taken <= out_of_reset) begin
      report($sformatf("START raised after cfg reset edge %0d taken at %0d, in reset",
                       offset, write_taken));
    end
    if (status != STATE_RUNNING) begin
      report($sformatf("START raised after cfg reset edge %0d: Q_STATUS of tag 1 %h, expected %h",
                       offset, status, STATE_RUNNING));
    end

    // read
    expected_k = (read_taken <= last_served) ? K_BEFORE_RESET : 32'd100;
    if (read_taken == NEVER || read_resp != RESP_OKAY) begin
      report($sformatf("Q_K read raised after cfg reset edge %0d: taken at %0d, response %0d",
                       offset, read_taken, read_resp));
    end else if (read_taken > last_served && read_taken <= out_of_reset) begin
      report($sformatf("Q_K read raised after cfg reset edge %0d taken at %0d, in reset",
                       offset, read_taken));
    end else if (data != expected_k) begin
      report($sformatf("Q_K read raised after cfg reset edge %0d and taken at %0d returned %0d, %s",
                       offset, read_taken, data, $sformatf("expected %0d", expected_k)));
    end

    // the start's threshold update, then the end of the query without results
    if (status[1:0] == STATE_RUNNING) begin
      if (start_wait[1]) begin
        report("tag 1 reads RUNNING after a cfg reset without its start threshold of FFFF");
      end
      starts_taken++;
      command(1, CMD_ABORT);
      end_aborted(1);
    end
    start_wait[1] = 1'b0;
  endtask

  task automatic run_both_resets();
    run_group_start(0, 2);
    step(200);
    both_reset_pulse(1'b0, 2);
    expect_reg(q_k(1), 32'd100);
    issue_start(3);
    wait_running(0);
    wait_running(3);
    launch(2);
    launch(3);
    wait_streams();
    wait_results();

    run_group_start(4, 1);
    step(150);
    both_reset_pulse(1'b1, 5);
    wait_running(2);
    launch(5);
    finish_run(cycle);
  endtask

  task automatic run_axil();
    logic [11:0] unmapped [10];
    logic [11:0] read_only [9];
    logic [31:0] bad_k [4];
    logic [31:0] data;
    int write_resp;
    int read_resp;
    int write_edge;
    int read_edge;

    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_CONFIG, CONFIG_VALUE);
    expect_reg(ADDR_CORE_STATUS, 32'd0);
    for (int t = 0; t < 4; t++) begin
      expect_reg(q_k(t), 32'd100);
      expect_reg(q_cmd(t), 32'd0);
      expect_status(t, STATE_IDLE, 1'b0);
    end
    check_counters();

    // addresses outside the map, and misaligned ones
    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h10C, 12'h140, 12'h1F0, 12'h214, 12'h300,
                 12'hFFC, 12'h800};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, RESP_SLVERR);
      reg_write(unmapped[i], 32'h5, RESP_SLVERR);
    end
    reg_read(12'h001, data, RESP_SLVERR);
    reg_read(12'h102, data, RESP_SLVERR);
    reg_read(12'h203, data, RESP_SLVERR);
    reg_write(12'h101, 32'h5, RESP_SLVERR);
    reg_write(12'h106, CMD_START, RESP_SLVERR);

    // strobes other than 0xF
    reg_write(q_k(0), 32'h5, RESP_SLVERR, 4'h1);
    reg_write(q_k(0), 32'h5, RESP_SLVERR, 4'h7);
    reg_write(q_k(0), 32'h5, RESP_SLVERR, 4'h0);
    reg_write(q_cmd(0), CMD_START, RESP_SLVERR, 4'h1);
    expect_reg(q_k(0), 32'd100);

    // read-only registers
    read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_CORE_STATUS, q_status(2), ADDR_BEATS, ADDR_INSERTS,
                  ADDR_RESULTS, ADDR_IDLE_DROPS, ADDR_NOCREDIT};
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'h1, RESP_SLVERR);
    end
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_CONFIG, CONFIG_VALUE);
    expect_reg(ADDR_CORE_STATUS, 32'd0);
    expect_status(2, STATE_IDLE, 1'b0);

    // k out of range
    bad_k = '{32'd0, 32'd128, 32'h100, 32'h80000001};
    foreach (bad_k[i]) begin
      reg_write(q_k(1), bad_k[i], RESP_SLVERR);
    end
    expect_reg(q_k(1), 32'd100);
    reg_write(q_k(1), 32'd1);
    expect_reg(q_k(1), 32'd1);
    reg_write(q_k(1), 32'd127);
    expect_reg(q_k(1), 32'd127);

    // command bits above START and ABORT
    reg_write(q_cmd(0), 32'h4, RESP_SLVERR);
    reg_write(q_cmd(0), 32'h5, RESP_SLVERR);
    reg_write(q_cmd(0), 32'h80000001, RESP_SLVERR);
    reg_write(q_cmd(0), 32'h0);
    step(30);
    expect_status(0, STATE_IDLE, 1'b0);
    expect_reg(q_cmd(0), 32'd0);

    // read and write together: the read returns the value from before the write
    reg_write(q_k(2), 32'd40);
    u_axil.access(1'b1, q_k(2), 32'd55, 4'hF, 1'b1, q_k(2), write_resp, read_resp, data,
                  write_edge, read_edge);
    if (write_resp != RESP_OKAY || read_resp != RESP_OKAY) begin
      report($sformatf("read with write: responses %0d %0d", write_resp, read_resp));
    end
    if (read_edge <= write_edge && data != 32'd40) begin
      report($sformatf("read with write in cycle %0d/%0d returned %0d, expected 40", read_edge,
                       write_edge, data));
    end
    if (read_edge > write_edge && data != 32'd55) begin
      report($sformatf("read after write returned %0d, expected 55", data));
    end
    if (read_edge != write_edge) begin
      $display("note: read and write were accepted in different cycles");
    end
    expect_reg(q_k(2), 32'd55);
    u_axil.access(1'b1, q_k(3), 32'd9, 4'hF, 1'b1, q_k(2), write_resp, read_resp, data,
                  write_edge, read_edge);
    if (write_resp != RESP_OKAY || read_resp != RESP_OKAY || data != 32'd55) begin
      report($sformatf("read of Q_K2 with write of Q_K3: %0d %0d %0d", write_resp, read_resp, data));
    end
    expect_reg(q_k(3), 32'd9);

    // core-facing registers while the core is in reset
    core_reset_assert();
    step(12);
    expect_reg(ADDR_CORE_STATUS, 32'd1);
    reg_read(q_status(0), data, RESP_SLVERR);
    reg_read(q_cmd(0), data, RESP_SLVERR);
    reg_read(ADDR_BEATS, data, RESP_SLVERR);
    reg_read(ADDR_INSERTS, data, RESP_SLVERR);
    reg_read(ADDR_NOCREDIT, data, RESP_SLVERR);
    reg_write(q_cmd(0), CMD_START, RESP_SLVERR);
    reg_write(q_cmd(1), CMD_ABORT, RESP_SLVERR);
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(q_k(2), 32'd55);
    reg_write(q_k(2), 32'd56);
    core_reset_release();
    core_reset_settle();
    expect_reg(q_k(2), 32'd56);
    check_counters();

    run_group(0, 1);
    finish_run(cycle);
  endtask

  // Many drains: the query table runs again and again, and each START is
  // written while the tag's last query still runs or drains, so it waits
  // pending. The gaps and the ready share change from pass to pass.
  task automatic run_drains();
    int queries;
    int repeats;
    queries = int'(case_memory[HEADER_QUERIES]);
    repeats = int'(case_memory[HEADER_REPEATS]);
    bank_filter = 1'b1;
    ready_mode = READY_RANDOM;
    for (int q = 0; q < queries; q++) begin
      reg_write(q_k(query_tag(q)), 32'(field(q, FIELD_K)));
    end
    for (int pass = 0; pass < repeats; pass++) begin
      gap_percent = 8'((pass * 7) % 30);
      ready_percent = 8'(100 - (pass * 3) % 20);
      for (int q = 0; q < queries; q++) begin
        issue_start(q);
        wait_running(query_tag(q));
        launch(q);
      end
    end
    finish_run(cycle);
  endtask

  // Queries of one group started and their beats launched, without waiting
  task automatic run_group_start(int first, int total);
    for (int q = first; q < first + total; q++) begin
      start_query(q);
    end
    for (int q = first; q < first + total; q++) begin
      wait_running(query_tag(q));
    end
    for (int q = first; q < first + total; q++) begin
      launch(q);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    armed = 1'b0;
    errors = 0;
    idle_tally = 0;
    nocredit_tally = 0;
    insert_floor = 0;
    launch_id = '0;
    stream_seed = '0;
    stream_rows = '0;
    stream_mask = '0;
    stream_pattern = '0;
    band_base = '0;
    band_gap = '0;
    band_lanes = '0;
    nocredit_tag = '0;
    nocredit_last = 1'b0;
    direct_tally = 0;
    starts_taken = 0;
    updates_since_reset = 0;
    send_enable = 1'b0;
    gap_percent = '0;
    mix_random = 1'b0;
    mix_pointer = 1'b0;
    mix_seed = '0;
    bank_filter = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_percent = 8'd100;
    for (int b = 0; b < 8; b++) begin
      nocredit_request[b] = '0;
      direct_request[b] = '0;
      direct_score[b] = '0;
      direct_tag[b] = '0;
      direct_last[b] = 1'b0;
    end

    #(0.1);
    $readmemh(case_file, case_memory);
    u_check.load(case_file);
    if (case_memory[0] == 0 && test != "axil") begin
      report($sformatf("no queries in %s", case_file));
    end

    initial_reset();
    case (test)
      "workload":     run_workload();
      "kvalues":      run_kvalues();
      "single":       run_single();
      "lastfilter":   run_lastfilter();
      "backpressure": run_backpressure();
      "commands":     run_commands();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "both_resets":  run_both_resets();
      "axil":         run_axil();
      "drains":       run_drains();
      "tag_pointer":  run_tag_pointer();
      default: begin
        $display("BENCH FAIL: unknown test %s", test);
        $finish;
      end
    endcase
  end

endmodule
