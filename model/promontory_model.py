# ===========================================================================
# promontory_model.py : bit-exact reference model of Promontory-CE
# ===========================================================================

import numpy as np

# Sizes
CHAINS = 8
LANES = 4
GOLAY_LENGTH = 128
SEGMENTS = 5
SUBFIELD_SAMPLES = SEGMENTS * GOLAY_LENGTH
SUBFIELD_GROUPS = SUBFIELD_SAMPLES // LANES
TAPS = 48
RESPONSE_WORDS = TAPS // LANES
SECTORS_MAX = 1024 // TAPS
REPEATS_MAX = 32
SRAM_WORDS = 256
RANKED = 8

# Arithmetic
CORR_SHIFT = 4
CORR_MIN = -512
CORR_MAX = 511
TAP_BITS = 17
TAP_BOUND = 65296
SUM_MIN = -32768
SUM_MAX = 32767
LOG_FRACTION = 8

# Tile marks and field rules, in cycles. The response is complete once
# word W/4 - 1 of the last summed segment is written.
DONE_GROUP = (SEGMENTS - 1) * GOLAY_LENGTH // LANES + RESPONSE_WORDS - 1
START_DELAY = 12
DONE_DELAY = 12
JOIN_WINDOW = 16
DROP_WINDOW = 16
RESTART_WINDOW = 16
RANKING_MARGIN = 80
WINDOW_GUARD = 2

# Status flags (STATUS bits 8 to 11)
FLAG_DROPPED = 1
FLAG_MISSING = 2
FLAG_RESTARTED = 4
FLAG_ABORTED = 8


class ModelError(Exception):
    pass


class AmbiguousCase(ModelError):
    pass


# ---------------------------------------------------------------------------
# Golay pair
# ---------------------------------------------------------------------------

GOLAY_DELAYS = (1, 8, 2, 4, 16, 32, 64)
GOLAY_WEIGHTS = (-1, -1, -1, -1, 1, -1, -1)
GA_OPENING = (1, 1, -1, -1, -1, -1, -1, -1, -1, 1)


def golay_pair(delays=GOLAY_DELAYS, weights=GOLAY_WEIGHTS):
    a = np.zeros(GOLAY_LENGTH, dtype=np.int64)
    a[0] = 1
    b = a.copy()
    for delay, weight in zip(delays, weights):
        b_delayed = np.zeros(GOLAY_LENGTH, dtype=np.int64)
        b_delayed[delay:] = b[:GOLAY_LENGTH - delay]
        a, b = weight * a + b_delayed, weight * a - b_delayed
    return a[::-1].copy(), b[::-1].copy()


def aperiodic_autocorrelation(sequence):
    return np.correlate(sequence, sequence, mode="full")


def check_complementary(ga, gb):
    total = aperiodic_autocorrelation(ga) + aperiodic_autocorrelation(gb)
    centre = len(ga) - 1
    if total[centre] != 2 * len(ga):
        raise ModelError(f"Golay pair: autocorrelations add to {total[centre]} at lag 0, not {2 * len(ga)}")
    total[centre] = 0
    if np.any(total != 0):
        lag = int(np.flatnonzero(total)[0]) - centre
        raise ModelError(f"Golay pair: autocorrelations do not cancel at lag {lag}")


GA, GB = golay_pair()
check_complementary(GA, GB)
if tuple(GA[:len(GA_OPENING)]) != GA_OPENING:
    raise ModelError("Golay pair: Ga128 does not open as the specification states")


# ---------------------------------------------------------------------------
# Derotation and correlation
# ---------------------------------------------------------------------------

def derotate(i, q, lane):
    """Multiply by j^-lane; inputs are arrays of 8-bit components."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    lane = np.asarray(lane) % LANES
    out_i = np.select([lane == 0, lane == 1, lane == 2], [i, q, -i], -q)
    out_q = np.select([lane == 0, lane == 1, lane == 2], [q, -i, -q], i)
    return out_i, out_q


def rotate(i, q, lane):
    """Inverse of derotate: multiply by j^lane."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    lane = np.asarray(lane) % LANES
    out_i = np.select([lane == 0, lane == 1, lane == 2], [i, -q, -i], q)
    out_q = np.select([lane == 0, lane == 1, lane == 2], [q, i, -q], -i)
    return out_i, out_q


