// ===========================================================================
// promontory_bench_pkg.sv : stimulus rows, result beats and bus operations
// ===========================================================================

package promontory_bench_pkg;

  import golay_reference_pkg::*;

  // Functions here are kept out of line (no_inline_task), because Verilator
  // otherwise expands every call into the bench's main coroutine, and that
  // one function then takes the C++ compiler many minutes.

  localparam int MAX_ROWS = 24576;

  // Transfer responses as the bench master reports them
  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int CUT     = 2;
  localparam int TIMEOUT = 3;
  localparam int ANY     = -1;

  // Kinds of bus operation
  localparam int SINGLE     = 0;
  localparam int SEQUENCE   = 1;
  localparam int UNSELECTED = 2;

  // ---------------------------------------------------------------------------
  // Bus operations
  // ---------------------------------------------------------------------------
  typedef struct {
    int          kind;
    logic [31:0] address;
    bit          write;
    logic [31:0] data;
    logic [2:0]  size;
    bit          now;
    int          expected_response;
    bit          check_data;
    logic [31:0] expected_data;
    logic [31:0] mask;
    bit          capture;
    int          busy_percent;
    string       what;
  } operation_t;

  function automatic operation_t single(logic [31:0] address, bit write, logic [31:0] data, logic [2:0] size,
                                        bit now, int expected, bit check_data, logic [31:0] expected_data,
                                        logic [31:0] mask, bit capture, string what);
    /* verilator no_inline_task */
    operation_t item;

    item.kind              = SINGLE;
    item.address           = address;
    item.write             = write;
    item.data              = data;
    item.size              = size;
    item.now               = now;
    item.expected_response = expected;
    item.check_data        = check_data;
    item.expected_data     = expected_data;
    item.mask              = mask;
    item.capture           = capture;
    item.busy_percent      = 0;
    item.what              = what;
    return item;
  endfunction

  // ---------------------------------------------------------------------------
  // Result beats
  // ---------------------------------------------------------------------------
  function automatic string beat_text(logic [63:0] beat);
    /* verilator no_inline_task */
    if (beat[62])
      return $sformatf("%h (E %0d sector %0d chain %0d rank %0d last %b)", beat, beat[37:0], beat[42:38],
                       beat[45:43], beat[48:46], beat[63]);
    return $sformatf("%h (P %0d strongest %0d first %0d SNR %0d)", beat, beat[31:0], beat[37:32], beat[43:38],
                     $signed(beat[58:44]));
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus rows {first[7:0], valid[7:0], data[511:0]}
  // ---------------------------------------------------------------------------
  // The builders work on the arrays given, so that each is compiled once
  function automatic logic [63:0] random_group();
    /* verilator no_inline_task */
    return {$urandom, $urandom};
  endfunction

  // Idle rows carry random data
  function automatic void extend_rows(ref logic [527:0] rows [MAX_ROWS], ref int sources [MAX_ROWS][CHAINS],
                                      ref int count, input int target);
    /* verilator no_inline_task */
    if (target > MAX_ROWS)
      target = MAX_ROWS;
    while (count < target) begin
      for (int c = 0; c < CHAINS; c++) begin
        rows[count][64 * c +: 64] = {$urandom, $urandom};
        sources[count][c]         = -1;
      end
      rows[count][527:512] = 16'h0000;
      count++;
    end
  endfunction

  function automatic void put_group(ref logic [527:0] rows [MAX_ROWS], ref int sources [MAX_ROWS][CHAINS],
                                    ref int count, input int row, input int chain, input bit first,
                                    input bit valid, input logic [63:0] data, input int source);
    /* verilator no_inline_task */
    extend_rows(rows, sources, count, row + 1);
    if (row >= MAX_ROWS)
      return;
    rows[row][64 * chain +: 64] = data;
    rows[row][512 + chain]      = valid;
    rows[row][520 + chain]      = first;
    sources[row][chain]         = source;
  endfunction

  // Idle rows before a group, with a stray sample_first on some when noise is set
  function automatic int skip_gaps(ref logic [527:0] rows [MAX_ROWS], ref int sources [MAX_ROWS][CHAINS],
                                   ref int count, input int row, input int chain, input int percent,
                                   input bit noise);
    /* verilator no_inline_task */
    while (percent > 0 && $urandom_range(0, 99) < percent) begin
      extend_rows(rows, sources, count, row + 1);
      if (noise && row < MAX_ROWS)
        rows[row][520 + chain] = 1'($urandom_range(0, 1));
      row++;
    end
    return row;
  endfunction

  // A chain's field from row on, with sample_first on its first group
  function automatic int place_chain(ref logic [527:0] rows [MAX_ROWS], ref int sources [MAX_ROWS][CHAINS],
                                     ref int count, input int chain, input int row, input group_queue_t groups,
                                     input int percent, input bit noise);
    /* verilator no_inline_task */
    for (int g = 0; g < groups.size(); g++) begin
      if (g > 0)
        row = skip_gaps(rows, sources, count, row, chain, percent, noise);
      put_group(rows, sources, count, row, chain, g == 0, 1'b1, groups[g], -1);
      row++;
    end
    return row;
  endfunction

  // Every chain of a case, each with its own random gaps
  function automatic int place_rows(ref logic [527:0] rows [MAX_ROWS], ref int sources [MAX_ROWS][CHAINS],
                                    ref int count, ref logic [527:0] stimulus [MAX_ROWS], input int stimulus_rows,
                                    input int percent);
    /* verilator no_inline_task */
    int end_row;
    int chain_row;

    end_row = 0;
    for (int c = 0; c < CHAINS; c++) begin
      chain_row = 0;
      for (int r = 0; r < stimulus_rows; r++) begin
        if (percent > 0 && stimulus[r][512 + c] && r > 0)
          chain_row = skip_gaps(rows, sources, count, chain_row, c, percent, 1'b1);
        put_group(rows, sources, count, chain_row, c, stimulus[r][520 + c], stimulus[r][512 + c],
                  stimulus[r][64 * c +: 64], r);
        chain_row++;
      end
      if (chain_row > end_row)
        end_row = chain_row;
    end
    return end_row;
  endfunction

  // ---------------------------------------------------------------------------
  // Lags at the rounding bounds
  // ---------------------------------------------------------------------------
  // Sample of a lane as sent, for a wanted derotated sample
  function automatic logic [15:0] sent_sample(int lane, int i, int q);
    /* verilator no_inline_task */
    case (lane)
      0:       return {8'(q), 8'(i)};
      1:       return {8'(i), 8'(-q)};
      2:       return {8'(-q), 8'(-i)};
      default: return {8'(-i), 8'(q)};
    endcase
  endfunction

  // Amplitude of sample m of a Ga128 window whose lag is total
  function automatic int window_amplitude(int total, int m);
    /* verilator no_inline_task */
    int base;

    base = (total >= 0) ? total / GOLAY : -((GOLAY - 1 - total) / GOLAY);
    return (m < total - GOLAY * base) ? base + 1 : base;
  endfunction

  // Ga128 windows whose lags end in every lane, with I and Q on every rounded
  // value from 496 to 511 and -496 to -512, and just beyond both bounds
  function automatic group_queue_t bound_groups();
    /* verilator no_inline_task */
    group_queue_t groups;
    int           targets [$];
    int           samples_i [$];
    int           samples_q [$];
    int           lane;
    logic [63:0]  group;

    for (int t = 496; t <= 513; t++) begin
      targets.push_back(t);
      targets.push_back(-t);
    end

    for (int pass = 0; pass < 4; pass++) begin
      foreach (targets[k]) begin
        for (int m = 0; m < GOLAY; m++) begin
          samples_i.push_back(ga(m) * window_amplitude(16 * targets[k], m));
          samples_q.push_back(ga(m) * window_amplitude(-16 * targets[(k + 5) % targets.size()], m));
        end
      end
      samples_i.push_back(0);
      samples_q.push_back(0);
    end
    while (samples_i.size() % 4 != 0) begin
      samples_i.push_back(0);
      samples_q.push_back(0);
    end

    for (int n = 0; n < samples_i.size(); n++) begin
      lane = n % 4;
      group[16 * lane +: 16] = sent_sample(lane, samples_i[n], samples_q[n]);
      if (lane == 3)
        groups.push_back(group);
    end
    return groups;
  endfunction

  // ---------------------------------------------------------------------------
  // Sectors for the range of the SNR logarithm
  // ---------------------------------------------------------------------------
  // One row per sector, sent R times, in derotated samples:
  // {R, Golay segment mask, Golay I, Golay Q, level I, level Q, level from,
  //  level to, spike, spike I, spike Q, second spike, its I, its Q,
  //  matched I, matched Q}
  // The matched part takes the sign of the sum of all W tap windows under
  // fixed tap signs, so that every tap is large. The rows put the leading one
  // of P on bits 0 to 31 and that of E - P on bits 0 to 36, and the test
  // checks this from the expected records. The rows were picked by hand from
  // a search over the specification's formulas, and any rows with that
  // property serve.
  localparam int SNR_ROWS   = 38;
  localparam int SNR_FIELDS = 16;

  localparam int SNR_SECTORS [SNR_ROWS][SNR_FIELDS] = '{
    '{   1,   31,    0,    2,    0,    0,  393,  489,  639,   -8,    8,  558,    2,   -2,    0,    0},
    '{   1,   31,   -1,   -1,    0,    0,  499,  557,  150,    0,    0,  558,    4,    4,    0,    0},
    '{   1,    0,    0,  -13,    0,    0,  596,  607,  544,    2,    0,    0,    0,    0,    0,    0},
    '{   1,   15,    0,    0,    0,    0,  559,  617,  548,   -2,   -2,  574,    0,    0,    0,    0},
    '{   1,   31,  120,    0,    0,    0,   61,  463,  158,    2,    0,  594,   -2,    0,    0,    0},
    '{   1,    2,    0,    0,    0,    0,  351,  639,   75,   -4,    0,    0,    8,   -8,    0,    0},
    '{   1,   31,  120, -120,    0,    0,  629,  640,  145,   -2,   -2,  558,  -16,    0,    0,    0},
    '{   1,   31,  -50,  -50,    0,    0,  637,  638,  103,    8,    0,    0,   -2,    0,    0,    0},
    '{   1,    0,    0,    0,    0,    0,  243,  305,  339,    8,   -8,  574,    0,    0,    0,    0},
    '{   1,    0,    0,    0,   -1,    0,  388,  474,  176,   -2,    0,  543,    0,    0,    0,    0},
    '{   1,    4,    0,    0,    0,    0,  138,  594,  106,  -16,   16,  574,    4,    0,    0,    0},
    '{   1,    4,    0,    0,   -4,   -4,  508,  527,  286,   10,   -8,    0,   16,   16,    0,    0},
    '{   1,    3,    0,    0,   -4,    4,   45,  140,  139,   16,    0,  574,   -8,   -8,    0,    0},
    '{   1,    4,    0,    0,    5,    0,  447,  529,  179,   -8,   -8,    0,   -8,    0,    0,    0},
    '{   1,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    1,    1},
    '{   1,    0,    0,   80,    1,    0,  143,  448,   52,  127,    0,  574,    0,    0,    0,    0},
    '{   1,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    2,    2},
    '{   1,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    3,    3},
    '{   1,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    4,    4},
    '{   1,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    5,    5},
    '{   1,    3, -120,    0,    1,    0,  107,  414,  363,    8,    8,  478,    0,    0,    0,    0},
    '{   1,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,   16,    0},
    '{   1,    2,  120,  120,    8,    0,  353,  505,  397,    0,    0,  574,    2,    0,    0,    0},
    '{   1,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,   32,    0},
    '{   1,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,   24,   24},
    '{   1,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,   63,    0},
    '{   1,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,   35,   35},
    '{   1,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,  126,    0},
    '{   1,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,   72,   72},
    '{   1,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,  110,  110},
    '{   4,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,   38,   38},
    '{   4,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,   54,   54},
    '{   4,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,   76,   76},
    '{   4,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,  108,  108},
    '{   8,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,   76,   76},
    '{   8,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,  108,  108},
    '{  16,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,   76,   76},
    '{  16,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,    0,  118,  121}
  };

  localparam logic [TAPS-1:0] MATCHED_SIGNS_I = 48'h5A5A_5A5A_5A5A;
  localparam logic [TAPS-1:0] MATCHED_SIGNS_Q = 48'h3C3C_3C3C_3C3C;

  // Chip that sample n of a subfield meets in the window of tap t, 0 outside
  function automatic int window_chip(int t, int n);
    /* verilator no_inline_task */
    int offset;

    offset = n - t;
    if (offset < 0 || offset >= 4 * GOLAY)
      return 0;
    case (offset / GOLAY)
      0, 2:    return ga(offset % GOLAY);
      1:       return -gb(offset % GOLAY);
      default: return gb(offset % GOLAY);
    endcase
  endfunction

  // Signs of the matched samples, 1 or -1
  function automatic void matched_signs(input logic [TAPS-1:0] tap_signs, ref int signs [SUBFIELD]);
    /* verilator no_inline_task */
    int sum;

    for (int n = 0; n < SUBFIELD; n++) begin
      sum = 0;
      for (int t = 0; t < TAPS; t++)
        sum += (tap_signs[t] ? 1 : -1) * window_chip(t, n);
      signs[n] = (sum >= 0) ? 1 : -1;
    end
  endfunction

  // Groups of one row, every repetition alike
  function automatic group_queue_t snr_groups(input int row, ref int signs_i [SUBFIELD],
                                              ref int signs_q [SUBFIELD]);
    /* verilator no_inline_task */
    group_queue_t groups;
    int           x_i [SUBFIELD];
    int           x_q [SUBFIELD];
    logic [63:0]  group;
    int           v [SNR_FIELDS];

    v = SNR_SECTORS[row];
    for (int n = 0; n < SUBFIELD; n++) begin
      x_i[n] = 0;
      x_q[n] = 0;
      if (v[1][n / GOLAY]) begin
        x_i[n] += v[2] * subfield_chip(n);
        x_q[n] += v[3] * subfield_chip(n);
      end
      if (n >= v[6] && n < v[7]) begin
        x_i[n] += v[4];
        x_q[n] += v[5];
      end
      x_i[n] += v[14] * signs_i[n];
      x_q[n] += v[15] * signs_q[n];
    end
    x_i[v[8]]  += v[9];
    x_q[v[8]]  += v[10];
    x_i[v[11]] += v[12];
    x_q[v[11]] += v[13];

    for (int r = 0; r < v[0]; r++)
      for (int n = 0; n < SUBFIELD; n++) begin
        group[16 * (n % 4) +: 16] = sent_sample(n % 4, x_i[n], x_q[n]);
        if (n % 4 == 3)
          groups.push_back(group);
      end
    return groups;
  endfunction

endpackage
