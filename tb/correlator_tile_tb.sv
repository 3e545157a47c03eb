// ===========================================================================
// correlator_tile_tb.sv : self-checking testbench of the correlator tile
// ===========================================================================

module correlator_tile_tb;

  import golay_reference_pkg::*;

  localparam int LATENCY       = 11;
  localparam int MARK_DELAY    = 10;
  localparam int SELECT_DELAY  = 2;
  localparam int WRITE_DELAY   = 9;
  localparam int MAX_ROWS      = 65536;
  localparam int MAX_RESPONSES = 1024;

  typedef struct {
    int          cycle;
    logic [63:0] data;
    int          source;
  } group_entry_t;

  typedef struct {
    int                          cycle;
    logic [WORDS*WORD_BITS-1:0]  words;
  } response_entry_t;

  // ===========================================================================
  // Clock and plusargs
  // ===========================================================================
  real   period_ns = 0.888;
  string test_name = "fields";
  string case_name = "";
  int    seed      = 1;
  int    gap_pct   = 0;
  int    max_cycles = 200000;

  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic          rst_n           = 1'b0;
  logic [63:0]   sample_data     = '0;
  logic          sample_valid    = 1'b0;
  logic          sample_first    = 1'b0;
  logic [79:0]   corr_data;
  logic          corr_valid;
  logic [3:0]    response_select = '0;
  logic [135:0]  response_data;
  logic          response_done;
  logic          response_start;
  logic [promontory_pkg::TILE_SCAN_CHAINS-1:0] scan_out;

  correlator_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_data     (sample_data),
    .sample_valid    (sample_valid),
    .sample_first    (sample_first),
    .corr_data       (corr_data),
    .corr_valid      (corr_valid),
    .response_select (response_select),
    .response_data   (response_data),
    .response_done   (response_done),
    .response_start  (response_start),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Error reporting
  // ===========================================================================
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ===========================================================================
  // Stimulus rows {first, valid, data} and case data
  // ===========================================================================
  logic [65:0]   play_row    [MAX_ROWS];
  int            play_source [MAX_ROWS];
  int            play_count = 0;

  logic [31:0]   case_params   [8];
  logic [65:0]   case_stimulus [MAX_ROWS];
  logic [80:0]   case_corr     [MAX_ROWS];
  logic [WORDS*WORD_BITS-1:0] case_response [MAX_RESPONSES];
  int            case_rows      = 0;
  int            case_responses = -1;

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

  function automatic void load_case(string name);
    string folder;
    int    lines;

    folder = {"tests/cases/", name, "/"};
    if (count_lines({folder, "params.hex"}) < 1) begin
      fail({"case file missing: ", folder, "params.hex"});
      return;
    end
    $readmemh({folder, "params.hex"}, case_params);
    case_rows = int'(case_params[0]);
    lines = count_lines({folder, "stimulus.hex"});
    if (lines != case_rows || case_rows > MAX_ROWS) begin
      fail($sformatf("stimulus.hex has %0d rows, params say %0d", lines, case_rows));
      return;
    end
    if (count_lines({folder, "corr.hex"}) != case_rows) begin
      fail("corr.hex is missing or its row count differs");
      return;
    end
    case_responses = count_lines({folder, "response.hex"});
    if (case_responses < 0 || case_responses > MAX_RESPONSES) begin
      fail("response.hex is missing or too long");
      return;
    end
    $readmemh({folder, "stimulus.hex"}, case_stimulus, 0, case_rows - 1);
    $readmemh({folder, "corr.hex"}, case_corr, 0, case_rows - 1);
    if (case_responses > 0)
      $readmemh({folder, "response.hex"}, case_response, 0, case_responses - 1);
  endfunction

  // ===========================================================================
  // Row builders
  // ===========================================================================
  function automatic logic [63:0] random_group();
    return {$urandom, $urandom};
  endfunction

  function automatic void add_row(logic first, logic valid, logic [63:0] data, int source);
    if (play_count >= MAX_ROWS) begin
      fail("stimulus buffer full");
      return;
    end
    play_row[play_count]    = {first, valid, data};
    play_source[play_count] = source;
    play_count++;
  endfunction

  // Idle rows carry random data, and a random first flag when noise is set
  function automatic void add_idle(int rows, bit noise);
    for (int k = 0; k < rows; k++)
      add_row(noise ? 1'($urandom_range(0, 1)) : 1'b0, 1'b0, random_group(), -1);
  endfunction

  function automatic void add_gap(int percent, bit noise);
    while (percent > 0 && $urandom_range(0, 99) < percent)
      add_idle(1, noise);
  endfunction

  // The first limit groups of a field of subfields, one beam sector each
  function automatic void add_field(int subfields, beam_t beam, int limit, int percent);
    group_queue_t groups;

    groups = field_samples(subfields, 1, beam);
    for (int g = 0; g < groups.size() && g < limit; g++) begin
      add_gap(percent, 1'b1);
      add_row(g == 0, 1'b1, groups[g], -1);
    end
  endfunction

  function automatic void add_case(int percent);
    for (int r = 0; r < case_rows; r++) begin
      add_gap(percent, 1'b0);
      add_row(case_stimulus[r][65], case_stimulus[r][64], case_stimulus[r][63:0], r);
    end
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  int              cycle         = 0;
  bit              reset_seen    = 1'b0;
  bit              reset_before  = 1'b1;
  int              source_row    = -1;
  group_entry_t    in_flight [$];
  int              start_queue [$];
  response_entry_t done_queue [$];
  response_entry_t read_plan [$];
  int              read_case [$];
  int              history_i [$];
  int              history_q [$];
  int              history_count  = 0;
  bit              started        = 1'b0;
  int              group_index    = 0;
  int              subfield_i [SUBFIELD];
  int              subfield_q [SUBFIELD];
  int              latency        = -1;
  int              corr_groups    = 0;
  int              corr_checked   = 0;
  int              case_checked   = 0;
  int              starts_seen    = 0;
  int              dones_seen     = 0;

  // The last response, and the last select cycle at which each word must
  // still hold it (-1 while its next write is not yet due, -2 when void)
  logic [WORDS*WORD_BITS-1:0] held_words;
  int              held_until [WORDS];
  int              hold_select_cycle [$];
  int              hold_select_word [$];
  int              holds_checked  = 0;

  function automatic logic [WORDS*WORD_BITS-1:0] expected_response();
    int                         h_i [TAPS];
    int                         h_q [TAPS];
    logic [WORDS*WORD_BITS-1:0] words;

    subfield_response(subfield_i, subfield_q, h_i, h_q);
    for (int w = 0; w < WORDS; w++)
      words[WORD_BITS * w +: WORD_BITS] = response_word(h_i, h_q, w);
    return words;
  endfunction

  function automatic void check_offset(string what, int offset);
    if (offset != MARK_DELAY)
      fail($sformatf("%s %0d cycles after its group, not %0d", what, offset, MARK_DELAY));
  endfunction

  // Correlation group against the reference and the case
  function automatic void check_corr(group_entry_t entry);
    int   di;
    int   dq;
    int   window_i [GOLAY];
    int   window_q [GOLAY];
    int   end_index;
    int   expected_i;
    int   expected_q;
    logic [80:0] expected;

    for (int lane = 0; lane < 4; lane++) begin
      derotate(lane, sample_i(entry.data, lane), sample_q(entry.data, lane), di, dq);
      history_i.push_back(di);
      history_q.push_back(dq);
    end
    history_count += 4;
    while (history_i.size() > GOLAY + 3) begin
      void'(history_i.pop_front());
      void'(history_q.pop_front());
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (history_count - 3 + lane < GOLAY)
        continue;
      end_index = history_i.size() - 4 + lane;
      for (int m = 0; m < GOLAY; m++) begin
        window_i[m] = history_i[end_index - GOLAY + 1 + m];
        window_q[m] = history_q[end_index - GOLAY + 1 + m];
      end
      expected_i = round_corr(window_ga(window_i));
      expected_q = round_corr(window_ga(window_q));
      corr_checked++;
      if (corr_data[20 * lane +: 10] != 10'(expected_i) || corr_data[20 * lane + 10 +: 10] != 10'(expected_q))
        fail($sformatf("corr lane %0d of the group from cycle %0d is I %0d Q %0d, reference I %0d Q %0d",
                       lane, entry.cycle, $signed(corr_data[20 * lane +: 10]),
                       $signed(corr_data[20 * lane + 10 +: 10]), expected_i, expected_q));
    end

    if (entry.source >= 0 && case_corr[entry.source][80]) begin
      expected = case_corr[entry.source];
      case_checked++;
      if (corr_data != expected[79:0])
        fail($sformatf("corr of case row %0d is %h, case %h", entry.source, corr_data, expected[79:0]));
    end
  endfunction

  function automatic void flush_for_reset();
    in_flight.delete();
    start_queue.delete();
    done_queue.delete();
    read_plan.delete();
    read_case.delete();
    history_i.delete();
    history_q.delete();
    history_count = 0;
    started       = 1'b0;
    group_index   = 0;
    hold_select_cycle.delete();
    hold_select_word.delete();
    for (int w = 0; w < WORDS; w++)
      held_until[w] = -2;
  endfunction

  always @(posedge clk) begin
    group_entry_t    entry;
    response_entry_t response;
    int              di;
    int              dq;

    cycle++;

    // Outputs of the cycle that ends here
    if (reset_seen && reset_before) begin
      if (corr_valid || response_start || response_done)
        fail($sformatf("outputs active in reset: corr_valid %b start %b done %b",
                       corr_valid, response_start, response_done));
    end else if (reset_seen) begin
      check_words();
      check_hold();
      if (corr_valid) begin
        if (in_flight.size() == 0) begin
          fail("corr_valid with no group in flight");
        end else begin
          entry = in_flight.pop_front();
          corr_groups++;
          if (cycle - entry.cycle != LATENCY)
            fail($sformatf("group from cycle %0d left after %0d cycles", entry.cycle, cycle - entry.cycle));
          latency = cycle - entry.cycle;
          check_corr(entry);
        end
      end else if (in_flight.size() > 0 && cycle - in_flight[0].cycle > LATENCY) begin
        fail($sformatf("group from cycle %0d never left", in_flight[0].cycle));
        void'(in_flight.pop_front());
      end

      if (response_start) begin
        starts_seen++;
        if (start_queue.size() == 0)
          fail("response_start with no field start in flight");
        else
          check_offset("response_start", cycle - start_queue.pop_front());
      end else if (start_queue.size() > 0 && cycle - start_queue[0] > LATENCY) begin
        fail($sformatf("no response_start for the start of cycle %0d", start_queue[0]));
        void'(start_queue.pop_front());
      end

      if (response_done) begin
        dones_seen++;
        if (done_queue.size() == 0) begin
          fail("response_done with no subfield response due");
        end else begin
          response = done_queue.pop_front();
          check_offset("response_done", cycle - response.cycle);
          response.cycle = cycle + 1;
          read_plan.push_back(response);
          read_case.push_back(dones_seen - 1);
          held_words = response.words;
          hold_select_cycle.delete();
          hold_select_word.delete();
          for (int w = 0; w < WORDS; w++)
            held_until[w] = -1;
        end
      end else if (done_queue.size() > 0 && cycle - done_queue[0].cycle > LATENCY) begin
        fail($sformatf("no response_done for group %0d of cycle %0d", DONE_GROUP, done_queue[0].cycle));
        void'(done_queue.pop_front());
      end
    end

    // Inputs taken at this edge
    if (!rst_n) begin
      reset_seen   = 1'b1;
      reset_before = 1'b1;
      flush_for_reset();
    end else begin
      reset_before = 1'b0;
      if (reset_seen && sample_valid) begin
        entry.cycle  = cycle;
        entry.data   = sample_data;
        entry.source = source_row;
        in_flight.push_back(entry);

        if (sample_first) begin
          started     = 1'b1;
          group_index = 0;
          start_queue.push_back(cycle);
        end else if (started) begin
          group_index = (group_index == GROUPS - 1) ? 0 : group_index + 1;
        end
        if (started) begin
          for (int lane = 0; lane < 4; lane++) begin
            derotate(lane, sample_i(sample_data, lane), sample_q(sample_data, lane), di, dq);
            subfield_i[4 * group_index + lane] = di;
            subfield_q[4 * group_index + lane] = dq;
          end
          // Group 32 + w writes word w, which changes after WRITE_DELAY edges
          if (group_index >= 32 && group_index < 32 + WORDS && held_until[group_index - 32] == -1)
            held_until[group_index - 32] = cycle + WRITE_DELAY - 1;
          if (group_index == DONE_GROUP) begin
            response.cycle = cycle;
            response.words = expected_response();
            done_queue.push_back(response);
          end
        end
      end
    end

    if (cycle > max_cycles) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // ===========================================================================
  // Response words: each word is selected twice in the 2 x WORDS cycles
  // after response_done and compared two cycles after its select
  // ===========================================================================
  int responses_compared = 0;

  // Between reads, words 0 to WORDS - 1 are selected at random and checked
  // while they must still hold the last response. Selects above them give
  // no word.
  always @(negedge clk) begin
    int step;
    int w;

    step = (read_plan.size() > 0) ? cycle + 1 - read_plan[0].cycle : -1;
    w    = $urandom_range(0, WORDS - 1);
    if (step >= 0 && step < 2 * WORDS) begin
      response_select = 4'(step % WORDS);
    end else begin
      response_select = 4'(w);
      if (read_plan.size() == 0 && (held_until[w] == -1 || cycle + 1 <= held_until[w])) begin
        hold_select_cycle.push_back(cycle + 1);
        hold_select_word.push_back(w);
      end
    end
  end

  function automatic void check_hold();
    int w;

    while (hold_select_cycle.size() > 0 && hold_select_cycle[0] < cycle - SELECT_DELAY) begin
      void'(hold_select_cycle.pop_front());
      void'(hold_select_word.pop_front());
    end
    if (hold_select_cycle.size() == 0 || hold_select_cycle[0] != cycle - SELECT_DELAY)
      return;
    void'(hold_select_cycle.pop_front());
    w = hold_select_word.pop_front();
    holds_checked++;
    if (response_data != held_words[WORD_BITS * w +: WORD_BITS])
      fail($sformatf("word %0d changed to %h before its next write, response %h", w, response_data,
                     held_words[WORD_BITS * w +: WORD_BITS]));
  endfunction

  function automatic void check_words();
    int step;
    int w;

    if (read_plan.size() == 0)
      return;
    step = cycle - SELECT_DELAY - read_plan[0].cycle;
    if (step < 0)
      return;
    w = step % WORDS;
    if (response_data != read_plan[0].words[WORD_BITS * w +: WORD_BITS])
      fail($sformatf("response %0d word %0d is %h, reference %h", read_case[0], w, response_data,
                     read_plan[0].words[WORD_BITS * w +: WORD_BITS]));
    if (case_responses >= 0) begin
      if (read_case[0] >= case_responses)
        fail($sformatf("response %0d is beyond the case's %0d", read_case[0], case_responses));
      else if (response_data != case_response[read_case[0]][WORD_BITS * w +: WORD_BITS])
        fail($sformatf("response %0d word %0d is %h, case %h", read_case[0], w, response_data,
                       case_response[read_case[0]][WORD_BITS * w +: WORD_BITS]));
    end
    if (step == 2 * WORDS - 1) begin
      void'(read_plan.pop_front());
      void'(read_case.pop_front());
      responses_compared++;
    end
  endfunction

  // ===========================================================================
  // Driver
  // ===========================================================================
  // Inputs change on the falling edge, half a cycle clear of the sampling edge
  task automatic play(int first_row, int last_row);
    for (int r = first_row; r < last_row; r++) begin
      @(negedge clk);
      {sample_first, sample_valid, sample_data} = play_row[r];
      source_row = play_source[r];
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      sample_valid = 1'b0;
      sample_first = 1'($urandom_range(0, 1));
      sample_data  = random_group();
      source_row   = -1;
    end
  endtask

  task automatic reset_for(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic finish_run();
    if (in_flight.size() != 0 || start_queue.size() != 0 || done_queue.size() != 0)
      fail($sformatf("%0d groups, %0d starts and %0d responses still due at the end",
                     in_flight.size(), start_queue.size(), done_queue.size()));
    if (case_responses >= 0 && dones_seen != case_responses)
      fail($sformatf("%0d responses seen, the case has %0d", dones_seen, case_responses));
    $display("corr groups %0d, lags checked %0d, case groups checked %0d", corr_groups, corr_checked, case_checked);
    $display("responses %0d compared, %0d words checked while held, starts %0d", responses_compared, holds_checked,
             starts_seen);
    if (latency >= 0)
      $display("FIGURE latency_cycles %0d", latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  // Back-to-back fields of every kind of signal at full rate
  task automatic test_fields();
    add_field(3, random_beam(SIGNAL_CHANNEL, 0.0), 1 << 30, 0);
    add_field(2, random_beam(SIGNAL_CHANNEL, 8.0), 1 << 30, 0);
    add_field(1, random_beam(SIGNAL_FULL, 0.0), 1 << 30, 0);
    add_field(1, random_beam(SIGNAL_ZERO, 0.0), 1 << 30, 0);
    add_field(1, random_beam(SIGNAL_UNIT, 0.0), 1 << 30, 0);
    add_field(2, random_beam(SIGNAL_RANDOM, 0.0), 1 << 30, 0);
    add_idle(3, 1'b1);
    add_field(2, random_beam(SIGNAL_CHANNEL, 2.0), 1 << 30, 0);
    play(0, play_count);
    idle(60);
  endtask

  // Random valid gaps, with sample_first set on rows without valid
  task automatic test_gaps();
    add_field(2, random_beam(SIGNAL_CHANNEL, 4.0), 1 << 30, 40);
    add_field(1, random_beam(SIGNAL_FULL, 0.0), 1 << 30, 70);
    add_field(2, random_beam(SIGNAL_CHANNEL, 0.0), 1 << 30, 10);
    play(0, play_count);
    idle(60);
  endtask

  // Starts in mid-subfield, and resets in mid-traffic
  task automatic test_restart();
    int cut [8];
    int rows;

    cut = '{1, 31, 32, 100, DONE_GROUP, DONE_GROUP + 1, 159, 200};
    foreach (cut[k])
      add_field(2, random_beam(SIGNAL_CHANNEL, 1.0), cut[k], 0);
    add_field(1, random_beam(SIGNAL_CHANNEL, 1.0), 1 << 30, 0);
    play(0, play_count);

    // Reset during traffic, then a field start in the first cycle after it
    rows = play_count;
    add_field(2, random_beam(SIGNAL_CHANNEL, 1.0), 1 << 30, 0);
    fork
      play(rows, play_count);
      begin
        repeat (200) @(negedge clk);
        reset_for(3);
      end
    join
    rows = play_count;
    add_field(1, random_beam(SIGNAL_FULL, 0.0), 1 << 30, 0);
    fork
      reset_for(1);
      begin
        @(negedge clk);
        play(rows, play_count);
      end
    join
    idle(60);
  endtask

  task automatic test_case();
    load_case(case_name);
    if (errors == 0) begin
      add_case(gap_pct);
      play(0, play_count);
    end
    idle(60);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_pct));
    void'($urandom(seed));

    if (golay_problem() != "")
      fail({"reference Golay pair: ", golay_problem()});

    repeat (4) @(negedge clk);
    reset_for(4);
    idle(5);

    case (test_name)
      "fields":  test_fields();
      "gaps":    test_gaps();
      "restart": test_restart();
      "case":    test_case();
      default:   fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