def correlate(x):
    """Direct correlation of a derotated component stream with Ga128 and Gb128.

    Element n holds the lag that ends at sample n. Lags before sample 127 have
    an incomplete window and are returned as 0.
    """
    x = np.asarray(x, dtype=np.int64)
    ra = np.zeros(len(x), dtype=np.int64)
    rb = np.zeros(len(x), dtype=np.int64)
    if len(x) >= GOLAY_LENGTH:
        windows = np.lib.stride_tricks.sliding_window_view(x, GOLAY_LENGTH)
        ra[GOLAY_LENGTH - 1:] = windows @ GA
        rb[GOLAY_LENGTH - 1:] = windows @ GB
    return ra, rb


def corr_output(ra):
    return np.clip((np.asarray(ra, dtype=np.int64) + (1 << (CORR_SHIFT - 1))) >> CORR_SHIFT, CORR_MIN, CORR_MAX)


# Segment signs and sequences of the response
RESPONSE_TERMS = ((0, 1, "a"), (1, -1, "b"), (2, 1, "a"), (3, 1, "b"))


def response(ra_i, ra_q, rb_i, rb_q, start):
    """Subfield response h(t), t = 0 to W - 1, for a subfield that starts at sample index start."""
    taps = np.arange(TAPS)
    h_i = np.zeros(TAPS, dtype=np.int64)
    h_q = np.zeros(TAPS, dtype=np.int64)
    for segment, sign, which in RESPONSE_TERMS:
        index = start + GOLAY_LENGTH * segment + GOLAY_LENGTH - 1 + taps
        if which == "a":
            h_i += sign * ra_i[index]
            h_q += sign * ra_q[index]
        else:
            h_i += sign * rb_i[index]
            h_q += sign * rb_q[index]
    return h_i, h_q


# ---------------------------------------------------------------------------
# 17-bit bound of the response
# ---------------------------------------------------------------------------

def derotated_ranges():
    """Range of each derotated component per lane, by enumeration of the 8-bit inputs."""
    raw = np.arange(-128, 128)
    ranges = {}
    for lane in range(LANES):
        lane_array = np.full(raw.shape, lane)
        from_i = derotate(raw, np.zeros_like(raw), lane_array)
        from_q = derotate(np.zeros_like(raw), raw, lane_array)
        for component, index in (("i", 0), ("q", 1)):
            values = np.concatenate([from_i[index], from_q[index]])
            ranges[(component, lane)] = (int(values.min()), int(values.max()))
    return ranges


def response_weights():
    """Chip weight of each of the 512 window positions of h(t)."""
    weights = []
    for segment, sign, which in RESPONSE_TERMS:
        weights.append(sign * (GA if which == "a" else GB))
    return np.concatenate(weights)


def tap_bound(ranges=None):
    """Largest and smallest h(t) over every tap and component, by enumeration."""
    if ranges is None:
        ranges = derotated_ranges()
    weights = response_weights()
    positions = np.arange(len(weights))
    largest = None
    smallest = None
    for tap in range(TAPS):
        lanes = (tap + positions) % LANES
        for component in ("i", "q"):
            low = np.array([ranges[(component, lane)][0] for lane in lanes])
            high = np.array([ranges[(component, lane)][1] for lane in lanes])
            top = int(np.sum(np.where(weights > 0, high, -low)))
            bottom = int(np.sum(np.where(weights > 0, low, -high)))
            if largest is None or top > largest[0]:
                largest = (top, tap, component)
            if smallest is None or bottom < smallest[0]:
                smallest = (bottom, tap, component)
    return largest, smallest


