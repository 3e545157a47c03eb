// ===========================================================================
// promontory_tb.sv : self-checking top-level testbench of Promontory-CE
// ===========================================================================

module promontory_tb;

  import golay_reference_pkg::*;
  import promontory_bench_pkg::*;

  localparam int LATENCY              = 12;
  localparam int RANKING_MARGIN       = 80;
  localparam int RANKING_BOUND        = 2100;
  localparam int RESET_SETTLED        = 8;
  localparam int RELEASE_TAKEN        = 8;
  localparam int RELEASE_IGNORED      = 3;
  localparam int SRAM_WORDS_PER_CHAIN = 256;

  // Register map
  localparam logic [31:0] ID           = 32'h0000;
  localparam logic [31:0] CONTROL      = 32'h0004;
  localparam logic [31:0] STATUS       = 32'h0008;
  localparam logic [31:0] CHAIN_MASK   = 32'h000C;
  localparam logic [31:0] SECTORS      = 32'h0010;
  localparam logic [31:0] REPEATS      = 32'h0014;
  localparam logic [31:0] THRESHOLD    = 32'h0018;
  localparam logic [31:0] RESULT_COUNT = 32'h001C;
  localparam logic [31:0] FIELD_COUNT  = 32'h0020;
  localparam logic [31:0] RECORDS      = 32'h0100;
  localparam logic [31:0] SRAM_WINDOW  = 32'h8000;

  localparam logic [31:0] DROPPED   = 32'h100;
  localparam logic [31:0] MISSING   = 32'h200;
  localparam logic [31:0] RESTARTED = 32'h400;
  localparam logic [31:0] ABORTED   = 32'h800;
  localparam logic [31:0] FLAGS     = 32'hF00;
  localparam logic [31:0] STATE     = 32'h3;


  typedef struct {
    int          cycle;
    logic [63:0] data;
    int          source;
    int          release_edge;
  } group_entry_t;

  // ===========================================================================
  // Clocks and plusargs
  // ===========================================================================
  real   period_ns  = 0.888;
  real   hperiod_ns = 2.5;
  string test_name  = "workload";
  string case_name  = "";
  string case_list  = "r1_gains,r1_noise,r2_stop,r2_next,early_next,early_next_all,restart_at_done,r5_late_restart,r6_s1_r32,r8_zero,r9_few,saturate,near_saturation,ties_s21,case4_skew,missing,valid_gaps,leave_in_drop_window,leave_before_drop,leave_after_restart,leave_long_after,leave_just_after";
  string domain     = "compute";
  int    seed       = 1;
  int    max_cycles = 400000;

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(0.37);
    forever #(hperiod_ns / 2.0) hclk = ~hclk;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic          rst_n        = 1'b0;
  logic          hresetn      = 1'b0;
  logic [511:0]  sample_data  = '0;
  logic [7:0]    sample_valid = '0;
  logic [7:0]    sample_first = '0;
  logic [639:0]  corr_data;
  logic [7:0]    corr_valid;
  logic [63:0]   result_data;
  logic          result_valid;
  logic          result_ready;
  logic          hsel;
  logic [31:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [2:0]    hburst;
  logic [3:0]    hprot;
  logic          hmastlock;
  logic [31:0]   hwdata;
  logic          hready;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;
  logic [promontory_pkg::SCAN_CHAINS-1:0] scan_out;

  promontory dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .corr_data    (corr_data),
    .corr_valid   (corr_valid),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  ahb_lite_master master (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  int   cycle      = 0;
  logic sink_check = 1'b0;

  result_sink sink (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .checking     (sink_check),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready)
  );

  // ===========================================================================
  // Error reporting
  // ===========================================================================
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // ===========================================================================
  // Case data
  // ===========================================================================
  logic [31:0]  case_params   [8];
  logic [527:0] case_stimulus [MAX_ROWS];
  logic [647:0] case_corr     [MAX_ROWS];
  logic [63:0]  case_records  [256];
  logic [128:0] case_sram     [2048];
  logic [31:0]  case_expect   [4];
  int           case_rows     = 0;
  bit           case_loaded   = 1'b0;

  function automatic int count_lines(string path);
    int    handle;
    int    lines;
    string line;

    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    lines = 0;
    while ($fgets(line, handle) > 0)
      if (line.len() > 1 && line.substr(0, 1) != "//")
        lines++;
    $fclose(handle);
    return lines;
  endfunction

  function automatic bit load_case(string name);
    string folder;

    case_loaded = 1'b0;
    folder = {"tests/cases/", name, "/"};
    if (count_lines({folder, "params.hex"}) < 7) begin
      fail({"case file missing: ", folder, "params.hex"});
      return 1'b0;
    end
    $readmemh({folder, "params.hex"}, case_params);
    case_rows = int'(case_params[0]);
    if (case_rows < 1 || case_rows > MAX_ROWS || count_lines({folder, "stimulus.hex"}) != case_rows
        || count_lines({folder, "corr.hex"}) != case_rows) begin
      fail({"stimulus.hex or corr.hex of case ", name, " is missing or not params[0] rows long"});
      return 1'b0;
    end
    if (case_params[6] > 256 || count_lines({folder, "records.hex"}) != int'(case_params[6])) begin
      fail({"records.hex of case ", name, " is missing or not params[6] rows long"});
      return 1'b0;
    end
    if (count_lines({folder, "sram.hex"}) != 2048 || count_lines({folder, "expect.hex"}) != 4) begin
      fail({"sram.hex or expect.hex of case ", name, " is missing or short"});
      return 1'b0;
    end
    $readmemh({folder, "stimulus.hex"}, case_stimulus, 0, case_rows - 1);
    $readmemh({folder, "corr.hex"}, case_corr, 0, case_rows - 1);
    if (case_params[6] > 0)
      $readmemh({folder, "records.hex"}, case_records, 0, int'(case_params[6]) - 1);
    $readmemh({folder, "sram.hex"}, case_sram);
    $readmemh({folder, "expect.hex"}, case_expect);
    case_loaded = 1'b1;
    return 1'b1;
  endfunction

  // ===========================================================================
  // Stimulus rows {first[7:0], valid[7:0], data[511:0]}
  // ===========================================================================
  logic [527:0] play_row    [MAX_ROWS];
  int           play_source [MAX_ROWS][CHAINS];
  int           row_cycle   [MAX_ROWS];
  int           play_count  = 0;
  int           source_row  [CHAINS];

  // Row of a start that makes a chain leave after the field's last response
  int           leave_row   = -1;

  function automatic void clear_rows();
    play_count = 0;
    leave_row  = -1;
  endfunction

  function automatic void put_row(int row, int chain, bit first, bit valid, logic [63:0] data);
    put_group(play_row, play_source, play_count, row, chain, first, valid, data, -1);
  endfunction

  function automatic int place_groups(int chain, int row, group_queue_t groups, int percent, bit noise);
    return place_chain(play_row, play_source, play_count, chain, row, groups, percent, noise);
  endfunction

  function automatic int place_case(int percent);
    return place_rows(play_row, play_source, play_count, case_stimulus, case_rows, percent);
  endfunction

  // ===========================================================================
  // West-port driver: rows change on the falling edge, clear of the sampling
  // edge, and an idle port carries random data and stray sample_first flags
  // ===========================================================================
  int play_next = 0;
  int play_end  = 0;

  always @(negedge clk) begin
    if (play_next < play_end) begin
      sample_first = play_row[play_next][527:520];
      sample_valid = play_row[play_next][519:512];
      sample_data  = play_row[play_next][511:0];
      for (int c = 0; c < CHAINS; c++)
        source_row[c] = play_source[play_next][c];
      row_cycle[play_next] = cycle + 1;
      play_next++;
    end else begin
      sample_valid = '0;
      sample_first = 8'($urandom) & 8'($urandom);
      for (int k = 0; k < 16; k++)
        sample_data[32 * k +: 32] = $urandom;
      for (int c = 0; c < CHAINS; c++)
        source_row[c] = -1;
    end
  end

  function automatic void start_rows(int first_row, int last_row);
    play_next = first_row;
    play_end  = last_row;
  endfunction

  task automatic play_rows();
    if (play_count >= MAX_ROWS)
      fail("stimulus buffer full");
    start_rows(0, play_count);
    wait (play_next >= play_end);
    @(negedge clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  int  reset_low_edges     = 0;
  int  edges_since_release = 0;
  bit  reset_seen          = 1'b0;
  int  reset_window_end    = 0;

  // rst_n is asynchronous, so it moves at an odd point of the clk period
  task automatic compute_reset(int cycles);
    @(negedge clk);
    #(period_ns * 0.13);
    rst_n = 1'b0;
    sink.restart();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.29);
    rst_n = 1'b1;
  endtask

  // hresetn is released on the falling edge, so the next rising edge sees it
  task automatic fabric_reset(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic reset_both();
    fork
      compute_reset(12);
      fabric_reset(4);
    join
    wait_cycles(12);
  endtask

  // ===========================================================================
  // AHB-Lite operations: queued without waiting, checked by the master
  // ===========================================================================
  function automatic void bus_write(logic [31:0] address, logic [31:0] data, int expected = OKAY,
                                    logic [2:0] size = 3'd2, bit now = 1'b0);
    master.queue(single(address, 1'b1, data, size, now, expected, 1'b0, '0, '1, 1'b0, ""));
  endfunction

  function automatic void bus_read(logic [31:0] address, int expected = OKAY, logic [2:0] size = 3'd2);
    master.queue(single(address, 1'b0, '0, size, 1'b0, expected, 1'b0, '0, '1, 1'b0, ""));
  endfunction

  function automatic void bus_expect(logic [31:0] address, logic [31:0] value, logic [31:0] mask = '1,
                                     string what = "", int expected = OKAY, bit now = 1'b0);
    master.queue(single(address, 1'b0, '0, 3'd2, now, expected, 1'b1, value, mask, 1'b0, what));
  endfunction

  function automatic void bus_capture(logic [31:0] address, int expected = OKAY, bit now = 1'b0);
    master.captured_data.delete();
    master.captured_response.delete();
    master.queue(single(address, 1'b0, '0, 3'd2, now, expected, 1'b0, '0, '1, 1'b1, ""));
  endfunction

  task automatic bus_sync();
    wait (master.served == master.issued);
  endtask

  function automatic void configure(logic [7:0] mask, int sectors, int repeats, logic [31:0] threshold,
                                    bit run = 1'b1);
    bus_write(CHAIN_MASK, 32'(mask));
    bus_write(SECTORS, 32'(sectors));
    bus_write(REPEATS, 32'(repeats));
    bus_write(THRESHOLD, threshold);
    bus_write(CONTROL, 32'(run));
    monitor_sectors = sectors;
    monitor_groups  = sectors * repeats * GROUPS;
  endfunction

  function automatic void expect_reset_registers(string when);
    bus_expect(ID, ID_VALUE, '1, when);
    bus_expect(CONTROL, 32'h1, '1, when);
    bus_expect(STATUS, 32'h0, '1, when);
    bus_expect(CHAIN_MASK, 32'hFF, '1, when);
    bus_expect(SECTORS, 32'(SECTORS_MAX), '1, when);
    bus_expect(REPEATS, 32'd1, '1, when);
    bus_expect(THRESHOLD, 32'hFFFF_FFFF, '1, when);
    bus_expect(RESULT_COUNT, 32'h0, '1, when);
    bus_expect(FIELD_COUNT, 32'h0, '1, when);
  endfunction

  function automatic void expect_flags(logic [31:0] flags, string when);
    bus_expect(STATUS, flags, FLAGS, when);
  endfunction

  function automatic void clear_flags();
    bus_write(STATUS, FLAGS);
  endfunction

  // Back-to-back reads, each against its expected value under mask
  task automatic bus_sequence(logic [31:0] address [$], logic [31:0] expected [$], logic [31:0] mask,
                              int busy_percent, string what);
    bus_sync();
    master.sequence_address = address;
    master.sequence_expected = expected;
    master.sequence_write.delete();
    master.sequence_data.delete();
    master.sequence_expected_response.delete();
    foreach (address[k]) begin
      master.sequence_write.push_back(1'b0);
      master.sequence_data.push_back('0);
      master.sequence_expected_response.push_back(OKAY);
    end
    master.queue_sequence(busy_percent, mask, what);
  endtask

  // ===========================================================================
  // Correlation scoreboard, field ends and reset rules at every clk edge
  // ===========================================================================
  group_entry_t in_flight     [CHAINS][$];
  int           history_i     [CHAINS][$];
  int           history_q     [CHAINS][$];
  int           history_count [CHAINS];
  bit           taken_since_release [CHAINS];
  int           latency         = -1;
  int           corr_groups     = 0;
  int           lags_checked    = 0;
  int           case_checked    = 0;
  int           monitor_groups  = SECTORS_MAX * GROUPS;
  int           monitor_sectors = SECTORS_MAX;
  int           chain_groups    [CHAINS];
  int           field_ends      [$];
  int           field_last_groups [$];
  int           field_starts    [$];

  function automatic void check_corr(int c, group_entry_t entry);
    int          di;
    int          dq;
    int          window_i [GOLAY];
    int          window_q [GOLAY];
    int          end_index;
    int          expected_i;
    int          expected_q;
    logic [79:0] lanes;

    lanes = corr_data[80 * c +: 80];
    for (int lane = 0; lane < 4; lane++) begin
      derotate(lane, sample_i(entry.data, lane), sample_q(entry.data, lane), di, dq);
      history_i[c].push_back(di);
      history_q[c].push_back(dq);
    end
    history_count[c] += 4;
    while (history_i[c].size() > GOLAY + 3) begin
      void'(history_i[c].pop_front());
      void'(history_q[c].pop_front());
    end

    // Lags whose window reaches back before the last reset are unspecified
    for (int lane = 0; lane < 4; lane++) begin
      if (history_count[c] - 3 + lane < GOLAY)
        continue;
      end_index = history_i[c].size() - 4 + lane;
      for (int m = 0; m < GOLAY; m++) begin
        window_i[m] = history_i[c][end_index - GOLAY + 1 + m];
        window_q[m] = history_q[c][end_index - GOLAY + 1 + m];
      end
      expected_i = round_corr(window_ga(window_i));
      expected_q = round_corr(window_ga(window_q));
      lags_checked++;
      if (lanes[20 * lane +: 10] != 10'(expected_i) || lanes[20 * lane + 10 +: 10] != 10'(expected_q))
        fail($sformatf("chain %0d corr lane %0d of the group from cycle %0d is I %0d Q %0d, reference I %0d Q %0d",
                       c, lane, entry.cycle, $signed(lanes[20 * lane +: 10]), $signed(lanes[20 * lane + 10 +: 10]),
                       expected_i, expected_q));
    end

    if (entry.source >= 0 && case_loaded && case_corr[entry.source][640 + c]) begin
      case_checked++;
      if (lanes != case_corr[entry.source][80 * c +: 80])
        fail($sformatf("chain %0d corr of case row %0d is %h, case %h", c, entry.source, lanes,
                       case_corr[entry.source][80 * c +: 80]));
    end
  endfunction

  function automatic void check_outputs();
    group_entry_t entry;

    for (int c = 0; c < CHAINS; c++) begin
      // Groups offered in the first edges after release may have been refused
      while (in_flight[c].size() > 0 && in_flight[c][0].release_edge > 0
             && cycle - in_flight[c][0].cycle > LATENCY) begin
        if (taken_since_release[c])
          fail($sformatf("chain %0d refused the group of cycle %0d after taking an earlier one",
                         c, in_flight[c][0].cycle));
        void'(in_flight[c].pop_front());
      end

      if (corr_valid[c]) begin
        if (in_flight[c].size() == 0) begin
          fail($sformatf("chain %0d corr_valid with no group in flight", c));
          continue;
        end
        entry = in_flight[c].pop_front();
        corr_groups++;
        if (entry.release_edge > 0) begin
          if (entry.release_edge < RELEASE_IGNORED)
            fail($sformatf("chain %0d took a group on edge %0d after rst_n rose", c, entry.release_edge));
          taken_since_release[c] = 1'b1;
        end
        if (latency < 0)
          latency = cycle - entry.cycle;
        if (cycle - entry.cycle != LATENCY)
          fail($sformatf("chain %0d group from cycle %0d left after %0d cycles", c, entry.cycle,
                         cycle - entry.cycle));
        check_corr(c, entry);
      end else if (in_flight[c].size() > 0 && cycle - in_flight[c][0].cycle > LATENCY) begin
        fail($sformatf("chain %0d group from cycle %0d never left", c, in_flight[c][0].cycle));
        void'(in_flight[c].pop_front());
      end
    end
  endfunction

  function automatic void take_inputs();
    group_entry_t entry;

    for (int c = 0; c < CHAINS; c++) begin
      if (!sample_valid[c])
        continue;
      entry.cycle        = cycle;
      entry.data         = sample_data[64 * c +: 64];
      entry.source       = source_row[c];
      entry.release_edge = (edges_since_release < RELEASE_TAKEN) ? edges_since_release : 0;
      in_flight[c].push_back(entry);

      // Field ends: group 139 of the last subfield for the ranking time, and
      // the last group for the subfield figure
      if (sample_first[c]) begin
        chain_groups[c] = 0;
        field_starts.push_back(cycle);
      end
      if (chain_groups[c] >= 0) begin
        chain_groups[c]++;
        if (chain_groups[c] == monitor_groups - GROUPS + DONE_GROUP + 1)
          field_ends.push_back(cycle);
        if (chain_groups[c] == monitor_groups)
          field_last_groups.push_back(cycle);
      end
    end
  endfunction

  // From the 8th edge after rst_n falls the compute outputs hold their reset values
  assert property (@(posedge clk) reset_seen && reset_low_edges > RESET_SETTLED |-> corr_valid == '0 && !result_valid)
    else fail($sformatf("corr_valid %b result_valid %b while rst_n holds the compute domain", corr_valid,
                        result_valid));

  always @(posedge clk) begin
    cycle++;

    // Outputs of the cycle that ends here
    if (reset_seen && reset_low_edges <= RESET_SETTLED && cycle >= reset_window_end) begin
      check_outputs();
    end

    // Inputs at this edge
    if (!rst_n) begin
      if (reset_low_edges == 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          in_flight[c].delete();
          history_i[c].delete();
          history_q[c].delete();
          history_count[c] = 0;
          chain_groups[c]  = -1;
        end
        reset_window_end = cycle + RESET_SETTLED;
      end
      reset_seen = 1'b1;
      reset_low_edges++;
      edges_since_release = 0;
      sink_check = 1'b0;
    end else begin
      reset_low_edges = 0;
      edges_since_release++;
      if (edges_since_release == 1)
        for (int c = 0; c < CHAINS; c++)
          taken_since_release[c] = 1'b0;
      sink_check = reset_seen;
      if (reset_seen)
        take_inputs();
    end

    if (cycle > max_cycles) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // ===========================================================================
  // Result streams
  // ===========================================================================
  int ranking_cycles_max  = -1;
  int last_ranking_cycles = -1;
  int last_ranking_origin = -1;
  int last_beat_cycle     = -1;
  int streams_checked     = 0;

  // Ranking cycles of the stream that started at cycle start
  function automatic void measure_ranking(int start, int sectors);
    int last_end;
    int ranking;

    // The monitor takes a dropped start for a new field, whose end may come
    // just before the stream. An end less than S*W cycles before the stream
    // cannot have started it, since the scan alone takes that long. A later
    // end of a dropped start or of a chain that left the field can still
    // shorten the count by a cycle or two.
    last_end = -1;
    foreach (field_ends[k])
      if (field_ends[k] <= start - sectors * TAPS && field_ends[k] > last_end)
        last_end = field_ends[k];

    // A chain that leaves after that group moves the count to its start
    if (leave_row >= 0 && leave_row < play_next && row_cycle[leave_row] > last_end
        && row_cycle[leave_row] <= start - sectors * TAPS)
      last_end = row_cycle[leave_row];

    if (last_end < 0) begin
      fail($sformatf("a result stream started at cycle %0d with no field end before it", start));
      return;
    end
    ranking = start - last_end;
    last_ranking_cycles = ranking;
    last_ranking_origin = last_end;
    if (ranking > ranking_cycles_max)
      ranking_cycles_max = ranking;
    if (ranking > sectors * TAPS + RANKING_MARGIN || ranking > RANKING_BOUND)
      fail($sformatf("ranking took %0d cycles, more than %0d at S = %0d", ranking,
                     sectors * TAPS + RANKING_MARGIN, sectors));
  endfunction

  task automatic wait_beats(int count, int timeout);
    for (int waited = 0; waited < timeout && sink.beats.size() < count; waited++)
      @(negedge clk);
  endtask

  // Compares the beats received with the expected ones in order and removes them
  function automatic void check_beats(logic [63:0] expected [$], string what, int sectors);
    int streams;
    int errors_before;

    errors_before = errors;
    if (sink.beats.size() < expected.size())
      fail($sformatf("%s: %0d result beats arrived, %0d expected", what, sink.beats.size(), expected.size()));
    streams = 0;
    for (int k = 0; k < expected.size() && sink.beats.size() > 0; k++) begin
      if (sink.beats[0] != expected[k])
        fail($sformatf("%s beat %0d is %s, expected %s", what, k, beat_text(sink.beats[0]), beat_text(expected[k])));
      if (expected[k][62] && expected[k][63])
        streams++;
      void'(sink.beats.pop_front());
      last_beat_cycle = sink.beat_cycles.pop_front();
    end
    for (int k = 0; k < streams && sink.stream_starts.size() > 0; k++)
      measure_ranking(sink.stream_starts.pop_front(), sectors);
    streams_checked += streams;

    // After a mismatch the rest of the stream is dropped, so that the next
    // comparison starts on a stream of its own
    if (errors > errors_before) begin
      sink.beats.delete();
      sink.beat_cycles.delete();
      sink.stream_starts.delete();
    end
  endfunction

  task automatic expect_beats(logic [63:0] expected [$], int timeout, string what, int sectors);
    wait_beats(expected.size(), timeout);
    check_beats(expected, what, sectors);
  endtask

  function automatic void check_no_beats(string what);
    if (sink.beats.size() != 0) begin
      fail($sformatf("%s: %0d unexpected result beats, the first %s", what, sink.beats.size(),
                     beat_text(sink.beats[0])));
      sink.beats.delete();
      sink.beat_cycles.delete();
    end
    sink.stream_starts.delete();
  endfunction

  task automatic wait_result_valid(int timeout);
    for (int waited = 0; waited < timeout && !result_valid; waited++)
      @(negedge clk);
  endtask

  // ===========================================================================
  // Synthetic fields and their expected records
  // ===========================================================================
  logic [63:0] field_groups [CHAINS][$];
  word_t       field_sums   [CHAINS][SECTORS_MAX * TAPS];
  logic [63:0] expected_beats [$];

  function automatic void make_fields(logic [7:0] chains, int sectors, int repeats, int kind = SIGNAL_CHANNEL,
                                      real sigma = 2.0);
    for (int c = 0; c < CHAINS; c++)
      if (chains[c])
        field_groups[c] = field_samples(sectors * repeats, repeats, random_beam(kind, sigma));
  endfunction

  function automatic int place_fields(logic [7:0] chains, int row, int percent);
    int end_row;
    int chain_end;

    end_row = row;
    for (int c = 0; c < CHAINS; c++)
      if (chains[c]) begin
        chain_end = place_groups(c, row, field_groups[c], percent, 1'b1);
        if (chain_end > end_row)
          end_row = chain_end;
      end
    return end_row;
  endfunction

  function automatic void expect_fields(logic [7:0] mask, int sectors, int repeats, logic [31:0] threshold);
    void'(field_records(field_groups, mask, sectors, repeats, longint'(threshold), expected_beats, field_sums));
  endfunction

  // Cycles a field's ranking may take, with room for a slow stream
  function automatic int ranking_timeout(int sectors);
    return sectors * TAPS + RANKING_MARGIN + 400;
  endfunction

  // Fields of chains on their own beams, all starting in row 0
  function automatic void prepare_fields(logic [7:0] chains, logic [7:0] mask, int sectors, int repeats,
                                         logic [31:0] threshold, int kind = SIGNAL_CHANNEL, real sigma = 2.0);
    make_fields(chains, sectors, repeats, kind, sigma);
    expect_fields(mask & chains, sectors, repeats, threshold);
    clear_rows();
    void'(place_fields(chains, 0, 0));
  endfunction

  // One field, ranked and compared
  task automatic run_field(logic [7:0] chains, logic [7:0] mask, int sectors, int repeats, logic [31:0] threshold,
                           string what);
    prepare_fields(chains, mask, sectors, repeats, threshold);
    bus_sync();
    play_rows();
    expect_beats(expected_beats, ranking_timeout(sectors), what, sectors);
  endtask

  // ===========================================================================
  // SRAM and record windows
  // ===========================================================================
  function automatic logic [31:0] sram_address(int chain, int word, int tap);
    return SRAM_WINDOW + 32'(32'h1000 * chain + 16 * word + 4 * tap);
  endfunction

  // The SRAM window against the case, on at most words valid words spread
  // over every chain
  task automatic sram_against_case(int words);
    logic [31:0] address [$];
    logic [31:0] expected [$];
    int          valid_words;
    int          step;
    int          index;

    valid_words = 0;
    for (int a = 0; a < CHAINS * SRAM_WORDS_PER_CHAIN; a++)
      if (case_sram[a][128])
        valid_words++;
    step  = (valid_words + words - 1) / words;
    index = 0;
    for (int a = 0; a < CHAINS * SRAM_WORDS_PER_CHAIN; a++) begin
      if (!case_sram[a][128])
        continue;
      index++;
      if (index % step != 0)
        continue;
      for (int k = 0; k < 4; k++) begin
        address.push_back(sram_address(a / SRAM_WORDS_PER_CHAIN, a % SRAM_WORDS_PER_CHAIN, k));
        expected.push_back(case_sram[a][32 * k +: 32]);
      end
    end
    note($sformatf("reading %0d of %0d valid SRAM words against the case", address.size() / 4, valid_words));
    bus_sequence(address, expected, '1, 20, "SRAM window against the case");
  endtask

  // The SRAM window against the reference sums of the last field, on the
  // words given per chain and sector
  task automatic sram_against_fields(logic [7:0] mask, int sectors, int words);
    logic [31:0] address [$];
    logic [31:0] expected [$];
    int          word;

    for (int c = 0; c < CHAINS; c++)
      if (mask[c])
        for (int sector = 0; sector < sectors; sector++)
          for (int k = 0; k < words; k++) begin
            word = (k * WORDS) / words + (c + sector) % (WORDS / words);
            for (int tap = 0; tap < 4; tap++) begin
              address.push_back(sram_address(c, sector * WORDS + word, tap));
              expected.push_back(field_sums[c][sector * TAPS + 4 * word + tap]);
            end
          end
    bus_sequence(address, expected, '1, 20, "SRAM window against the reference");
  endtask

  // The record window against the last ranking; records beyond count read 0
  task automatic records_against(logic [63:0] beats [$], int first_beat, int count);
    logic [31:0] address [$];
    logic [31:0] expected [$];
    logic [63:0] beat;

    for (int r = 0; r < RECORDS_MAX; r++)
      for (int k = 0; k < 4; k++) begin
        address.push_back(RECORDS + 32'(16 * r + 4 * k));
        beat = (r < count) ? beats[first_beat + 2 * r + k / 2] : '0;
        expected.push_back((k % 2 == 0) ? beat[31:0] : beat[63:32]);
      end
    bus_sequence(address, expected, '1, 20, "record window");
  endtask

  // ===========================================================================
  // Cases from the reference model
  // ===========================================================================
  int figure_subfield_cycles = -1;

  task automatic run_case(string name, int percent, int ready, bit figures, int sram_step);
    logic [63:0] beats [$];
    int          rankings;
    int          records;
    int          sectors;
    int          repeats;
    int          last_ranking;

    note({"case ", name});
    if (!load_case(name))
      return;
    sectors  = int'(case_params[1]);
    repeats  = int'(case_params[2]);
    rankings = int'(case_params[5]);
    records  = int'(case_params[6]);
    for (int k = 0; k < records; k++)
      beats.push_back(case_records[k]);

    reset_both();
    sink.ready_percent = ready;
    configure(8'(case_params[3]), sectors, repeats, case_params[4]);
    bus_sync();
    field_ends.delete();
    field_last_groups.delete();
    field_starts.delete();
    clear_rows();
    void'(place_case(percent));

    // The leaving start, wherever gaps have moved its row
    for (int r = 0; r < play_count && case_params[7] != 0 && leave_row < 0; r++)
      for (int c = 0; c < CHAINS; c++)
        if (play_source[r][c] == int'(case_params[7]) && play_row[r][520 + c])
          leave_row = r;
    if (case_params[7] != 0 && leave_row < 0)
      fail($sformatf("case %s has no start in row %0d", name, case_params[7]));
    start_rows(0, play_count);
    expect_beats(beats, play_count + ranking_timeout(sectors) * rankings, name, sectors);
    wait (play_next >= play_end);
    wait_cycles(sectors * TAPS + 200);
    check_no_beats(name);

    if (figures && field_starts.size() > 0 && field_last_groups.size() > 0)
      figure_subfield_cycles = (field_last_groups[field_last_groups.size() - 1] - field_starts[0]
                                + sectors * repeats) / (sectors * repeats);

    // Registers and windows after the last ranking
    last_ranking = records;
    for (int k = records - 2; k > 0; k--)
      if (case_records[k][62] && case_records[k][63]) begin
        last_ranking = records - k - 1;
        break;
      end
    records_against(beats, records - last_ranking, last_ranking / 2);
    bus_sync();
    bus_expect(STATUS, {case_expect[3][15:0], 4'h0, case_expect[0][3:0], 8'h0}, '1,
               {name, " STATUS chains, flags and state"});
    bus_expect(RESULT_COUNT, case_expect[1], '1, {name, " RESULT_COUNT"});
    bus_expect(FIELD_COUNT, case_expect[2], '1, {name, " FIELD_COUNT"});
    bus_sync();
    if (sram_step > 0) begin
      sram_against_case(sram_step);
      bus_sync();
    end
    case_loaded = 1'b0;
    sink.ready_percent = 100;
  endtask

  task automatic test_cases(string names);
    string name;
    string list [$];

    name = "";
    for (int k = 0; k <= names.len(); k++) begin
      if (k == names.len() || names[k] == ",") begin
        if (name != "")
          list.push_back(name);
        name = "";
      end else begin
        name = {name, string'(names[k])};
      end
    end
    if (list.size() == 0)
      fail("no case named by +cases=");
    foreach (list[k])
      run_case(list[k], 0, 100, 1'b0, 16);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  // ---------------------------------------------------------------------------
  // Sustained workload from the model's case
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    run_case((case_name == "") ? "workload" : case_name, 0, 100, 1'b1, 128);
  endtask

  // ---------------------------------------------------------------------------
  // Valid gaps
  // ---------------------------------------------------------------------------
  task automatic test_gaps();
    int rates [CHAINS];

    // The model's case with random gaps on every chain, the ranking unchanged
    run_case((case_name == "") ? "r6_s21_r1" : case_name, 30, 100, 1'b0, 16);

    // Each chain at its own valid rate, starts up to six rows apart
    rates = '{0, 30, 20, 40, 60, 75, 15, 50};
    reset_both();
    configure(8'hFF, 2, 2, 32'd2_000_000);
    make_fields(8'hFF, 2, 2, SIGNAL_CHANNEL, 3.0);
    expect_fields(8'hFF, 2, 2, 32'd2_000_000);
    clear_rows();
    for (int c = 0; c < CHAINS; c++)
      void'(place_groups(c, $urandom_range(0, 6), field_groups[c], rates[c], 1'b1));
    bus_sync();
    play_rows();
    expect_beats(expected_beats, ranking_timeout(2), "chains at different valid rates", 2);
    expect_flags(32'h0, "after chains at different valid rates");

    // Lags at and beyond both rounding bounds in every chain, lane and
    // component, with every chain outside the mask
    bus_write(CHAIN_MASK, 32'h0);
    bus_sync();
    clear_rows();
    for (int c = 0; c < CHAINS; c++)
      void'(place_groups(c, c, bound_groups(), rates[c], 1'b1));
    play_rows();
    wait_cycles(300);
    check_no_beats("lags at the rounding bounds");
    expect_flags(32'h0, "after lags at the rounding bounds");
  endtask

  // ---------------------------------------------------------------------------
  // Result-stream backpressure
  // ---------------------------------------------------------------------------
  task automatic test_backpressure();
    // The model's case under random result_ready
    run_case((case_name == "") ? "r6_s21_r1" : case_name, 0, 35, 1'b0, 0);

    // A stream held through a long stall, then taken at a low rate
    reset_both();
    configure(8'hFF, 1, 1, 32'd1_000_000);
    sink.ready_percent = 0;
    prepare_fields(8'hFF, 8'hFF, 1, 1, 32'd1_000_000);
    bus_sync();
    play_rows();
    wait_result_valid(ranking_timeout(1));
    if (!result_valid)
      fail("no result beat offered under a full stall");
    wait_cycles(300);
    bus_expect(STATUS, 32'h3, STATE | FLAGS, "while the stream is stalled");
    bus_sync();

    // A field that starts while the stream is held is dropped
    clear_rows();
    for (int c = 0; c < CHAINS; c++)
      void'(place_groups(c, c, field_samples(1, 1, random_beam(SIGNAL_CHANNEL, 2.0)), 0, 1'b0));
    play_rows();
    bus_expect(STATUS, 32'h3 | DROPPED, STATE | FLAGS, "after a field started while the stream is stalled");
    bus_sync();
    sink.ready_percent = 10;
    expect_beats(expected_beats, 2000, "stream after a stall", 1);
    wait_cycles(300);
    check_no_beats("field started while the stream was stalled");
    clear_flags();

    // Ready at random through a larger ranking
    configure(8'hFF, 3, 1, 32'd600_000);
    sink.ready_percent = 60;
    run_field(8'hFF, 8'hFF, 3, 1, 32'd600_000, "stream at 60% ready");
    sink.ready_percent = 100;
  endtask

  // ---------------------------------------------------------------------------
  // Field rules
  // ---------------------------------------------------------------------------
  // The power of the first tap that holds the largest power ahead of the
  // strongest tap of sector 0 of a chain, so that the first arrival lies on
  // the threshold exactly
  function automatic logic [31:0] equal_threshold(int chain);
    longint power [TAPS];
    int     strongest;
    int     chosen;

    strongest = 0;
    for (int t = 0; t < TAPS; t++) begin
      power[t] = longint'($signed(field_sums[chain][t][15:0])) * longint'($signed(field_sums[chain][t][15:0]))
                 + longint'($signed(field_sums[chain][t][31:16])) * longint'($signed(field_sums[chain][t][31:16]));
      if (power[t] > power[strongest])
        strongest = t;
    end
    chosen = 0;
    for (int t = 0; t < strongest; t++)
      if (power[t] > power[chosen])
        chosen = t;
    return (strongest == 0) ? 32'(power[0]) : 32'(power[chosen]);
  endfunction

  task automatic test_fields();
    logic [31:0] threshold;
    logic [31:0] fields_before;
    logic [63:0] restarted [$];
    logic [63:0] interrupting [$];
    logic [63:0] next_groups [CHAINS][$];
    logic [63:0] partial [$];
    int          end_row;
    int          row;

    // A new start right after the last group is dropped, the field ranked
    configure(8'hFF, 1, 2, 32'd1_000_000);
    make_fields(8'hFF, 1, 2);
    expect_fields(8'hFF, 1, 2, 32'd1_000_000);
    clear_rows();
    end_row = place_fields(8'hFF, 0, 0);
    for (int c = 0; c < CHAINS; c++) begin
      next_groups[c] = field_samples(2, 2, random_beam(SIGNAL_CHANNEL, 2.0));
      void'(place_groups(c, end_row, next_groups[c], 0, 1'b0));
    end
    bus_sync();
    play_rows();
    expect_beats(expected_beats, ranking_timeout(1), "field followed at once by a start", 1);
    wait_cycles(400);
    check_no_beats("field started right after the last group");
    expect_flags(DROPPED, "after a start right after the last group");
    bus_expect(RESULT_COUNT, 32'd8, '1, "after one ranked field");
    bus_expect(FIELD_COUNT, 32'd1, '1, "after one ranked field");
    bus_write(STATUS, 32'h0000_00FF);
    expect_flags(DROPPED, "after a write of ones to bits 0 to 7 of STATUS");
    bus_write(STATUS, DROPPED);
    expect_flags(32'h0, "after clearing DROPPED");

    // Starts from the group after the last response is complete to group
    // 159 of the last subfield find every chain absorbed, so all are dropped
    configure(8'hFF, 2, 1, 32'd1_000_000);
    make_fields(8'hFF, 2, 1);
    expect_fields(8'hFF, 2, 1, 32'd1_000_000);
    clear_rows();
    for (int c = 0; c < CHAINS; c++) begin
      row = GROUPS + DONE_GROUP + 1 + c * (GROUPS - DONE_GROUP - 2) / (CHAINS - 1);
      void'(place_groups(c, 0, field_groups[c][0:row - 1], 0, 1'b0));
      void'(place_groups(c, row, field_samples(1, 1, random_beam(SIGNAL_CHANNEL, 2.0)), 0, 1'b0));
    end
    bus_sync();
    play_rows();
    expect_beats(expected_beats, ranking_timeout(2), "field cut by starts after its last response", 2);
    wait_cycles(300);
    check_no_beats("starts after the last response of the last subfield");
    expect_flags(DROPPED, "after starts after the last response of the last subfield");
    clear_flags();

    // Writes during a field apply to the next field; starts outside the mask are ignored
    configure(8'h0F, 2, 1, 32'd400_000);
    make_fields(8'hFF, 2, 1, SIGNAL_CHANNEL, 1.0);
    expect_fields(8'h0F, 2, 1, 32'd400_000);
    clear_rows();
    void'(place_fields(8'hFF, 0, 0));
    bus_sync();
    start_rows(0, play_count);
    wait_cycles(60);
    bus_write(CHAIN_MASK, 32'hF0);
    bus_write(SECTORS, 32'd3);
    bus_write(REPEATS, 32'd2);
    bus_write(THRESHOLD, 32'd20_000_000);
    bus_sync();
    if (play_next >= play_end)
      fail("the register writes ended after the field");
    expect_beats(expected_beats, play_count + ranking_timeout(2), "field with register writes during it", 2);
    monitor_sectors = 3;
    monitor_groups  = 3 * 2 * GROUPS;
    run_field(8'hFF, 8'hF0, 3, 2, 32'd20_000_000, "field after the writes");
    expect_flags(32'h0, "after fields with starts outside the mask");

    // Chains of the mask that never start leave the field
    configure(8'hFF, 1, 1, 32'd1_000_000);
    run_field(8'h3F, 8'hFF, 1, 1, 32'd1_000_000, "field without chains 6 and 7");
    expect_flags(MISSING, "after a field without chains 6 and 7");
    clear_flags();

    // A late restart of chain 1, and a new field on finished chain 0 meanwhile
    configure(8'h03, 2, 1, 32'd1_000_000);
    make_fields(8'h03, 2, 1);
    expect_fields(8'h03, 2, 1, 32'd1_000_000);
    partial = field_samples(2, 1, random_beam(SIGNAL_CHANNEL, 2.0));
    partial = partial[0:259];
    next_groups[0] = field_samples(2, 1, random_beam(SIGNAL_CHANNEL, 2.0));
    clear_rows();
    void'(place_groups(0, 0, field_groups[0], 0, 1'b0));
    row = place_groups(1, 0, partial, 0, 1'b0);
    void'(place_groups(1, row, field_groups[1], 0, 1'b0));
    void'(place_groups(0, 400, next_groups[0], 0, 1'b0));
    bus_sync();
    play_rows();
    expect_beats(expected_beats, ranking_timeout(2), "field with a late restart", 2);
    wait_cycles(300);
    check_no_beats("field started on a finished chain");
    expect_flags(RESTARTED | DROPPED, "after a late restart and a start on a finished chain");
    clear_flags();

    // Abort while absorbing
    bus_capture(FIELD_COUNT);
    bus_sync();
    fields_before = master.captured_data[0];
    configure(8'hFF, 2, 1, 32'd1_000_000);
    prepare_fields(8'hFF, 8'hFF, 2, 1, 32'd1_000_000);
    bus_sync();
    start_rows(0, play_count);
    wait_cycles(100);
    bus_expect(STATUS, 32'h00FF_0001, 32'h00FF_0003, "while absorbing");
    bus_write(CONTROL, 32'h3);
    bus_expect(STATUS, ABORTED, 32'hFFFF_FFFF, "after an abort while absorbing");
    bus_sync();
    wait (play_next >= play_end);
    wait_cycles(500);
    check_no_beats("field aborted while absorbing");
    bus_expect(CONTROL, 32'h1, '1, "after an abort");
    clear_flags();

    // Abort while scanning
    configure(8'hFF, 8, 1, 32'd1_000_000);
    prepare_fields(8'hFF, 8'hFF, 8, 1, 32'd1_000_000);
    bus_sync();
    play_rows();
    wait_cycles(60);
    bus_expect(STATUS, 32'hFF00_0002, 32'hFF00_0003, "while scanning");
    bus_write(CONTROL, 32'h3);
    bus_expect(STATUS, ABORTED, 32'hFFFF_FFFF, "after an abort while scanning");
    bus_sync();
    wait_cycles(800);
    check_no_beats("field aborted while scanning");
    bus_expect(FIELD_COUNT, fields_before, '1, "after two aborted fields");
    clear_flags();

    // Abort while streaming waits for the last beat
    configure(8'hFF, 1, 1, 32'd1_000_000);
    sink.ready_percent = 0;
    prepare_fields(8'hFF, 8'hFF, 1, 1, 32'd1_000_000);
    bus_sync();
    play_rows();
    wait_result_valid(ranking_timeout(1));
    records_against(expected_beats, 0, 8);
    bus_expect(STATUS, 32'h3, STATE, "while streaming");
    bus_write(CONTROL, 32'h3);
    bus_sync();
    wait_cycles(100);
    bus_expect(STATUS, 32'h3, STATE | FLAGS, "after an abort while streaming");
    bus_sync();
    if (!result_valid)
      fail("an abort while streaming dropped result_valid");
    sink.ready_percent = 50;
    expect_beats(expected_beats, 500, "stream of a field aborted while streaming", 1);
    wait_cycles(20);
    bus_expect(STATUS, ABORTED, STATE | FLAGS, "after the stream of an aborted field");
    sink.ready_percent = 100;
    clear_flags();

    // RUN low: starts are ignored without a flag
    bus_write(CONTROL, 32'h0);
    prepare_fields(8'hFF, 8'hFF, 1, 1, 32'd1_000_000);
    bus_sync();
    play_rows();
    wait_cycles(300);
    check_no_beats("field while RUN is low");
    expect_flags(32'h0, "after a field while RUN is low");

    // The join window, counted alike for every chain at the west port:
    // starts 16 cycles after the opening one join, and 17 cycles after are
    // dropped
    configure(8'h3F, 1, 1, 32'd1_000_000);
    make_fields(8'h3F, 1, 1);
    expect_fields(8'h0F, 1, 1, 32'd1_000_000);
    clear_rows();
    void'(place_groups(0, 0, field_groups[0], 0, 1'b0));
    void'(place_groups(1, 15, field_groups[1], 0, 1'b0));
    void'(place_groups(2, 16, field_groups[2], 0, 1'b0));
    void'(place_groups(3, 16, field_groups[3], 0, 1'b0));
    void'(place_groups(4, 17, field_groups[4], 0, 1'b0));
    void'(place_groups(5, 17, field_groups[5], 0, 1'b0));
    bus_sync();
    play_rows();
    expect_beats(expected_beats, ranking_timeout(1), "field with starts at the end of the join window", 1);
    bus_expect(STATUS, 32'h0F0F_0000 | MISSING | DROPPED, '1, "after starts at the end of the join window");
    clear_flags();

    // Chain 1 restarts early. Chain 0 absorbs, and its start of the next field
    // is dropped. Chain 1's start inside that drop window finds chain 0
    // absorbed, so chain 1 leaves and the field is ranked on chain 0 alone.
    configure(8'h03, 2, 1, 32'd1_000_000);
    make_fields(8'h03, 2, 1);
    restarted    = field_samples(2, 1, random_beam(SIGNAL_CHANNEL, 2.0));
    interrupting = field_samples(2, 1, random_beam(SIGNAL_CHANNEL, 2.0));
    clear_rows();
    void'(place_groups(0, 0, field_groups[0], 0, 1'b0));
    void'(place_groups(1, 0, field_groups[1][0:99], 0, 1'b0));
    void'(place_groups(1, 100, restarted[0:229], 0, 1'b0));
    void'(place_groups(0, 330, field_samples(1, 1, random_beam(SIGNAL_CHANNEL, 2.0)), 0, 1'b0));
    void'(place_groups(1, 335, interrupting[0:GROUPS + DONE_GROUP + 10], 0, 1'b0));
    expect_fields(8'h01, 2, 1, 32'd1_000_000);
    bus_sync();
    play_rows();
    expect_beats(expected_beats, ranking_timeout(2), "field left by chain 1 inside chain 0's drop window", 2);
    wait_cycles(300);
    check_no_beats("chain 1's field after it left");
    bus_expect(STATUS, 32'h0101_0000 | RESTARTED | MISSING | DROPPED, '1,
               "after chain 1 left inside chain 0's drop window");
    clear_flags();

    // As above, with chain 1's start one cycle before chain 0's
    configure(8'h03, 2, 1, 32'd1_000_000);
    make_fields(8'h03, 2, 1);
    restarted    = field_samples(2, 1, random_beam(SIGNAL_CHANNEL, 2.0));
    interrupting = field_samples(2, 1, random_beam(SIGNAL_CHANNEL, 2.0));
    clear_rows();
    void'(place_groups(0, 0, field_groups[0], 0, 1'b0));
    void'(place_groups(1, 0, field_groups[1][0:99], 0, 1'b0));
    void'(place_groups(1, 100, restarted[0:229], 0, 1'b0));
    void'(place_groups(0, 331, field_samples(1, 1, random_beam(SIGNAL_CHANNEL, 2.0)), 0, 1'b0));
    void'(place_groups(1, 330, interrupting, 0, 1'b0));
    expect_fields(8'h01, 2, 1, 32'd1_000_000);
    bus_sync();
    play_rows();
    expect_beats(expected_beats, ranking_timeout(2), "field left by chain 1 a cycle before chain 0's dropped start", 2);
    wait_cycles(300);
    check_no_beats("chain 1's field after it left a cycle before chain 0's dropped start");
    bus_expect(STATUS, 32'h0101_0000 | RESTARTED | MISSING | DROPPED, '1,
               "after chain 1 left a cycle before chain 0's dropped start");
    clear_flags();

    // A drop window decides nothing while absorbing. Chain 2 missed the join
    // window, so its start is dropped, chain 1 restarts in the same cycle and
    // chain 0 eight cycles later, each after one subfield.
    configure(8'h07, 2, 1, 32'd1_000_000);
    make_fields(8'h03, 2, 1);
    restarted    = field_samples(2, 1, random_beam(SIGNAL_CHANNEL, 2.0));
    interrupting = field_samples(2, 1, random_beam(SIGNAL_CHANNEL, 2.0));
    clear_rows();
    void'(place_groups(0, 0, field_groups[0][0:199], 0, 1'b0));
    void'(place_groups(1, 0, field_groups[1][0:191], 0, 1'b0));
    void'(place_groups(2, 192, field_samples(1, 1, random_beam(SIGNAL_CHANNEL, 2.0)), 0, 1'b0));
    void'(place_groups(1, 192, interrupting, 0, 1'b0));
    void'(place_groups(0, 200, restarted, 0, 1'b0));
    field_groups[0] = restarted;
    field_groups[1] = interrupting;
    expect_fields(8'h03, 2, 1, 32'd1_000_000);
    bus_sync();
    play_rows();
    expect_beats(expected_beats, ranking_timeout(2), "field restarted inside a drop window", 2);
    bus_expect(STATUS, 32'h0303_0000 | RESTARTED | MISSING | DROPPED, '1, "after restarts inside a drop window");
    clear_flags();

    // Chain 1 restarts 9 cycles before chain 0 absorbs. Chain 0's dropped
    // start 16 cycles after that restart ends the field on chain 1, and one
    // 17 cycles after it comes once the restart window has ended.
    for (int gap = 16; gap <= 17; gap++) begin
      configure(8'h03, 2, 1, 32'd1_000_000);
      make_fields(8'h03, 2, 1);
      restarted = field_samples(2, 1, random_beam(SIGNAL_CHANNEL, 2.0));
      clear_rows();
      void'(place_groups(0, 0, field_groups[0][0:GROUPS + DONE_GROUP - 10 + gap], 0, 1'b0));
      void'(place_groups(0, GROUPS + DONE_GROUP - 9 + gap, field_samples(1, 1, random_beam(SIGNAL_CHANNEL, 2.0)), 0,
                         1'b0));
      void'(place_groups(1, 0, field_groups[1][0:GROUPS + DONE_GROUP - 10], 0, 1'b0));
      void'(place_groups(1, GROUPS + DONE_GROUP - 9, restarted, 0, 1'b0));
      field_groups[1] = restarted;
      expect_fields((gap == 16) ? 8'h01 : 8'h03, 2, 1, 32'd1_000_000);
      bus_sync();
      play_rows();
      expect_beats(expected_beats, ranking_timeout(2) + 2 * GROUPS,
                   $sformatf("field with a dropped start %0d cycles after a restart", gap), 2);
      wait_cycles(300);
      check_no_beats($sformatf("field with a dropped start %0d cycles after a restart", gap));
      bus_expect(STATUS, ((gap == 16) ? 32'h0101_0000 | MISSING : 32'h0303_0000) | RESTARTED | DROPPED, '1,
                 $sformatf("after a dropped start %0d cycles after a restart", gap));
      clear_flags();
    end

    // A threshold equal to the power of a tap ahead of the strongest
    make_fields(8'hFF, 1, 1);
    expect_fields(8'hFF, 1, 1, 32'hFFFF_FFFF);
    threshold = equal_threshold(0);
    expect_fields(8'hFF, 1, 1, threshold);
    configure(8'hFF, 1, 1, threshold);
    clear_rows();
    void'(place_fields(8'hFF, 0, 0));
    bus_sync();
    play_rows();
    expect_beats(expected_beats, ranking_timeout(1), $sformatf("field with THRESHOLD %0d", threshold), 1);

    // Every chain's sums saturate at -32768 in I and Q, so P reaches 2^31
    for (int c = 0; c < CHAINS; c++)
      field_groups[c] = field_samples(4, 4, fixed_beam(200.0, 225.0));
    expect_fields(8'hFF, 1, 4, 32'd1_000_000);
    configure(8'hFF, 1, 4, 32'd1_000_000);
    clear_rows();
    void'(place_fields(8'hFF, 0, 0));
    bus_sync();
    play_rows();
    expect_beats(expected_beats, ranking_timeout(1), "field saturating every chain", 1);
    sram_against_fields(8'hFF, 1, 2);
    bus_sync();

    // STATUS through a field
    configure(8'h5A, 4, 1, 32'd1_000_000);
    prepare_fields(8'hFF, 8'h5A, 4, 1, 32'd1_000_000);
    bus_sync();
    start_rows(0, play_count);
    wait_cycles(300);
    bus_expect(STATUS, 32'h005A_0001, 32'hFFFF_FF03, "while absorbing with mask 5A");
    bus_sync();
    wait (play_next >= play_end);
    wait_cycles(60);
    bus_expect(STATUS, 32'h5A5A_0002, 32'hFFFF_FF03, "while scanning with mask 5A");
    bus_sync();
    expect_beats(expected_beats, ranking_timeout(4), "field with mask 5A", 4);
    bus_expect(STATUS, 32'h5A5A_0000, '1, "after the stream");
    bus_expect(RESULT_COUNT, 32'd8, '1, "after a field with mask 5A");
    bus_sync();
  endtask

  // ---------------------------------------------------------------------------
  // Ranking time of a field that a chain leaves after the others absorbed it
  // ---------------------------------------------------------------------------
  localparam int LEAVE_SECTORS = 3;

  // Chains 0 and 2 take the field at full rate and chain 5 at half rate.
  // Chain 5 starts its next field some cycles after the others absorb, so it
  // leaves, and the field is ranked on chains 0 and 2 from that start.
  task automatic test_leave_ranking();
    int          delays [2] = '{200, 8};
    int          absorbed_row;
    int          limit;
    logic [31:0] fields_before;
    string       what;

    absorbed_row = (LEAVE_SECTORS - 1) * GROUPS + DONE_GROUP;
    limit = LEAVE_SECTORS * TAPS + RANKING_MARGIN;
    foreach (delays[k]) begin
      what = $sformatf("field left %0d cycles after it was absorbed", delays[k]);
      bus_capture(FIELD_COUNT);
      bus_sync();
      fields_before = master.captured_data[0];
      configure(8'h25, LEAVE_SECTORS, 1, 32'd1_000_000);
      make_fields(8'h25, LEAVE_SECTORS, 1);
      expect_fields(8'h05, LEAVE_SECTORS, 1, 32'd1_000_000);

      // Chain 5 at half rate from row 1 until its next start
      clear_rows();
      void'(place_fields(8'h05, 0, 0));
      leave_row = absorbed_row + delays[k];
      for (int g = 0; 2 * g + 1 < leave_row; g++)
        put_row(2 * g + 1, 5, g == 0, 1'b1, field_groups[5][g]);
      void'(place_groups(5, leave_row, field_samples(1, 1, random_beam(SIGNAL_CHANNEL, 2.0)), 0, 1'b0));

      last_ranking_origin = -1;
      bus_sync();
      play_rows();
      expect_beats(expected_beats, ranking_timeout(LEAVE_SECTORS), what, LEAVE_SECTORS);
      if (last_ranking_origin != row_cycle[leave_row])
        fail($sformatf("%s: ranking counted from cycle %0d, not from chain 5's start in cycle %0d", what,
                       last_ranking_origin, row_cycle[leave_row]));
      else
        note($sformatf("%s: first beat %0d cycles after chain 5's start, %0d after group 139, limit %0d at S = %0d",
                       what, last_ranking_cycles, last_ranking_cycles + delays[k], limit, LEAVE_SECTORS));
      wait_cycles(300);
      check_no_beats({what, ", after chain 5 left"});

      // Registers and windows of chains 0 and 2 alone
      bus_expect(STATUS, 32'h0505_0000 | MISSING | DROPPED, '1, {what, ", STATUS"});
      bus_expect(RESULT_COUNT, 32'd6, '1, {what, ", RESULT_COUNT"});
      bus_expect(FIELD_COUNT, fields_before + 1, '1, {what, ", FIELD_COUNT"});
      records_against(expected_beats, 0, 6);
      sram_against_fields(8'h05, LEAVE_SECTORS, 2);
      bus_sync();
      clear_flags();
    end
  endtask

  // ---------------------------------------------------------------------------
  // STATUS words around one event that changes the state or chains and flags
  // ---------------------------------------------------------------------------
  localparam int STATUS_READS  = 8;
  localparam int STATUS_STEPS  = 40;
  localparam int ABORT_EVENT   = 0;
  localparam int DROP_EVENT    = 1;
  localparam int LEAVE_EVENT   = 2;

  realtime hclk_rise   = 0;
  realtime trial_phase = -1;

  always @(posedge hclk)
    hclk_rise = $realtime;

  // Waits for a clk falling edge at which hclk stands where it stood at the
  // first call. The periods of 0.888 and 2.5 ns meet again every 625 cycles.
  task automatic align_clocks();
    realtime phase;

    for (int waited = 0; waited < 4096; waited++) begin
      @(negedge clk);
      phase = $realtime - hclk_rise;
      if (trial_phase < 0)
        trial_phase = phase;
      if (phase > trial_phase - 0.0005 && phase < trial_phase + 0.0005)
        return;
    end
    fail("clk and hclk never return to the phase of the first STATUS trial");
  endtask

  function automatic int status_side(logic [31:0] word, logic [31:0] earlier [$], logic [31:0] later [$]);
    foreach (earlier[k])
      if (word == earlier[k])
        return 0;
    foreach (later[k])
      if (word == later[k])
        return 1;
    return -1;
  endfunction

  // Each trial starts at the same phase of both clocks, so its STATUS reads
  // sample the same clk cycles, and moves the event one cycle later than the
  // last. The trials stop once a read that saw the event no longer does: in
  // that trial the read falls on the cycle before the first word after the
  // event, where a design that moves the state or chains a cycle ahead of the
  // flags shows neither word.
  task automatic status_steps(int event_kind, logic [31:0] earlier [$], logic [31:0] later [$], string what);
    logic [31:0] address [$];
    logic [31:0] expected [$];
    logic [31:0] words [$];
    bit          was_later [STATUS_READS];
    bit          crossed;
    bit          sides [2];
    int          side;
    int          errors_before;

    for (int k = 0; k < STATUS_READS; k++) begin
      address.push_back(STATUS);
      expected.push_back('0);
      was_later[k] = 1'b0;
    end
    crossed = 1'b0;
    for (int step = 0; step < STATUS_STEPS && !crossed; step++) begin
      errors_before = errors;
      bus_sync();
      align_clocks();
      @(posedge clk);
      if (event_kind == ABORT_EVENT) begin
        sink.ready_percent = 0;
        start_rows(0, play_count);
        repeat (300) @(posedge clk);
        bus_write(CONTROL, 32'h3);
        repeat (40) @(posedge clk);
        bus_sequence(address, expected, '0, 0, what);
        repeat (40 + step) @(posedge clk);
        sink.ready_percent = 100;
      end else begin
        repeat (step) @(posedge clk);
        start_rows(0, play_count);
        repeat (110 - step) @(posedge clk);
        bus_sequence(address, expected, '0, 0, what);
      end
      expect_beats(expected_beats, 1000, $sformatf("%s, step %0d", what, step), 1);
      bus_sync();

      words = master.sequence_read;
      sides = '{1'b0, 1'b0};
      foreach (words[k]) begin
        side = status_side(words[k], earlier, later);
        if (side < 0)
          fail($sformatf("%s, step %0d: STATUS read %0d gave %h, a word of neither side of the event", what, step,
                         k, words[k]));
        else
          sides[side] = 1'b1;
        if (step > 0 && was_later[k] && side != 1)
          crossed = 1'b1;
        was_later[k] = side == 1;
      end
      if (!sides[0] || !sides[1])
        fail($sformatf("%s, step %0d: the STATUS reads do not reach both sides of the event", what, step));
      note($sformatf("%s, step %0d: STATUS %p", what, step, words));

      wait (play_next >= play_end);
      wait_cycles(40);
      clear_flags();
      bus_sync();
      if (errors > errors_before)
        break;
    end
    if (!crossed)
      fail($sformatf("%s: no STATUS read crossed the event", what));
  endtask

  task automatic test_status_words();
    logic [31:0] earlier [$];
    logic [31:0] later [$];
    logic [63:0] partial [$];

    // Abort in STREAMING: the state returns to IDLE with ABORTED
    configure(8'h07, 1, 1, 32'd1_000_000);
    prepare_fields(8'h07, 8'h07, 1, 1, 32'd1_000_000);
    earlier = '{32'h0707_0003};
    later   = '{32'h0707_0800};
    status_steps(ABORT_EVENT, earlier, later, "STATUS around the last beat of an aborted stream");
    sink.ready_percent = 100;

    // Chain 0 absorbs in the cycle of a start on chain 1, which missed the join window
    configure(8'h03, 1, 1, 32'd1_000_000);
    prepare_fields(8'h01, 8'h03, 1, 1, 32'd1_000_000);
    void'(place_groups(1, DONE_GROUP, field_samples(1, 1, random_beam(SIGNAL_CHANNEL, 2.0)), 0, 1'b0));
    earlier = '{32'h0001_0201};
    later   = '{32'h0101_0301, 32'h0101_0302, 32'h0101_0303, 32'h0101_0300};
    status_steps(DROP_EVENT, earlier, later, "STATUS around an absorption with a dropped start");

    // Chain 0 absorbs in the cycle of a start on joined chain 1, which leaves
    configure(8'h03, 1, 1, 32'd1_000_000);
    prepare_fields(8'h01, 8'h03, 1, 1, 32'd1_000_000);
    partial = field_samples(1, 1, random_beam(SIGNAL_CHANNEL, 2.0));
    void'(place_groups(1, 0, partial[0:DONE_GROUP - 1], 0, 1'b0));
    void'(place_groups(1, DONE_GROUP, field_samples(1, 1, random_beam(SIGNAL_CHANNEL, 2.0)), 0, 1'b0));
    earlier = '{32'h0003_0001};
    later   = '{32'h0101_0301, 32'h0101_0302, 32'h0101_0303, 32'h0101_0300};
    status_steps(LEAVE_EVENT, earlier, later, "STATUS around a leave in the cycle of an absorption");
  endtask

  // ---------------------------------------------------------------------------
  // Chains whose starts are skewed across the end of a result stream: the next
  // field is taken by every chain or dropped by every chain
  // ---------------------------------------------------------------------------
  task automatic test_skew();
    logic [63:0] first_beats [$];
    logic [63:0] next_groups [CHAINS][$];
    int          offsets [$];
    int          stream_end;
    int          end_row;
    int          taken;
    int          dropped;
    logic [7:0]  present;

    configure(8'hFF, 1, 1, 32'd1_000_000);
    clear_flags();
    make_fields(8'hFF, 1, 1);
    expect_fields(8'hFF, 1, 1, 32'd1_000_000);
    clear_rows();
    end_row = place_fields(8'hFF, 0, 0);
    bus_sync();
    play_rows();
    expect_beats(expected_beats, ranking_timeout(1), "skew calibration field", 1);
    stream_end = last_beat_cycle - row_cycle[end_row - 1];
    note($sformatf("last beat %0d cycles after the last group", stream_end));

    offsets = '{-40, -30, -24, -21, -19, -17, -15, -13, -11, -9, -7, -4, 0, 8};
    taken   = 0;
    dropped = 0;
    foreach (offsets[k]) begin
      make_fields(8'hFF, 1, 1);
      expect_fields(8'hFF, 1, 1, 32'd1_000_000);
      first_beats = expected_beats;
      clear_rows();
      end_row = place_fields(8'hFF, 0, 0);
      for (int c = 0; c < CHAINS; c++) begin
        next_groups[c] = field_samples(1, 1, random_beam(SIGNAL_CHANNEL, 2.0));
        void'(place_groups(c, end_row + stream_end + offsets[k] + 2 * c, next_groups[c], 0, 1'b0));
      end
      play_rows();
      expect_beats(first_beats, ranking_timeout(1), $sformatf("skew trial %0d first field", k), 1);
      wait_cycles(ranking_timeout(1));
      if (sink.beats.size() == 0) begin
        dropped++;
        sink.stream_starts.delete();
        bus_expect(STATUS, DROPPED, DROPPED, $sformatf("after skew trial %0d left no ranking", k));
      end else begin
        taken++;
        for (int c = 0; c < CHAINS; c++)
          field_groups[c] = next_groups[c];
        expect_fields(8'hFF, 1, 1, 32'd1_000_000);
        check_beats(expected_beats, $sformatf("skew trial %0d next field", k), 1);
      end
      clear_flags();
      bus_sync();
    end
    note($sformatf("skewed starts: %0d fields taken by all chains, %0d dropped by all", taken, dropped));

    // Starts 12 cycles apart, the first while the stream runs: each restarts
    // the drop window, so every one of them is dropped. In the last relay
    // chains 2 and 5 missed the field, and their starts dropped in IDLE
    // leave them out of the joined chains.
    for (int order = 0; order < 3; order++) begin
      present = (order == 2) ? 8'hDB : 8'hFF;
      make_fields(present, 1, 1);
      expect_fields(present, 1, 1, 32'd1_000_000);
      first_beats = expected_beats;
      clear_rows();
      end_row = place_fields(present, 0, 0);
      for (int k = 0; k < CHAINS; k++)
        void'(place_groups((order == 1) ? CHAINS - 1 - k : k, end_row + stream_end - ((order == 2) ? 40 : 18) + 12 * k,
                           field_samples(1, 1, random_beam(SIGNAL_CHANNEL, 2.0)), 0, 1'b0));
      play_rows();
      expect_beats(first_beats, ranking_timeout(1), $sformatf("relay %0d first field", order), 1);
      wait_cycles(ranking_timeout(1));
      check_no_beats($sformatf("relay %0d of dropped starts", order));
      bus_expect(STATUS, {present, present, 16'h0} | DROPPED | ((order == 2) ? MISSING : 32'h0), '1,
                 $sformatf("after relay %0d of dropped starts", order));
      clear_flags();
      bus_sync();
    end
    if (taken == 0 || dropped == 0)
      fail("the skew trials did not reach both sides of the end of the stream");
  endtask

  // ---------------------------------------------------------------------------
  // Compute reset alone
  // ---------------------------------------------------------------------------
  // A read in the first hclk cycle after rst_n rises is refused, and one
  // from the 16th cycle on is served with the reset values
  task automatic access_after_compute_reset(string when);
    if (hclk)
      @(negedge hclk);
    bus_expect(ID, ID_VALUE, '1, {"in the first hclk cycle after rst_n ", when}, ERROR, 1'b1);
    repeat (15) @(negedge hclk);
    bus_expect(CONTROL, 32'h1, '1, {"in the 16th hclk cycle after rst_n ", when}, OKAY, 1'b1);
    bus_sync();
  endtask

  task automatic test_compute_reset();
    int streams_before;

    // rst_n while absorbing, with samples going on through it
    configure(8'hFF, 2, 1, 32'd1_000_000);
    prepare_fields(8'hFF, 8'hFF, 2, 1, 32'd1_000_000);
    bus_sync();
    start_rows(0, play_count);
    wait_cycles(150);
    compute_reset(10);
    access_after_compute_reset("while absorbing");
    wait (play_next >= play_end);
    wait_cycles(400);
    check_no_beats("field cut by rst_n");
    expect_reset_registers("after rst_n while absorbing");
    configure(8'hFF, 2, 1, 32'd1_000_000);
    run_field(8'hFF, 8'hFF, 2, 1, 32'd1_000_000, "field after rst_n while absorbing");

    // rst_n while scanning
    configure(8'hFF, 8, 1, 32'd1_000_000);
    prepare_fields(8'hFF, 8'hFF, 8, 1, 32'd1_000_000);
    bus_sync();
    play_rows();
    wait_cycles(100);
    compute_reset(5);
    access_after_compute_reset("while scanning");
    wait_cycles(700);
    check_no_beats("field cut by rst_n while scanning");
    expect_reset_registers("after rst_n while scanning");

    // rst_n while streaming
    configure(8'hFF, 1, 1, 32'd1_000_000);
    sink.ready_percent = 0;
    prepare_fields(8'hFF, 8'hFF, 1, 1, 32'd1_000_000);
    bus_sync();
    play_rows();
    wait_result_valid(ranking_timeout(1));
    if (!result_valid)
      fail("no stream to cut with rst_n");
    wait_cycles(20);
    compute_reset(RESET_SETTLED + 4);
    sink.ready_percent = 100;
    access_after_compute_reset("while streaming");
    wait_cycles(300);
    check_no_beats("stream cut by rst_n");
    expect_reset_registers("after rst_n while streaming");
    records_against(expected_beats, 0, 0);
    bus_sync();

    // A write clearing CONTROL.RUN cut by rst_n is refused and never performed
    bus_write(CONTROL, 32'h0, ERROR);
    do
      @(posedge hclk);
    while (!(hsel && htrans[1]));
    #(0.2);
    rst_n = 1'b0;
    sink.restart();
    wait_cycles(12);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    bus_sync();
    wait_cycles(30);
    bus_expect(CONTROL, 32'h1, '1, "after a write cut by rst_n");
    bus_sync();
    monitor_sectors = 1;
    monitor_groups  = GROUPS;
    wait_cycles(300);
    bus_expect(CONTROL, 32'h1, '1, "long after a write cut by rst_n");
    bus_write(SECTORS, 32'd1);
    run_field(8'hFF, 8'hFF, 1, 1, 32'hFFFF_FFFF, "field after a write of RUN cut by rst_n");

    // A short rst_n right after writes is not followed by a repeat of them
    bus_write(CHAIN_MASK, 32'h3C);
    bus_write(THRESHOLD, 32'h0001_2345);
    bus_write(SECTORS, 32'd7);
    bus_sync();
    compute_reset(4);
    wait_cycles(30);
    expect_reset_registers("after a short rst_n right after three writes");
    bus_write(THRESHOLD, 32'h0005_4321);
    bus_write(REPEATS, 32'd9);
    bus_sync();
    compute_reset(4);
    wait_cycles(200);
    expect_reset_registers("after a short rst_n right after two writes");
    bus_sync();

    // rst_n pulses shorter than a cycle reset every register or none
    for (int pulse = 0; pulse < 4; pulse++) begin
      bus_write(CHAIN_MASK, 32'h66);
      bus_write(SECTORS, 32'd9);
      bus_write(REPEATS, 32'd5);
      bus_write(THRESHOLD, 32'h0000_4321);
      bus_write(CONTROL, 32'h0);
      bus_sync();
      @(negedge clk);
      #(period_ns * (0.1 + 0.1 * pulse));
      rst_n = 1'b0;
      sink.restart();
      #(period_ns * (0.35 + 0.15 * pulse));
      rst_n = 1'b1;
      wait_cycles(30);
      repeat (16) @(negedge hclk);
      bus_capture(CHAIN_MASK);
      bus_sync();
      if (master.captured_data[0] == 32'hFF) begin
        expect_reset_registers($sformatf("after an rst_n pulse of %0.2f cycles", 0.35 + 0.15 * pulse));
      end else begin
        bus_expect(CHAIN_MASK, 32'h66, '1, "after an rst_n pulse that was not taken");
        bus_expect(SECTORS, 32'd9, '1, "after an rst_n pulse that was not taken");
        bus_expect(REPEATS, 32'd5, '1, "after an rst_n pulse that was not taken");
        bus_expect(THRESHOLD, 32'h0000_4321, '1, "after an rst_n pulse that was not taken");
        bus_expect(CONTROL, 32'h0, '1, "after an rst_n pulse that was not taken");
      end
      note($sformatf("rst_n pulse of %0.2f cycles %s", 0.35 + 0.15 * pulse,
                     (master.captured_data[0] == 32'hFF) ? "taken" : "not taken"));
      bus_sync();
    end
    compute_reset(4);
    wait_cycles(30);

    // Transfers while rst_n holds the compute domain get ERROR
    fork
      compute_reset(120);
      begin
        wait_cycles(16);
        bus_write(THRESHOLD, 32'h0000_0777, ERROR);
        bus_read(ID, ERROR);
        bus_write(CONTROL, 32'h0, ERROR);
        bus_sync();
        if (rst_n !== 1'b0)
          fail("the transfers during rst_n outlasted it");
      end
    join
    wait_cycles(20);
    expect_reset_registers("after transfers during rst_n");
    bus_sync();

    // sample_first on every chain in each of the first eight cycles after
    // release: a field is taken by every chain or by none, from the 8th edge
    // always, and ranked with the reset values of the registers
    for (int edge_index = 1; edge_index <= RELEASE_TAKEN; edge_index++) begin
      streams_before = streams_checked;
      make_fields(8'hFF, (edge_index < RELEASE_IGNORED) ? 1 : SECTORS_MAX, 1);
      expect_fields(8'hFF, SECTORS_MAX, 1, 32'hFFFF_FFFF);
      clear_rows();
      for (int r = 0; r < edge_index - 1; r++)
        for (int c = 0; c < CHAINS; c++)
          put_row(r, c, 1'b0, 1'b1, random_group());
      void'(place_fields(8'hFF, edge_index - 1, 0));
      compute_reset(10);
      start_rows(0, play_count);
      monitor_sectors = SECTORS_MAX;
      monitor_groups  = SECTORS_MAX * GROUPS;
      wait (play_next >= play_end);
      wait_beats(expected_beats.size(), (edge_index < RELEASE_IGNORED) ? 200 : ranking_timeout(SECTORS_MAX));
      if (sink.beats.size() > 0 || edge_index == RELEASE_TAKEN) begin
        check_beats(expected_beats, $sformatf("field started on edge %0d after rst_n", edge_index), SECTORS_MAX);
        if (edge_index < RELEASE_IGNORED)
          fail($sformatf("a field started on edge %0d after rst_n was taken", edge_index));
        bus_expect(STATUS, 32'hFFFF_0000, '1, $sformatf("after a field taken on edge %0d", edge_index));
      end else begin
        bus_expect(STATUS, 32'h0, '1, $sformatf("after a field ignored on edge %0d", edge_index));
      end
      note($sformatf("field started on edge %0d after rst_n %s", edge_index,
                     (streams_checked > streams_before) ? "ranked" : "ignored"));
      check_no_beats($sformatf("field started on edge %0d after rst_n", edge_index));
      bus_sync();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset alone
  // ---------------------------------------------------------------------------
  task automatic test_fabric_reset();
    logic [31:0] kept_threshold;
    logic [31:0] mask_value;

    // hresetn during a transfer while a field is absorbed
    configure(8'hFF, 2, 2, 32'd1_000_000);
    prepare_fields(8'hFF, 8'hFF, 2, 2, 32'd1_000_000);
    bus_sync();
    start_rows(0, play_count);
    wait_cycles(200);
    bus_write(THRESHOLD, 32'h0000_5555, CUT);
    do
      @(posedge hclk);
    while (!(hsel && htrans[1]));
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    bus_expect(CHAIN_MASK, 32'hFF, '1, "in the first cycle after hresetn", OKAY, 1'b1);
    bus_capture(THRESHOLD);
    bus_sync();
    kept_threshold = master.captured_data[0];
    if (kept_threshold != 32'd1_000_000 && kept_threshold != 32'h0000_5555)
      fail($sformatf("THRESHOLD reads %h after a write cut by hresetn", kept_threshold));
    wait_cycles(300);
    bus_expect(THRESHOLD, kept_threshold, '1, "long after a write cut by hresetn");
    bus_sync();
    expect_beats(expected_beats, play_count + ranking_timeout(2), "field absorbed through hresetn", 2);

    // hresetn at each point of a write, then reads at once: the write is
    // performed before the reset or never, and no answer is taken twice
    for (int delay = 0; delay < 9; delay++) begin
      bus_write(THRESHOLD, 32'h0000_1000 + 32'(delay), ANY);
      do
        @(posedge hclk);
      while (!(hsel && htrans[1]));
      repeat (delay) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;
      bus_expect(CHAIN_MASK, 32'hFF, '1, $sformatf("at once after hresetn %0d cycles into a write", delay), OKAY,
                 1'b1);
      bus_capture(THRESHOLD);
      bus_sync();
      if (master.captured_data[0] != kept_threshold && master.captured_data[0] != 32'h0000_1000 + 32'(delay))
        fail($sformatf("THRESHOLD reads %h after hresetn %0d cycles into a write of %h over %h",
                       master.captured_data[0], delay, 32'h0000_1000 + 32'(delay), kept_threshold));
      kept_threshold = master.captured_data[0];
      wait_cycles(40);
      bus_expect(THRESHOLD, kept_threshold, '1, $sformatf("after hresetn %0d cycles into a write", delay));
      bus_sync();
    end

    // hresetn while an SRAM read waits behind a scan, then a read at once
    configure(8'hFF, 8, 1, 32'd1_000_000);
    prepare_fields(8'hFF, 8'hFF, 8, 1, 32'd1_000_000);
    bus_sync();
    play_rows();
    wait_cycles(60);
    bus_read(sram_address(3, 5, 1), ANY);
    repeat (20) @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    bus_expect(CHAIN_MASK, 32'hFF, '1, "at once after hresetn cut a waiting SRAM read", OKAY, 1'b1);
    bus_expect(THRESHOLD, 32'd1_000_000, '1, "after hresetn cut a waiting SRAM read");
    bus_expect(sram_address(3, 5, 1), field_sums[3][21], '1, "after hresetn cut a waiting SRAM read");
    bus_sync();
    expect_beats(expected_beats, ranking_timeout(8), "field scanned through hresetn", 8);
    bus_write(SECTORS, 32'd2);
    bus_write(REPEATS, 32'd2);
    bus_write(THRESHOLD, kept_threshold);
    bus_expect(FIELD_COUNT, 32'd2, '1, "after a field scanned through hresetn");
    bus_sync();

    // Odd and even numbers of transfers, a one-cycle hresetn pulse, an access at once
    for (int count = 1; count <= 4; count++) begin
      for (int k = 0; k < count; k++)
        bus_write(CHAIN_MASK, 32'(8'hA0 + 8'(4 * count + k)));
      bus_sync();
      mask_value = 32'(8'hA0 + 8'(5 * count - 1));
      @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;
      if (count % 2 == 1) begin
        bus_expect(CHAIN_MASK, mask_value, '1, "at once after a one-cycle hresetn", OKAY, 1'b1);
      end else begin
        bus_write(SECTORS, 32'(count), OKAY, 3'd2, 1'b1);
        bus_expect(SECTORS, 32'(count), '1, "written at once after a one-cycle hresetn");
      end
      bus_expect(ID, ID_VALUE, '1, "after a one-cycle hresetn");
      bus_expect(CONTROL, 32'h1, '1, "after a one-cycle hresetn");
      bus_expect(STATUS, 32'hFFFF_0000, '1, "after a one-cycle hresetn");
      bus_expect(CHAIN_MASK, mask_value, '1, "after a one-cycle hresetn");
      bus_expect(SECTORS, (count % 2 == 1) ? 32'd2 : 32'(count), '1, "after a one-cycle hresetn");
      bus_expect(REPEATS, 32'd2, '1, "after a one-cycle hresetn");
      bus_expect(THRESHOLD, kept_threshold, '1, "after a one-cycle hresetn");
      bus_expect(RESULT_COUNT, 32'd8, '1, "after a one-cycle hresetn");
      bus_expect(FIELD_COUNT, 32'd2, '1, "after a one-cycle hresetn");
      if (count % 2 == 0)
        bus_write(SECTORS, 32'd2);
      bus_sync();
    end

    // A NONSEQ write in the first hclk cycle after release, and a read there
    fabric_reset(3);
    bus_write(THRESHOLD, 32'h0000_CAFE, OKAY, 3'd2, 1'b1);
    bus_expect(THRESHOLD, 32'h0000_CAFE, '1, "written in the first cycle after hresetn");
    bus_sync();
    fabric_reset(3);
    bus_expect(ID, ID_VALUE, '1, "in the first cycle after hresetn", OKAY, 1'b1);
    bus_sync();

    // The compute domain kept its state through every pulse
    configure(8'hFF, 2, 2, 32'd1_000_000);
    run_field(8'hFF, 8'hFF, 2, 2, 32'd1_000_000, "field after hresetn pulses");
    bus_expect(FIELD_COUNT, 32'd3, '1, "after three fields and hresetn pulses");
    bus_sync();

    // hresetn while an SRAM read waits behind an accumulation, then a read at
    // once: the late answer of the cut read is never taken for the new one
    configure(8'hFF, 4, 4, 32'd1_000_000);
    prepare_fields(8'hFF, 8'hFF, 4, 4, 32'd1_000_000);
    bus_sync();
    start_rows(0, play_count);
    for (int k = 0; k < 4 * 4 - 1; k++) begin
      if (play_next > GROUPS * k + DONE_GROUP + 3 + 2 * (k % 5))
        continue;
      wait (play_next >= GROUPS * k + DONE_GROUP + 3 + 2 * (k % 5));
      @(negedge hclk);
      master.queue(single(sram_address(k % CHAINS, 5, 1), 1'b0, '0, 3'd2, 1'b1, ANY, 1'b0, '0, '1, 1'b0, ""));
      do
        @(posedge hclk);
      while (!(hsel && htrans[1]));
      repeat (2 + k % 3) @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;
      bus_expect(CHAIN_MASK, 32'hFF, '1, $sformatf("at once after hresetn cut SRAM read %0d", k), OKAY, 1'b1);
      bus_expect(THRESHOLD, 32'd1_000_000, '1, $sformatf("after hresetn cut SRAM read %0d", k));
      bus_sync();
    end
    expect_beats(expected_beats, play_count + ranking_timeout(4), "field absorbed through hresetn during SRAM reads", 4);
    bus_sync();
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite registers, errors and windows
  // ---------------------------------------------------------------------------
  // Where else a value read from the SRAM window occurs among the sums of a field
  function automatic string locate_sum(int chain, int sectors, int repeats, logic [31:0] value);
    word_t values [$];
    string places;

    places = "";
    for (int s = 0; s < sectors; s++)
      for (int t = 0; t < TAPS; t++) begin
        tap_history(field_groups[chain], s, repeats, t, values);
        foreach (values[r])
          if (values[r] == value)
            places = {places, $sformatf(" sector %0d tap %0d after repetition %0d,", s, t, r)};
      end
    return (places == "") ? "" : {"; the value of", places};
  endfunction

  task automatic test_registers();
    logic [31:0] address [$];
    logic [31:0] expected [$];
    logic [31:0] unmapped [$];
    logic [31:0] read_only [$];
    word_t       allowed [$];
    word_t       probe_values [$];
    int          probe_first [24];
    int          probe_chain [24];
    int          probe_sector [24];
    int          probe_tap [24];
    int          reads_during;
    int          chain;
    int          tap;
    logic [31:0] unwritten_address [$];
    logic [31:0] unwritten_expected [$];
    bit          found;
    logic [31:0] data;

    expect_reset_registers("after reset");

    // Read and write of every register, unused bits reading 0
    bus_write(CHAIN_MASK, 32'hFFFF_FF5A);
    bus_expect(CHAIN_MASK, 32'h5A, '1, "after writing FFFFFF5A");
    bus_write(THRESHOLD, 32'hA5A5_5A5A);
    bus_expect(THRESHOLD, 32'hA5A5_5A5A, '1, "after writing A5A55A5A");
    bus_write(THRESHOLD, 32'h0);
    bus_expect(THRESHOLD, 32'h0, '1, "after writing 0");
    bus_write(CONTROL, 32'hFFFF_FFFD);
    bus_expect(CONTROL, 32'h1, '1, "after writing FFFFFFFD");
    bus_write(CONTROL, 32'h2);
    bus_expect(CONTROL, 32'h0, '1, "after writing ABORT alone");
    bus_expect(STATUS, 32'h0, '1, "after an abort in IDLE");
    bus_write(STATUS, 32'hFFFF_FFFF);
    bus_expect(STATUS, 32'h0, '1, "after writing ones to STATUS");

    // SECTORS and REPEATS at and beyond their limits
    bus_write(SECTORS, 32'd1);
    bus_expect(SECTORS, 32'd1, '1, "after writing 1");
    bus_write(SECTORS, 32'd0, ERROR);
    bus_write(SECTORS, 32'(SECTORS_MAX + 1), ERROR);
    bus_write(SECTORS, 32'hFFFF_FFFF, ERROR);
    bus_write(SECTORS, 32'h0000_0021, ERROR);
    bus_write(SECTORS, 32'h0001_0002, ERROR);
    bus_write(SECTORS, 32'h8000_0000 + 32'(SECTORS_MAX), ERROR);
    bus_expect(SECTORS, 32'd1, '1, "after refused writes");
    bus_write(SECTORS, 32'(SECTORS_MAX));
    bus_expect(SECTORS, 32'(SECTORS_MAX), '1, $sformatf("after writing %0d", SECTORS_MAX));
    bus_write(SECTORS, 32'(SECTORS_MAX + 1), ERROR);
    bus_expect(SECTORS, 32'(SECTORS_MAX), '1, $sformatf("after a refused %0d", SECTORS_MAX + 1));
    bus_write(REPEATS, 32'd32);
    bus_expect(REPEATS, 32'd32, '1, "after writing 32");
    bus_write(REPEATS, 32'd0, ERROR);
    bus_write(REPEATS, 32'd33, ERROR);
    bus_write(REPEATS, 32'hFFFF_FFFF, ERROR);
    bus_write(REPEATS, 32'h0000_0041, ERROR);
    bus_write(REPEATS, 32'h0100_0003, ERROR);
    bus_write(REPEATS, 32'h8000_0020, ERROR);
    bus_expect(REPEATS, 32'd32, '1, "after refused writes");
    bus_write(REPEATS, 32'd1);
    bus_expect(REPEATS, 32'd1, '1, "after writing 1");
    bus_write(REPEATS, 32'd0, ERROR);
    bus_expect(REPEATS, 32'd1, '1, "after a refused 0");
    bus_sync();

    // Size, alignment, unmapped and read-only errors change nothing
    bus_write(THRESHOLD, 32'h1234_5678);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      bus_write(THRESHOLD, 32'h0BAD_0000 + 32'(size), ERROR, 3'(size));
      bus_read(THRESHOLD, ERROR, 3'(size));
      bus_read(ID, ERROR, 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus_write(THRESHOLD + 32'(offset), 32'h0BAD_0010, ERROR);
      bus_read(THRESHOLD + 32'(offset), ERROR);
      bus_read(SRAM_WINDOW + 32'(offset), ERROR);
    end
    bus_read(THRESHOLD + 32'd2, ERROR, 3'd1);
    bus_expect(THRESHOLD, 32'h1234_5678, '1, "after refused writes");
    unmapped = '{32'h24, 32'h28, 32'h40, 32'hFC, 32'h180, 32'h1FC, 32'h200, 32'h1000, 32'h4000, 32'h7FFC};
    foreach (unmapped[k]) begin
      bus_read(unmapped[k], ERROR);
      bus_write(unmapped[k], 32'hFFFF_FFFF, ERROR);
    end
    read_only = '{ID, RESULT_COUNT, FIELD_COUNT, RECORDS, RECORDS + 32'h7C, 32'h8000, 32'hFFFC, 32'hA5A0, 32'h8FF0};
    foreach (read_only[k])
      bus_write(read_only[k], 32'h0000_0001, ERROR);
    bus_expect(ID, ID_VALUE, '1, "after refused writes");
    bus_expect(CONTROL, 32'h0, '1, "after refused writes");
    bus_expect(CHAIN_MASK, 32'h5A, '1, "after refused writes");
    bus_expect(SECTORS, 32'(SECTORS_MAX), '1, "after refused writes");
    bus_expect(REPEATS, 32'd1, '1, "after refused writes");
    bus_expect(RESULT_COUNT, 32'h0, '1, "after refused writes");
    bus_expect(FIELD_COUNT, 32'h0, '1, "after refused writes");

    // Address bits above 15 are ignored
    bus_expect(32'hABCD_0000, ID_VALUE, '1, "at ABCD0000");
    bus_write(32'h5A5A_0018, 32'h0000_7777);
    bus_expect(THRESHOLD, 32'h0000_7777, '1, "written at 5A5A0018");

    // A transfer with hsel low belongs to another slave
    master.queue_unselected(THRESHOLD, 1'b1, 32'h0000_1111);
    master.queue_unselected(CHAIN_MASK, 1'b0, 32'h0);
    bus_expect(THRESHOLD, 32'h0000_7777, '1, "after a write with hsel low");
    bus_sync();

    // Back-to-back reads of every register with BUSY cycles
    address  = '{ID, CONTROL, STATUS, CHAIN_MASK, SECTORS, REPEATS, THRESHOLD, RESULT_COUNT, FIELD_COUNT};
    expected = '{ID_VALUE, 32'h0, 32'h0, 32'h5A, 32'(SECTORS_MAX), 32'd1, 32'h7777, 32'h0, 32'h0};
    bus_sequence(address, expected, '1, 50, "back-to-back register reads");
    bus_sync();

    // Reads of SRAM words while they accumulate return an old or a new sum
    configure(8'hFF, 2, 4, 32'd2_000_000);
    make_fields(8'hFF, 2, 4);
    expect_fields(8'hFF, 2, 4, 32'd2_000_000);
    for (int k = 0; k < 24; k++) begin
      probe_chain[k]  = $urandom_range(0, 7);
      probe_sector[k] = $urandom_range(0, 1);
      probe_tap[k]    = $urandom_range(0, TAPS - 1);
      tap_history(field_groups[probe_chain[k]], probe_sector[k], 4, probe_tap[k], allowed);
      bus_capture(sram_address(probe_chain[k], WORDS * probe_sector[k] + probe_tap[k] / 4, probe_tap[k] % 4));
      bus_sync();
      probe_first[k] = probe_values.size();
      probe_values.push_back(master.captured_data[0]);
      for (int a = 0; a < 4; a++)
        probe_values.push_back(allowed[a]);
    end
    address.delete();
    expected.delete();
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < 2 * TAPS; t += 13) begin
        address.push_back(sram_address(c, 2 * WORDS + t / 4, t % 4));
        expected.push_back('0);
      end
    bus_sequence(address, expected, '0, 20, "SRAM sectors 2 and 3 before a field");
    bus_sync();
    expected = master.sequence_read;

    clear_rows();
    void'(place_fields(8'hFF, 0, 0));
    start_rows(0, play_count);
    reads_during = 0;
    while (play_next < play_end) begin
      for (int k = 0; k < 24 && play_next < play_end; k++) begin
        bus_capture(sram_address(probe_chain[k], WORDS * probe_sector[k] + probe_tap[k] / 4, probe_tap[k] % 4));
        bus_sync();
        data  = master.captured_data[0];
        found = 1'b0;
        for (int a = 0; a < 5; a++)
          if (data == probe_values[probe_first[k] + a])
            found = 1'b1;
        if (!found)
          fail($sformatf("SRAM chain %0d sector %0d tap %0d read %h while it accumulates, neither old nor a sum%s",
                         probe_chain[k], probe_sector[k], probe_tap[k], data,
                         (errors < 4) ? locate_sum(probe_chain[k], 2, 4, data) : ""));
        reads_during++;
      end
    end
    note($sformatf("%0d SRAM reads during accumulation", reads_during));
    expect_beats(expected_beats, ranking_timeout(2), "field with SRAM reads", 2);
    records_against(expected_beats, 0, 8);
    bus_sync();
    sram_against_fields(8'hFF, 2, 4);
    bus_sync();
    bus_sequence(address, expected, '1, 20, "SRAM sectors 2 and 3 after a field of two sectors");
    bus_sync();

    // A read of each chain's SRAM while that chain is scanned waits and returns the stored value.
    // Words 34 and 51 lie above sectors 0 and 1, which a field of two sectors never writes, and
    // SRAM contents are undefined after power-up, so these words are read before the field and
    // must read the same during its scan.
    for (int c = 0; c < CHAINS; c++) begin
      configure(8'hFF, 2, 1, 32'd2_000_000);
      prepare_fields(8'hFF, 8'hFF, 2, 1, 32'd2_000_000);
      address.delete();
      expected.delete();
      for (int k = 0; k < 4; k++) begin
        address.push_back(sram_address(c, 17 * k, k));
        expected.push_back('0);
      end
      bus_sequence(address, expected, '0, 0, $sformatf("SRAM of chain %0d before its field", c));
      bus_sync();
      for (int k = 0; k < 4; k++)
        expected[k] = (17 * k < 2 * WORDS) ? field_sums[c][68 * k + k] : master.sequence_read[k];

      play_rows();
      wait_cycles(30);
      bus_sequence(address, expected, '1, 0, $sformatf("SRAM of chain %0d while it is scanned", c));
      expect_beats(expected_beats, ranking_timeout(2), $sformatf("field with reads of chain %0d while scanned", c), 2);
      bus_sync();
    end

    // Words 252 to 255 lie above sector 20, so no field writes them. They are
    // read before the two fields of SECTORS_MAX sectors below and must read
    // the same after them.
    unwritten_address.delete();
    unwritten_expected.delete();
    for (int c = 0; c < CHAINS; c++)
      for (int a = SECTORS_MAX * WORDS; a < SRAM_WORDS_PER_CHAIN; a++)
        for (int k = 0; k < 4; k++) begin
          unwritten_address.push_back(sram_address(c, a, k));
          unwritten_expected.push_back('0);
        end
    bus_sequence(unwritten_address, unwritten_expected, '0, 0, "SRAM words 252 to 255 before a field of 21 sectors");
    bus_sync();
    unwritten_expected = master.sequence_read;

    // Reads of every chain through a scan of SECTORS_MAX sectors, back to
    // back and with BUSY cycles. A read takes a non-integer number of clk
    // cycles, so the reads of each chain drift across the four cycles of
    // the scan's word reads. The last sector is left out because it may
    // still accumulate.
    configure(8'hFF, SECTORS_MAX, 1, 32'd2_000_000);
    for (int pass = 0; pass < 2; pass++) begin
      prepare_fields(8'hFF, 8'hFF, SECTORS_MAX, 1, 32'd2_000_000);
      bus_sync();
      play_rows();
      address.delete();
      expected.delete();
      for (int k = 0; k < 112; k++) begin
        chain = (k + k / CHAINS) % CHAINS;
        tap   = (13 * k + 5 * pass) % ((SECTORS_MAX - 1) * TAPS);
        address.push_back(sram_address(chain, tap / 4, tap % 4));
        expected.push_back(field_sums[chain][tap]);
      end
      bus_sequence(address, expected, '1, 30 * pass,
                   $sformatf("SRAM of every chain through a scan, pass %0d", pass));
      expect_beats(expected_beats, ranking_timeout(SECTORS_MAX),
                   $sformatf("field with reads through its scan, pass %0d", pass), SECTORS_MAX);
      bus_sync();
    end
    bus_sequence(unwritten_address, unwritten_expected, '1, 0, "SRAM words 252 to 255 after two fields of 21 sectors");
    bus_sync();

    // A smaller field: records beyond RESULT_COUNT read 0
    configure(8'h01, 3, 1, 32'd2_000_000);
    run_field(8'h01, 8'h01, 3, 1, 32'd2_000_000, "three-record field");
    bus_expect(RESULT_COUNT, 32'd3, '1, "after a three-record field");
    records_against(expected_beats, 0, 3);
    bus_sync();
  endtask

  // ---------------------------------------------------------------------------
  // Range of the SNR logarithm
  // ---------------------------------------------------------------------------
  // Rows of equal R form a group, and each field of a group gives every chain
  // the next row in turn, so that every chain meets every row
  task automatic test_snr_range();
    int          first [4];
    int          count [4];
    int          repeats;
    int          chain;
    logic [31:0] peak_bits [CHAINS];
    logic [36:0] rest_bits [CHAINS];
    longint      peak;
    longint      rest;
    int          signs_i [SUBFIELD];
    int          signs_q [SUBFIELD];
    logic [63:0] rows [SNR_ROWS][$];

    matched_signs(MATCHED_SIGNS_I, signs_i);
    matched_signs(MATCHED_SIGNS_Q, signs_q);
    for (int r = 0; r < SNR_ROWS; r++)
      rows[r] = snr_groups(r, signs_i, signs_q);
    first = '{0, 30, 34, 36};
    count = '{30, 4, 2, 2};
    foreach (peak_bits[c]) begin
      peak_bits[c] = '0;
      rest_bits[c] = '0;
    end

    reset_both();
    for (int g = 0; g < 4; g++) begin
      repeats = SNR_SECTORS[first[g]][0];
      configure(8'hFF, 1, repeats, 32'd4096);
      for (int k = 0; k < count[g]; k++) begin
        for (int c = 0; c < CHAINS; c++)
          field_groups[c] = rows[first[g] + (k + c) % count[g]];
        expect_fields(8'hFF, 1, repeats, 32'd4096);
        for (int r = 0; r + 1 < expected_beats.size(); r += 2) begin
          chain = int'(expected_beats[r + 1][45:43]);
          peak  = longint'(expected_beats[r][31:0]);
          rest  = longint'(expected_beats[r + 1][37:0]) - peak;
          for (int b = 0; b < 37; b++) begin
            if (b < 32 && peak >= (longint'(1) << b) && peak < (longint'(2) << b))
              peak_bits[chain][b] = 1'b1;
            if (rest >= (longint'(1) << b) && rest < (longint'(2) << b))
              rest_bits[chain][b] = 1'b1;
          end
        end
        clear_rows();
        void'(place_fields(8'hFF, 0, 0));
        bus_sync();
        play_rows();
        expect_beats(expected_beats, ranking_timeout(1), $sformatf("SNR range, row group %0d field %0d", g, k), 1);
        wait_cycles(20);
      end
    end

    for (int c = 0; c < CHAINS; c++)
      if (peak_bits[c] != '1 || rest_bits[c] != '1)
        fail($sformatf("chain %0d met leading ones of P %b and of E - P %b, not every bit", c, peak_bits[c],
                       rest_bits[c]));
    expect_flags(32'h0, "after the SNR range fields");
  endtask

  // ===========================================================================
  // End of run
  // ===========================================================================
  function automatic void finish_run();
    for (int c = 0; c < CHAINS; c++)
      foreach (in_flight[c][k])
        if (in_flight[c][k].release_edge == 0) begin
          fail($sformatf("chain %0d has groups still in flight at the end", c));
          break;
        end
    if (master.served != master.issued)
      fail($sformatf("%0d AHB-Lite operations never performed", master.issued - master.served));
    errors += master.errors + sink.errors;
    $display("corr groups %0d, lags checked %0d, case groups checked %0d, streams %0d, AHB-Lite transfers %0d",
             corr_groups, lags_checked, case_checked, streams_checked, master.transfers);
    $display("longest AHB-Lite wait %0d hclk cycles, longest result stall %0d cycles", master.longest_wait,
             sink.longest_stall);
    if (latency >= 0)
      $display("FIGURE latency_cycles %0d", latency);
    if (ranking_cycles_max >= 0)
      $display("FIGURE ranking_cycles %0d", ranking_cycles_max);
    if (figure_subfield_cycles >= 0)
      $display("FIGURE subfield_cycles %0d", figure_subfield_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("domain=%s", domain));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      source_row[c]          = -1;
      history_count[c]       = 0;
      chain_groups[c]        = -1;
      taken_since_release[c] = 1'b0;
    end
    if (golay_problem() != "")
      fail({"reference Golay pair: ", golay_problem()});

    reset_both();
    case (test_name)
      "workload":     test_workload();
      "review":       test_cases(case_list);
      "gaps":         test_gaps();
      "fields": begin
        test_fields();
        test_status_words();
        test_skew();
        test_snr_range();
        test_leave_ranking();
      end
      "resets":
        if (domain == "fabric")
          test_fabric_reset();
        else
          test_compute_reset();
      "ahb":          test_registers();
      "backpressure": test_backpressure();
      default:        fail({"unknown test ", test_name});
    endcase
    bus_sync();
    wait_cycles(40);
    finish_run();
  end

endmodule
