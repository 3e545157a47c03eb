// ===========================================================================
// golay_reference_pkg.sv : bench reference of correlation, response and ranking
// ===========================================================================

package golay_reference_pkg;

  // Functions here are kept out of line (no_inline_task), because Verilator
  // otherwise expands every call into the bench's main coroutine, and that
  // one function then takes the C++ compiler many minutes.

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int GOLAY        = 128;
  localparam int SUBFIELD     = 640;
  localparam int GROUPS       = 160;
  localparam int TAPS         = 48;
  localparam int WORDS        = TAPS / 4;
  localparam int WORD_BITS    = 136;
  localparam int CHAINS       = 8;
  localparam int SECTORS_MAX  = 1024 / TAPS;
  localparam int REPEATS_MAX  = 32;
  localparam int RECORDS_MAX  = 8;

  // Word w of segment s is written in group 32s + 32 + w, so the response is
  // complete in group 32 * 4 + WORDS - 1 of its subfield
  localparam int DONE_GROUP   = 32 * 4 + WORDS - 1;

  localparam logic [31:0] ID_VALUE = 32'h5043_4531;

  typedef int unsigned word_t;
  typedef logic [63:0] group_queue_t [$];

  // One (chain, sector) candidate of a ranking
  typedef struct {
    int           chain;
    int           sector;
    longint       peak;
    longint       energy;
    int           strongest;
    int           first;
    int           snr;
  } candidate_t;

  // ---------------------------------------------------------------------------
  // Golay pair from its generator, as masks of the +1 chips
  // ---------------------------------------------------------------------------
  function automatic logic [GOLAY-1:0] golay_positive(bit second);
    int               a [GOLAY];
    int               b [GOLAY];
    int               a_next [GOLAY];
    int               b_next [GOLAY];
    int               delay [7];
    int               weight [7];
    int               b_delayed;
    logic [GOLAY-1:0] positive;

    delay  = '{1, 8, 2, 4, 16, 32, 64};
    weight = '{-1, -1, -1, -1, 1, -1, -1};
    for (int n = 0; n < GOLAY; n++) begin
      a[n] = (n == 0) ? 1 : 0;
      b[n] = (n == 0) ? 1 : 0;
    end

    for (int k = 0; k < 7; k++) begin
      for (int n = 0; n < GOLAY; n++) begin
        b_delayed = (n >= delay[k]) ? b[n - delay[k]] : 0;
        a_next[n] = weight[k] * a[n] + b_delayed;
        b_next[n] = weight[k] * a[n] - b_delayed;
      end
      a = a_next;
      b = b_next;
    end

    for (int n = 0; n < GOLAY; n++)
      positive[n] = second ? (b[GOLAY - 1 - n] > 0) : (a[GOLAY - 1 - n] > 0);
    return positive;
  endfunction

  localparam logic [GOLAY-1:0] GA_POSITIVE = golay_positive(1'b0);
  localparam logic [GOLAY-1:0] GB_POSITIVE = golay_positive(1'b1);

  function automatic int ga(int m);
    return GA_POSITIVE[m] ? 1 : -1;
  endfunction

  function automatic int gb(int m);
    return GB_POSITIVE[m] ? 1 : -1;
  endfunction

  // Returns an empty string when the pair is complementary and starts as stated
  function automatic string golay_problem();
    /* verilator no_inline_task */
    int start [10];
    int sum;

    start = '{1, 1, -1, -1, -1, -1, -1, -1, -1, 1};
    for (int n = 0; n < 10; n++)
      if (ga(n) != start[n])
        return $sformatf("Ga128(%0d) is %0d", n, ga(n));

    for (int lag = 0; lag < GOLAY; lag++) begin
      sum = 0;
      for (int n = 0; n + lag < GOLAY; n++)
        sum += ga(n) * ga(n + lag) + gb(n) * gb(n + lag);
      if (sum != ((lag == 0) ? 2 * GOLAY : 0))
        return $sformatf("autocorrelation sum %0d at lag %0d", sum, lag);
    end
    return "";
  endfunction

  // Chip of subfield sample n: Ga, -Gb, Ga, Gb, Ga
  function automatic int subfield_chip(int n);
    /* verilator no_inline_task */
    int m;

    m = n % GOLAY;
    case (n / GOLAY)
      0, 2, 4: return ga(m);
      1:       return -gb(m);
      default: return gb(m);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------------------
  function automatic int sample_i(logic [63:0] group, int lane);
    /* verilator no_inline_task */
    return int'($signed(group[16 * lane +: 8]));
  endfunction

  function automatic int sample_q(logic [63:0] group, int lane);
    /* verilator no_inline_task */
    return int'($signed(group[16 * lane + 8 +: 8]));
  endfunction

  function automatic void derotate(input int lane, input int i, input int q,
                                   output int rotated_i, output int rotated_q);
    /* verilator no_inline_task */
    case (lane)
      0: begin rotated_i = i;  rotated_q = q;  end
      1: begin rotated_i = q;  rotated_q = -i; end
      2: begin rotated_i = -i; rotated_q = -q; end
      default: begin rotated_i = -q; rotated_q = i; end
    endcase
  endfunction

  function automatic int clamp(longint value, longint low, longint high);
    /* verilator no_inline_task */
    if (value < low)
      return int'(low);
    if (value > high)
      return int'(high);
    return int'(value);
  endfunction

  // Correlation output of one lag
  function automatic int round_corr(int ra);
    /* verilator no_inline_task */
    return clamp((longint'(ra) + 8) >>> 4, -512, 511);
  endfunction

  // Ga lag over a window of 128 derotated samples, oldest first
  function automatic int window_ga(ref int window [GOLAY]);
    /* verilator no_inline_task */
    int sum;

    sum = 0;
    for (int m = 0; m < GOLAY; m++)
      sum += window[m] * ga(m);
    return sum;
  endfunction

  // ---------------------------------------------------------------------------
  // Subfield response
  // ---------------------------------------------------------------------------
  // x holds the derotated samples of one subfield from its sample 0
  function automatic void subfield_response(ref int x_i [SUBFIELD], ref int x_q [SUBFIELD],
                                            output int h_i [TAPS], output int h_q [TAPS]);
    /* verilator no_inline_task */
    int sum_i;
    int sum_q;
    int chip;
    int start;

    for (int t = 0; t < TAPS; t++) begin
      h_i[t] = 0;
      h_q[t] = 0;
      for (int s = 0; s < 4; s++) begin
        sum_i = 0;
        sum_q = 0;
        start = GOLAY * s + t;
        for (int m = 0; m < GOLAY; m++) begin
          chip = (s == 0 || s == 2) ? ga(m) : gb(m);
          sum_i += x_i[start + m] * chip;
          sum_q += x_q[start + m] * chip;
        end
        if (s == 1) begin
          h_i[t] -= sum_i;
          h_q[t] -= sum_q;
        end else begin
          h_i[t] += sum_i;
          h_q[t] += sum_q;
        end
      end
    end
  endfunction

  // Response word w as the tile presents it
  function automatic logic [135:0] response_word(ref int h_i [TAPS], ref int h_q [TAPS], input int w);
    /* verilator no_inline_task */
    logic [135:0] word;

    for (int k = 0; k < 4; k++) begin
      word[34 * k +: 17]      = 17'(h_i[4 * w + k]);
      word[34 * k + 17 +: 17] = 17'(h_q[4 * w + k]);
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Accumulation
  // ---------------------------------------------------------------------------
  function automatic int scale_tap(int h);
    /* verilator no_inline_task */
    return (h + 2) >>> 2;
  endfunction

  function automatic int accumulate(int stored, int scaled, bit first_repetition);
    /* verilator no_inline_task */
    if (first_repetition)
      return scaled;
    return clamp(longint'(stored) + longint'(scaled), -32768, 32767);
  endfunction

  // SRAM window value of one tap
  function automatic word_t tap_word(int i, int q);
    /* verilator no_inline_task */
    return {16'(q), 16'(i)};
  endfunction

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------
  function automatic int log2_linear(longint x);
    /* verilator no_inline_task */
    int e;

    e = 0;
    for (int bit_index = 0; bit_index < 63; bit_index++)
      if (x >= (longint'(1) << bit_index))
        e = bit_index;
    return 256 * e + int'((x * 256) >> e) - 256;
  endfunction

  function automatic candidate_t sector_statistics(int chain, int sector, ref int tap_i [TAPS],
                                                   ref int tap_q [TAPS], input longint threshold);
    /* verilator no_inline_task */
    candidate_t result;
    longint     power;
    longint     peak_floor;
    longint     rest_floor;

    result.chain     = chain;
    result.sector    = sector;
    result.peak      = 0;
    result.energy    = 0;
    result.strongest = 0;
    result.first     = -1;
    for (int t = 0; t < TAPS; t++) begin
      power = longint'(tap_i[t]) * tap_i[t] + longint'(tap_q[t]) * tap_q[t];
      result.energy += power;
      if (power > result.peak) begin
        result.peak      = power;
        result.strongest = t;
      end
      if (result.first < 0 && power >= threshold)
        result.first = t;
    end
    if (result.first < 0)
      result.first = result.strongest;

    peak_floor = (result.peak > 0) ? result.peak : 1;
    rest_floor = (result.energy - result.peak > 0) ? result.energy - result.peak : 1;
    result.snr = log2_linear(peak_floor) - log2_linear(rest_floor);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Ranking
  // ---------------------------------------------------------------------------
  function automatic bit ranks_before(candidate_t a, candidate_t b);
    /* verilator no_inline_task */
    if (a.snr != b.snr)
      return a.snr > b.snr;
    if (a.chain != b.chain)
      return a.chain < b.chain;
    return a.sector < b.sector;
  endfunction

  // Sorts the candidates in place, best first
  function automatic void rank_candidates(ref candidate_t list [$]);
    /* verilator no_inline_task */
    candidate_t held;

    for (int i = 1; i < list.size(); i++) begin
      held = list[i];
      for (int j = i - 1; j >= 0; j--) begin
        if (!ranks_before(held, list[j]))
          break;
        list[j + 1] = list[j];
        list[j]     = held;
      end
    end
  endfunction

  function automatic logic [63:0] record_beat(candidate_t c, int rank, int beat, bit last);
    /* verilator no_inline_task */
    logic [63:0] value;

    value = '0;
    if (beat == 0) begin
      value[31:0]  = c.peak[31:0];
      value[37:32] = 6'(c.strongest);
      value[43:38] = 6'(c.first);
      value[58:44] = 15'(c.snr);
    end else begin
      value[37:0]  = c.energy[37:0];
      value[42:38] = 5'(c.sector);
      value[45:43] = 3'(c.chain);
      value[48:46] = 3'(rank);
      value[62]    = 1'b1;
      value[63]    = last;
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Synthetic signal
  // ---------------------------------------------------------------------------
  function automatic real uniform();
    /* verilator no_inline_task */
    return real'($urandom) / 4294967296.0;
  endfunction

  function automatic real gaussian();
    /* verilator no_inline_task */
    real sum;

    sum = 0.0;
    for (int k = 0; k < 12; k++)
      sum += uniform();
    return sum - 6.0;
  endfunction

  function automatic int quantize(real value);
    /* verilator no_inline_task */
    return clamp(longint'($floor(value + 0.5)), -128, 127);
  endfunction

  // Kinds of synthetic field
  localparam int SIGNAL_CHANNEL = 0;
  localparam int SIGNAL_ZERO    = 1;
  localparam int SIGNAL_UNIT    = 2;
  localparam int SIGNAL_FULL    = 3;
  localparam int SIGNAL_RANDOM  = 4;

  // Per-sector beam of a synthetic field
  typedef struct {
    real amplitude [SECTORS_MAX];
    real phase     [SECTORS_MAX];
    int  delay     [SECTORS_MAX];
    int  echo_delay;
    real echo_ratio;
    real sigma;
    int  kind;
  } beam_t;

  function automatic beam_t random_beam(int kind, real sigma);
    /* verilator no_inline_task */
    beam_t beam;

    for (int s = 0; s < SECTORS_MAX; s++) begin
      beam.amplitude[s] = 8.0 + 90.0 * uniform();
      beam.phase[s]     = 6.2831853 * uniform();
      beam.delay[s]     = $urandom_range(0, 6);
    end
    beam.echo_delay = $urandom_range(3, 30);
    beam.echo_ratio = 1.5 * uniform();
    beam.sigma      = sigma;
    beam.kind       = kind;
    return beam;
  endfunction

  // One noise-free path of the same gain in every sector
  function automatic beam_t fixed_beam(real amplitude, real degrees);
    /* verilator no_inline_task */
    beam_t beam;

    for (int s = 0; s < SECTORS_MAX; s++) begin
      beam.amplitude[s] = amplitude;
      beam.phase[s]     = degrees * 3.14159265 / 180.0;
      beam.delay[s]     = 0;
    end
    beam.echo_delay = 1;
    beam.echo_ratio = 0.0;
    beam.sigma      = 0.0;
    beam.kind       = SIGNAL_CHANNEL;
    return beam;
  endfunction

  // Transmitted pi/2-BPSK sample m of a field, zero before its start
  function automatic void transmitted(input int m, output int tx_i, output int tx_q);
    /* verilator no_inline_task */
    int chip;

    tx_i = 0;
    tx_q = 0;
    if (m < 0)
      return;
    chip = subfield_chip(m % SUBFIELD);
    case (m % 4)
      0: tx_i = chip;
      1: tx_q = chip;
      2: tx_i = -chip;
      default: tx_q = -chip;
    endcase
  endfunction

  // Received groups of a field of subfields x repeats subfields
  function automatic group_queue_t field_samples(int subfields, int repeats, beam_t beam);
    /* verilator no_inline_task */
    group_queue_t groups;
    int   samples;
    int   tx_i;
    int   tx_q;
    int   sector;
    int   source;
    real  gain_i;
    real  gain_q;
    real  rx_i;
    real  rx_q;
    real  amplitude;
    real  angle;
    logic [63:0] group;

    samples = subfields * SUBFIELD;
    for (int n = 0; n < samples; n++) begin
      rx_i = 0.0;
      rx_q = 0.0;
      case (beam.kind)
        SIGNAL_ZERO: ;
        SIGNAL_UNIT: begin
          transmitted(n, tx_i, tx_q);
          rx_i = real'(tx_i);
          rx_q = real'(tx_q);
        end
        SIGNAL_FULL: begin
          transmitted(n, tx_i, tx_q);
          rx_i = (tx_i < 0) ? -128.0 : 127.0 * real'(tx_i);
          rx_q = (tx_q < 0) ? -128.0 : 127.0 * real'(tx_q);
        end
        SIGNAL_RANDOM: begin
          rx_i = real'($urandom_range(0, 255)) - 128.0;
          rx_q = real'($urandom_range(0, 255)) - 128.0;
        end
        default: begin
          for (int path = 0; path < 2; path++) begin
            source = n - ((path == 0) ? 0 : beam.echo_delay);
            sector = (source < 0) ? 0 : (source / SUBFIELD) / repeats;
            source = source - beam.delay[sector];
            transmitted(source, tx_i, tx_q);
            amplitude = beam.amplitude[sector] * ((path == 0) ? 1.0 : beam.echo_ratio);
            angle     = beam.phase[sector] + ((path == 0) ? 0.0 : 1.0);
            gain_i    = amplitude * $cos(angle);
            gain_q    = amplitude * $sin(angle);
            rx_i     += gain_i * real'(tx_i) - gain_q * real'(tx_q);
            rx_q     += gain_i * real'(tx_q) + gain_q * real'(tx_i);
          end
          rx_i += beam.sigma * gaussian();
          rx_q += beam.sigma * gaussian();
        end
      endcase
      group[16 * (n % 4) +: 8]     = 8'(quantize(rx_i));
      group[16 * (n % 4) + 8 +: 8] = 8'(quantize(rx_q));
      if (n % 4 == 3)
        groups.push_back(group);
    end
    return groups;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected records of a field
  // ---------------------------------------------------------------------------
  // fields[c] holds the groups of chain c's field from its first group; only
  // chains in mask take part.  sums returns the final SRAM taps per chain and
  // sector as {Q, I} words.
  function automatic int field_records(ref logic [63:0] fields [CHAINS][$], input logic [7:0] mask,
                                       input int sectors, input int repeats, input longint threshold,
                                       ref logic [63:0] beats [$], ref word_t sums [CHAINS][SECTORS_MAX * TAPS]);
    /* verilator no_inline_task */
    int         x_i [SUBFIELD];
    int         x_q [SUBFIELD];
    int         h_i [TAPS];
    int         h_q [TAPS];
    int         acc_i [TAPS];
    int         acc_q [TAPS];
    int         subfield;
    int         count;
    candidate_t list [$];

    beats.delete();
    for (int c = 0; c < CHAINS; c++) begin
      if (!mask[c])
        continue;
      for (int s = 0; s < sectors; s++) begin
        for (int r = 0; r < repeats; r++) begin
          subfield = s * repeats + r;
          subfield_samples(fields[c], subfield, x_i, x_q);
          subfield_response(x_i, x_q, h_i, h_q);
          for (int t = 0; t < TAPS; t++) begin
            acc_i[t] = accumulate(acc_i[t], scale_tap(h_i[t]), r == 0);
            acc_q[t] = accumulate(acc_q[t], scale_tap(h_q[t]), r == 0);
          end
        end
        for (int t = 0; t < TAPS; t++)
          sums[c][s * TAPS + t] = tap_word(acc_i[t], acc_q[t]);
        list.push_back(sector_statistics(c, s, acc_i, acc_q, threshold));
      end
    end

    rank_candidates(list);
    count = (list.size() < RECORDS_MAX) ? list.size() : RECORDS_MAX;
    for (int rank = 0; rank < count; rank++) begin
      beats.push_back(record_beat(list[rank], rank, 0, 1'b0));
      beats.push_back(record_beat(list[rank], rank, 1, rank == count - 1));
    end
    return count;
  endfunction

  // Derotated samples of subfield k of a field
  function automatic void subfield_samples(input group_queue_t groups, input int subfield,
                                           ref int x_i [SUBFIELD], ref int x_q [SUBFIELD]);
    /* verilator no_inline_task */
    logic [63:0] group;

    for (int g = 0; g < GROUPS; g++) begin
      group = groups[subfield * GROUPS + g];
      for (int lane = 0; lane < 4; lane++)
        derotate(lane, sample_i(group, lane), sample_q(group, lane), x_i[4 * g + lane], x_q[4 * g + lane]);
    end
  endfunction

  // Per-repetition sums of one SRAM tap word, for reads during accumulation
  function automatic void tap_history(input group_queue_t groups, input int sector, input int repeats,
                                      input int tap, ref word_t values [$]);
    /* verilator no_inline_task */
    int x_i [SUBFIELD];
    int x_q [SUBFIELD];
    int h_i [TAPS];
    int h_q [TAPS];
    int acc_i;
    int acc_q;

    values.delete();
    acc_i = 0;
    acc_q = 0;
    for (int r = 0; r < repeats; r++) begin
      subfield_samples(groups, sector * repeats + r, x_i, x_q);
      subfield_response(x_i, x_q, h_i, h_q);
      acc_i = accumulate(acc_i, scale_tap(h_i[tap]), r == 0);
      acc_q = accumulate(acc_q, scale_tap(h_q[tap]), r == 0);
      values.push_back(tap_word(acc_i, acc_q));
    end
  endfunction

endpackage