def check_tap_bound(ranges=None):
    largest, smallest = tap_bound(ranges)
    if largest[0] != TAP_BOUND or smallest[0] != -TAP_BOUND:
        raise ModelError(f"17-bit bound: enumeration gives {largest[0]} and {smallest[0]}, "
                         f"the specification states {TAP_BOUND} and {-TAP_BOUND}")
    limit = 1 << (TAP_BITS - 1)
    if not (-limit <= smallest[0] and largest[0] < limit):
        raise ModelError("17-bit bound: the extreme response does not fit 17 bits")
    return largest, smallest


def extreme_tap(component, sign, ranges=None):
    """First tap at which the given component of h reaches the bound with the given sign."""
    if ranges is None:
        ranges = derotated_ranges()
    weights = response_weights()
    positions = np.arange(len(weights))
    for tap in range(TAPS):
        lanes = (tap + positions) % LANES
        low = np.array([ranges[(component, lane)][0] for lane in lanes])
        high = np.array([ranges[(component, lane)][1] for lane in lanes])
        if sign > 0 and np.sum(np.where(weights > 0, high, -low)) == TAP_BOUND:
            return tap
        if sign < 0 and np.sum(np.where(weights > 0, low, -high)) == -TAP_BOUND:
            return tap
    raise ModelError("no tap reaches the bound")


def extreme_subfield(i_sign, q_sign):
    """Raw samples of one subfield whose I and Q responses each reach the bound.

    I and Q of a derotated sample come from different raw components, so each
    component gets its own pattern at its own tap.
    """
    ranges = derotated_ranges()
    weights = response_weights()
    derotated = {}
    taps = {}
    for component, sign in (("i", i_sign), ("q", q_sign)):
        tap = extreme_tap(component, sign, ranges)
        values = np.zeros(SUBFIELD_SAMPLES, dtype=np.int64)
        for position, weight in enumerate(weights):
            sample = tap + position
            low, high = ranges[(component, sample % LANES)]
            values[sample] = high if weight * sign > 0 else low
        derotated[component] = values
        taps[component] = tap
    lanes = np.arange(SUBFIELD_SAMPLES) % LANES
    raw_i, raw_q = rotate(derotated["i"], derotated["q"], lanes)
    if raw_i.min() < -128 or raw_i.max() > 127 or raw_q.min() < -128 or raw_q.max() > 127:
        raise ModelError("extreme subfield: samples outside 8 bits")
    return raw_i, raw_q, taps


check_tap_bound()


# ---------------------------------------------------------------------------
# Accumulation, statistics and ranking
# ---------------------------------------------------------------------------

def scale(h):
    return (np.asarray(h, dtype=np.int64) + 2) >> 2


def saturating_add(stored, scaled):
    return np.clip(np.asarray(stored, dtype=np.int64) + scaled, SUM_MIN, SUM_MAX)


def log2_linear(x):
    """L(x): log2 with 8 fraction bits and a linear mantissa, for an integer x >= 1."""
    x = int(x)
    if x < 1:
        raise ModelError("L(x) needs x >= 1")
    exponent = x.bit_length() - 1
    return (exponent << LOG_FRACTION) + ((x << LOG_FRACTION) >> exponent) - (1 << LOG_FRACTION)


def sector_statistics(tap_i, tap_q, threshold):
    tap_i = [int(v) for v in tap_i]
    tap_q = [int(v) for v in tap_q]
    power = [i * i + q * q for i, q in zip(tap_i, tap_q)]
    energy = sum(power)
    peak = max(power)
    strongest = power.index(peak)
    first = next((t for t, p in enumerate(power) if p >= threshold), strongest)
    snr = log2_linear(max(peak, 1)) - log2_linear(max(energy - peak, 1))
    if peak >= 1 << 32 or energy >= 1 << 38:
        raise ModelError("statistics: P or E out of range")
    return {"peak": peak, "energy": energy, "strongest": strongest, "first": first, "snr": snr}


def rank(candidates):
    """Order (chain, sector, statistics) candidates and keep the best eight."""
    ordered = sorted(candidates, key=lambda c: (-c["snr"], c["chain"], c["sector"]))
    return ordered[:RANKED]


def pack_record(rank_index, candidate, last):
    beat0 = (candidate["peak"] & 0xFFFFFFFF)
    beat0 |= (candidate["strongest"] & 0x3F) << 32
    beat0 |= (candidate["first"] & 0x3F) << 38
    beat0 |= (candidate["snr"] & 0x7FFF) << 44
    beat1 = candidate["energy"] & ((1 << 38) - 1)
    beat1 |= (candidate["sector"] & 0x1F) << 38
    beat1 |= (candidate["chain"] & 0x7) << 43
    beat1 |= (rank_index & 0x7) << 46
    beat1 |= 1 << 62
    if last:
        beat1 |= 1 << 63
    return beat0, beat1


def ranking_beats(ranked):
    beats = []
    for index, candidate in enumerate(ranked):
        beats.extend(pack_record(index, candidate, index == len(ranked) - 1))
    return beats


# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

class TileResult:
    pass


def run_tile(first, valid, data_i, data_q):
    """One chain at its tile: rows of (first, valid, four 8-bit I and Q lanes).

    Returns the correlation group and check bit of every row, the rows of every
    field start, and every completed subfield response with the row of its
    group DONE_GROUP.
    """
    first = np.asarray(first, dtype=bool)
    valid = np.asarray(valid, dtype=bool)
    data_i = np.asarray(data_i, dtype=np.int64).reshape(-1, LANES)
    data_q = np.asarray(data_q, dtype=np.int64).reshape(-1, LANES)
    rows = len(valid)

    # Valid-group stream
    valid_rows = np.flatnonzero(valid)
    groups = len(valid_rows)
    lanes = np.tile(np.arange(LANES), groups)
    x_i, x_q = derotate(data_i[valid_rows].reshape(-1), data_q[valid_rows].reshape(-1), lanes)

    # Correlation
    ra_i, rb_i = correlate(x_i)
    ra_q, rb_q = correlate(x_q)
    corr_i = np.zeros((rows, LANES), dtype=np.int64)
    corr_q = np.zeros((rows, LANES), dtype=np.int64)
    check = np.zeros(rows, dtype=bool)
    corr_i[valid_rows] = corr_output(ra_i).reshape(groups, LANES)
    corr_q[valid_rows] = corr_output(ra_q).reshape(groups, LANES)
    complete = np.arange(groups) * LANES >= GOLAY_LENGTH - 1
    check[valid_rows] = complete
    corr_i[~check] = 0
    corr_q[~check] = 0

    # Group count and responses
    first_groups = [g for g, row in enumerate(valid_rows) if first[row]]
    starts = [int(valid_rows[g]) for g in first_groups]
    responses = []
    for index, start_group in enumerate(first_groups):
        end_group = first_groups[index + 1] if index + 1 < len(first_groups) else groups
        subfield_start = start_group
        while subfield_start + DONE_GROUP < end_group:
            done_group = subfield_start + DONE_GROUP
            h_i, h_q = response(ra_i, ra_q, rb_i, rb_q, subfield_start * LANES)
            responses.append({
                "done_row": int(valid_rows[done_group]),
                "start_row": int(valid_rows[subfield_start]),
                "h_i": h_i,
                "h_q": h_q,
            })
            subfield_start += SUBFIELD_GROUPS

    result = TileResult()
    result.corr_i = corr_i
    result.corr_q = corr_q
    result.check = check
    result.starts = starts
    result.responses = responses
    return result


# ---------------------------------------------------------------------------
# Top: field control, SRAM and ranking
# ---------------------------------------------------------------------------

class Sram:

    def __init__(self):
        self.tap_i = np.zeros((CHAINS, SRAM_WORDS * LANES), dtype=np.int64)
        self.tap_q = np.zeros((CHAINS, SRAM_WORDS * LANES), dtype=np.int64)
        self.written = np.zeros((CHAINS, SRAM_WORDS), dtype=bool)

    def accumulate(self, chain, sector, repetition, h_i, h_q):
        taps = slice(sector * TAPS, (sector + 1) * TAPS)
        if repetition == 0:
            self.tap_i[chain, taps] = scale(h_i)
            self.tap_q[chain, taps] = scale(h_q)
        else:
            self.tap_i[chain, taps] = saturating_add(self.tap_i[chain, taps], scale(h_i))
            self.tap_q[chain, taps] = saturating_add(self.tap_q[chain, taps], scale(h_q))
        self.written[chain, sector * RESPONSE_WORDS:(sector + 1) * RESPONSE_WORDS] = True

    def sector(self, chain, sector):
        taps = slice(sector * TAPS, (sector + 1) * TAPS)
        return self.tap_i[chain, taps], self.tap_q[chain, taps]

    def word(self, chain, address):
        value = 0
        for k in range(LANES):
            tap = address * LANES + k
            value |= (int(self.tap_i[chain, tap]) & 0xFFFF) << (32 * k)
            value |= (int(self.tap_q[chain, tap]) & 0xFFFF) << (32 * k + 16)
        return value


class Field:

    def __init__(self, time, mask):
        self.open_time = time
        self.join_end = time + JOIN_WINDOW
        self.mask = mask
        self.joined = set()
        self.absorbed = set()
        self.count = {}
        self.absorbed_time = {}
        self.last_done_row = None
        self.leave_time = None
        self.missing_checked = False


class FieldControl:
    """Field rules of the specification at the level of the tile marks.

    Times are cycles at the field control. The marks of one cycle are taken
    together: the dones first, then each start against the state and windows
    as they stood at the start of the cycle, counting the absorptions by the
    dones of that cycle. The scan and stream take a time that the
    specification bounds but does not fix, so the engine is known to be busy
    only before busy_min and known to be idle only after busy_max. A start
    between the two, or within WINDOW_GUARD cycles of the end of a window,
    whose outcome depends on it raises AmbiguousCase.
    """

    def __init__(self, sectors, repeats, mask, threshold):
        if not 1 <= sectors <= SECTORS_MAX or not 1 <= repeats <= REPEATS_MAX:
            raise ModelError("S or R outside its range")
        self.sectors = sectors
        self.repeats = repeats
        self.mask = mask
        self.threshold = threshold
        self.sram = Sram()
        self.field = None
        self.last_field = None
        self.busy_min = None
        self.busy_max = None
        self.drop_end = None
        self.restart_end = None
        self.restarted = {}
        self.flags = 0
        self.rankings = []
        self.leave_rows = []
        self.result_count = 0
        self.field_count = 0
        self.log = []

    # Windows
    def _drop_window(self, time):
        if self.drop_end is None:
            return False
        if abs(time - self.drop_end) <= WINDOW_GUARD:
            return None
        return time < self.drop_end

    def _restart_window(self, time):
        if self.restart_end is None:
            return False
        if abs(time - self.restart_end) <= WINDOW_GUARD:
            return None
        return time <= self.restart_end

    def _drop(self, time, chain, reason):
        self.flags |= FLAG_DROPPED
        self.drop_end = time + DROP_WINDOW
        self.log.append((time, chain, "dropped", reason))

    def _close_join_window(self, time):
        field = self.field
        if field is None or field.missing_checked or time < field.join_end:
            return
        field.missing_checked = True
        if field.mask & ~sum(1 << c for c in field.joined) & 0xFF:
            self.flags |= FLAG_MISSING
            self.log.append((field.join_end, None, "missing", sorted(field.joined)))

    def _engine_idle(self, time):
        if self.busy_max is None:
            return True
        if time > self.busy_max:
            return True
        if time < self.busy_min:
            return False
        return None

    # Events
    def start(self, time, chain):
        self.step(time, starts=(chain,))

    def done(self, time, chain, h_i, h_q, done_row):
        self.step(time, dones=((chain, h_i, h_q, done_row),))

    def step(self, time, dones=(), starts=()):
        """The marks of one cycle: dones as (chain, h_i, h_q, done_row), starts as chains."""
        self._close_join_window(time)
        for chain, h_i, h_q, done_row in dones:
            self._done(time, chain, h_i, h_q, done_row)

        # State and windows at the start of the cycle
        field = self.field
        joined = set(field.joined) if field is not None else set()
        idle = self._engine_idle(time) if field is None else False
        drop_window = self._drop_window(time)
        restart_window = self._restart_window(time)

        leaving = set()
        restarts = []
        rejected = False
        for chain in sorted(starts):
            if not self.mask >> chain & 1:
                self.log.append((time, chain, "ignored", "outside the chain mask"))
            elif field is None:
                self._start_idle(time, chain, idle, drop_window)
            else:
                outcome = self._start_absorbing(time, chain, field, joined)
                if outcome == "left":
                    leaving.add(chain)
                elif outcome == "restarted":
                    restarts.append(chain)
                elif outcome == "rejected":
                    rejected = True

        # A start dropped on an absorbed chain ends the field on every chain
        # that restarted within the restart window
        if rejected:
            late = [c for c in sorted(self.restarted) if c in field.joined and c not in leaving]
            if late and restart_window is None:
                raise AmbiguousCase(f"dropped start at {time} is at the edge of a restart window")
            if late and restart_window:
                for chain in late:
                    if not self.restarted[chain]:
                        raise AmbiguousCase(f"restart of chain {chain} may have begun a restart window of its own")
                    leaving.add(chain)
                    self.log.append((time, chain, "left", "restart window"))

        if restarts:
            if restart_window is False:
                self.restarted = {}
            elif restart_window is None:
                self.restarted = {chain: False for chain in self.restarted}
            for chain in restarts:
                self.restarted[chain] = True
            self.restart_end = time + RESTART_WINDOW

        for chain in sorted(leaving):
            field.joined.discard(chain)
            field.leave_time = time
            self.flags |= FLAG_MISSING

        field = self.field
        if field is not None and field.joined and field.joined <= field.absorbed:
            self._complete(time)

    def _start_idle(self, time, chain, idle, window):
        if idle is False:
            self._drop(time, chain, "scanning or streaming")
            return
        if window is True:
            self._drop(time, chain, "drop window")
            return
        if idle is None or window is None:
            raise AmbiguousCase(f"start on chain {chain} at {time}: the engine may be busy or a drop window may run")

        # Starts in the cycle of the opening one open the field with it
        if self.field is None:
            slack = None if self.busy_max is None else time - self.busy_max
            self.busy_min = None
            self.busy_max = None
            self.restarted = {}
            self.field = Field(time, self.mask)
            self.last_field = self.field
            self.log.append((time, chain, "opened", slack))
        else:
            self.log.append((time, chain, "joined", None))
        self.field.joined.add(chain)
        self.field.count[chain] = 0

    def _start_absorbing(self, time, chain, field, joined):
        if chain in field.absorbed:
            self._drop(time, chain, "chain has absorbed its field")
            return "rejected"
        if chain in joined:
            if field.absorbed:
                self.log.append((time, chain, "left", "a joined chain has absorbed"))
                self._drop(time, chain, "chain left the field")
                return "left"
            field.count[chain] = 0
            self.flags |= FLAG_RESTARTED
            self.log.append((time, chain, "restarted", None))
            return "restarted"
        if abs(time - field.join_end) <= WINDOW_GUARD:
            raise AmbiguousCase(f"start on chain {chain} at {time} is at the edge of the join window")
        if time < field.join_end:
            field.joined.add(chain)
            field.count[chain] = 0
            self.log.append((time, chain, "joined", None))
            return "joined"

        # A chain of the latched mask that has left the field or never joined it
        self._drop(time, chain, "chain is not in the field")
        return "dropped"

    def _done(self, time, chain, h_i, h_q, done_row):
        field = self.field
        if field is None or chain not in field.joined or chain in field.absorbed:
            return
        subfield = field.count[chain]
        self.sram.accumulate(chain, subfield // self.repeats, subfield % self.repeats, h_i, h_q)
        field.count[chain] = subfield + 1
        if done_row is not None:
            field.last_done_row = done_row if field.last_done_row is None else max(field.last_done_row, done_row)
        if field.count[chain] == self.sectors * self.repeats:
            field.absorbed.add(chain)
            field.absorbed_time[chain] = time
            self.log.append((time, chain, "absorbed", None))

    def _complete(self, time):
        field = self.field
        candidates = []
        for chain in sorted(field.joined):
            for sector in range(self.sectors):
                statistics = sector_statistics(*self.sram.sector(chain, sector), self.threshold)
                statistics.update(chain=chain, sector=sector)
                candidates.append(statistics)
        ranked = rank(candidates)
        self.rankings.append(ranked)
        self.result_count = len(ranked)
        self.field_count += 1
        beats = 2 * len(ranked)

        # The scan reads one tap per cycle and every beat takes a cycle at least.
        # The first beat is valid within S*W + 80 cycles of the last done group,
        # and the bench holds result_ready high, allowing two cycles a beat. A
        # leave after that group moves the count to the row of its start.
        scan = self.sectors * TAPS
        end_row = time - DONE_DELAY if field.last_done_row is None else field.last_done_row
        leave_row = None
        if field.leave_time is not None and field.leave_time - START_DELAY > end_row:
            leave_row = field.leave_time - START_DELAY
            end_row = leave_row
        self.leave_rows.append(leave_row)
        self.busy_min = time + scan + beats - WINDOW_GUARD
        self.busy_max = end_row + scan + RANKING_MARGIN + 2 * beats + WINDOW_GUARD
        self.log.append((time, None, "ranked", (self.busy_min, self.busy_max)))
        self.field = None

    def status_chains(self):
        """STATUS bits 31 to 16: absorbed and joined chains of the last field opened."""
        field = self.last_field
        if field is None:
            return 0
        joined = sum(1 << c for c in field.joined)
        absorbed = sum(1 << c for c in field.absorbed)
        return absorbed << CHAINS | joined

    def finish(self):
        if self.field is not None:
            self._close_join_window(self.field.join_end)
            if self.field.joined:
                raise ModelError(f"field opened at {self.field.open_time} never completed: "
                                 f"joined {sorted(self.field.joined)}, absorbed {sorted(self.field.absorbed)}")


class TopResult:
    pass


def run_top(first, valid, data_i, data_q, sectors, repeats, mask, threshold):
    """The engine from its west port: arrays indexed [row, chain] and [row, chain, lane]."""
    first = np.asarray(first, dtype=bool)
    valid = np.asarray(valid, dtype=bool)
    rows = first.shape[0]
    tiles = [run_tile(first[:, c], valid[:, c], data_i[:, c], data_q[:, c]) for c in range(CHAINS)]

    # Tile marks at the field control, gathered by cycle
    cycles = {}
    for chain, tile in enumerate(tiles):
        for row in tile.starts:
            cycles.setdefault(row + START_DELAY, ([], []))[1].append(chain)
        for item in tile.responses:
            done = (chain, item["h_i"], item["h_q"], item["done_row"])
            cycles.setdefault(item["done_row"] + DONE_DELAY, ([], []))[0].append(done)

    control = FieldControl(sectors, repeats, mask, threshold)
    for time in sorted(cycles):
        dones, starts = cycles[time]
        control.step(time, dones, starts)
    control.finish()

    result = TopResult()
    result.rows = rows
    result.tiles = tiles
    result.control = control
    result.rankings = control.rankings
    result.sram = control.sram
    result.flags = control.flags
    result.result_count = control.result_count
    result.field_count = control.field_count
    result.status_chains = control.status_chains()
    return result
