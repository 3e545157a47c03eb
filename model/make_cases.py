# ===========================================================================
# make_cases.py : writes the bench cases in tests/cases
# ===========================================================================

import argparse
import pathlib
import shutil
import sys

import numpy as np

import promontory_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
GENERATOR = "model/make_cases.py"
CHAINS = model.CHAINS
LANES = model.LANES
SUBFIELD = model.SUBFIELD_SAMPLES
DEFAULT_THRESHOLD = 0xFFFFFFFF


# ---------------------------------------------------------------------------
# Signals
# ---------------------------------------------------------------------------

def trn_chips():
    return np.concatenate([model.GA, -model.GB, model.GA, model.GB, model.GA])


def transmitted_subfield():
    """pi/2-BPSK subfield, counted from a field start (640 is a multiple of 4)."""
    return trn_chips() * (1j ** (np.arange(SUBFIELD) % 4))


def received_field(subfields, sigma=0.0, rng=None):
    """8-bit I and Q of a field of subfields, each ("trn", channel) or ("raw", i, q).

    A channel is a list of (delay, complex gain). Each subfield passes through
    its own channel, so a late path carries it into the next subfield; the tail
    after the last subfield is cut.
    """
    length = SUBFIELD * len(subfields)
    signal = np.zeros(length, dtype=complex)
    transmitted = transmitted_subfield()
    for index, item in enumerate(subfields):
        offset = SUBFIELD * index
        if item[0] == "trn":
            for delay, gain in item[1]:
                end = min(offset + delay + SUBFIELD, length)
                signal[offset + delay:end] += gain * transmitted[:end - offset - delay]
        else:
            signal[offset:offset + SUBFIELD] += item[1] + 1j * item[2]
    if sigma:
        signal += rng.normal(0.0, sigma, length) + 1j * rng.normal(0.0, sigma, length)
    i = np.clip(np.rint(signal.real), -128, 127).astype(np.int64)
    q = np.clip(np.rint(signal.imag), -128, 127).astype(np.int64)
    return i, q


def polar(magnitude, degrees):
    return magnitude * np.exp(1j * np.deg2rad(degrees))


def random_channel(rng, paths, strongest=(20, 50), weakest=(6, 20), last_delay=40):
    """A few paths with increasing delays, the first of them not always the strongest."""
    delays = np.sort(rng.choice(np.arange(0, last_delay + 1), size=paths, replace=False))
    delays -= delays[0] - rng.integers(0, 9)
    gains = [polar(rng.uniform(*strongest), rng.uniform(0, 360))]
    gains += [polar(rng.uniform(*weakest), rng.uniform(0, 360)) for _ in range(paths - 1)]
    order = rng.permutation(paths)
    return [(int(delays[k]), gains[order[k]]) for k in range(paths)]


# ---------------------------------------------------------------------------
# West-port rows of one chain
# ---------------------------------------------------------------------------

class Stream:

    def __init__(self):
        self.first = []
        self.valid = []
        self.i = []
        self.q = []

    @property
    def rows(self):
        return len(self.valid)

    def idle(self, rows, garbage=None):
        for _ in range(rows):
            self._row(False, False, garbage)

    def idle_until(self, row, garbage=None):
        if row < self.rows:
            raise ValueError(f"stream is already at row {self.rows}, past {row}")
        self.idle(row - self.rows, garbage)

    def send(self, i, q, firsts=(0,), gap=0.0, rng=None, garbage=None, spacing=0):
        """Samples as valid groups, sample_first on the groups listed, idle rows at random or spaced before groups."""
        groups = len(i) // LANES
        for group in range(groups):
            if group:
                self.idle(spacing, garbage)
            while gap and group and rng.random() < gap:
                self._row(False, False, garbage)
            lanes = slice(group * LANES, group * LANES + LANES)
            self._row(group in firsts, True, None, i[lanes], q[lanes])

    def _row(self, first, valid, garbage, i=None, q=None):
        if i is None:
            if garbage is not None:
                i = garbage.integers(-128, 128, LANES)
                q = garbage.integers(-128, 128, LANES)
            else:
                i = np.zeros(LANES, dtype=np.int64)
                q = np.zeros(LANES, dtype=np.int64)
        self.first.append(first)
        self.valid.append(valid)
        self.i.append(np.asarray(i, dtype=np.int64))
        self.q.append(np.asarray(q, dtype=np.int64))

    def strobe_first(self, row):
        if not self.valid[row]:
            raise ValueError("sample_first on a row without a valid group")
        self.first[row] = True


def combine(streams):
    rows = max(stream.rows for stream in streams.values())
    first = np.zeros((rows, CHAINS), dtype=bool)
    valid = np.zeros((rows, CHAINS), dtype=bool)
    data_i = np.zeros((rows, CHAINS, LANES), dtype=np.int64)
    data_q = np.zeros((rows, CHAINS, LANES), dtype=np.int64)
    for chain, stream in streams.items():
        count = stream.rows
        first[:count, chain] = stream.first
        valid[:count, chain] = stream.valid
        data_i[:count, chain] = np.array(stream.i).reshape(count, LANES)
        data_q[:count, chain] = np.array(stream.q).reshape(count, LANES)
    return first, valid, data_i, data_q


# ---------------------------------------------------------------------------
# Hex files
# ---------------------------------------------------------------------------

def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    lines = [
        "// " + "=" * 75,
        f"// {path.name} : generated by {GENERATOR}",
        "// " + "=" * 75,
    ]
    lines += [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def stimulus_rows(first, valid, data_i, data_q):
    rows = first.shape[0]
    packed = np.zeros((rows, CHAINS, LANES, 2), dtype=np.uint8)
    packed[..., 0] = data_i & 0xFF
    packed[..., 1] = data_q & 0xFF
    data = packed.reshape(rows, -1)[:, ::-1]
    first_bits = (first.astype(np.int64) << np.arange(CHAINS)).sum(axis=1)
    valid_bits = (valid.astype(np.int64) << np.arange(CHAINS)).sum(axis=1)
    values = []
    for row in range(rows):
        head = (int(first_bits[row]) << 8) | int(valid_bits[row])
        values.append((head << 512) | int.from_bytes(data[row].tobytes(), "big"))
    return values


def corr_group(corr_i, corr_q):
    value = 0
    for lane in range(LANES):
        value |= (int(corr_i[lane]) & 0x3FF) << (20 * lane)
        value |= (int(corr_q[lane]) & 0x3FF) << (20 * lane + 10)
    return value


def response_row(h_i, h_q):
    value = 0
    for tap in range(model.TAPS):
        value |= (int(h_i[tap]) & 0x1FFFF) << (34 * tap)
        value |= (int(h_q[tap]) & 0x1FFFF) << (34 * tap + 17)
    return value


def write_top_case(folder, first, valid, data_i, data_q, sectors, repeats, mask, threshold):
    result = model.run_top(first, valid, data_i, data_q, sectors, repeats, mask, threshold)
    rows = result.rows
    folder.mkdir(parents=True, exist_ok=True)

    # Correlation rows
    corr = []
    for row in range(rows):
        check = 0
        value = 0
        for chain, tile in enumerate(result.tiles):
            if tile.check[row]:
                check |= 1 << chain
                value |= corr_group(tile.corr_i[row], tile.corr_q[row]) << (80 * chain)
        corr.append((check << 640) | value)

    beats = [beat for ranked in result.rankings for beat in model.ranking_beats(ranked)]
    sram = []
    for chain in range(CHAINS):
        for address in range(model.SRAM_WORDS):
            written = bool(result.sram.written[chain, address])
            sram.append((int(written) << 128) | (result.sram.word(chain, address) if written else 0))
    leave_row = next((row for row in reversed(result.control.leave_rows) if row is not None), 0)
    params = [rows, sectors, repeats, mask, threshold, len(result.rankings), len(beats), leave_row]
    expect = [result.flags, result.result_count, result.field_count, result.status_chains]

    write_hex(folder / "params.hex", params, 32)
    write_hex(folder / "stimulus.hex", stimulus_rows(first, valid, data_i, data_q), 528)
    write_hex(folder / "corr.hex", corr, 648)
    write_hex(folder / "records.hex", beats, 64)
    write_hex(folder / "sram.hex", sram, 129)
    write_hex(folder / "expect.hex", expect, 32)
    return result


def write_tile_case(folder, first, valid, data_i, data_q):
    result = model.run_tile(first, valid, data_i, data_q)
    rows = len(valid)
    folder.mkdir(parents=True, exist_ok=True)
    data = np.zeros((rows, LANES, 2), dtype=np.uint8)
    data[..., 0] = np.asarray(data_i).reshape(rows, LANES) & 0xFF
    data[..., 1] = np.asarray(data_q).reshape(rows, LANES) & 0xFF
    data = data.reshape(rows, -1)[:, ::-1]
    stimulus = []
    corr = []
    for row in range(rows):
        head = (int(first[row]) << 1) | int(valid[row])
        stimulus.append((head << 64) | int.from_bytes(data[row].tobytes(), "big"))
        group = corr_group(result.corr_i[row], result.corr_q[row]) if result.check[row] else 0
        corr.append((int(result.check[row]) << 80) | group)
    responses = [response_row(item["h_i"], item["h_q"]) for item in result.responses]

    write_hex(folder / "params.hex", [rows], 32)
    write_hex(folder / "stimulus.hex", stimulus, 66)
    write_hex(folder / "corr.hex", corr, 81)
    write_hex(folder / "response.hex", responses, 2 * model.TAP_BITS * model.TAPS)
    return result


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

TOP_CASES = {}
TILE_CASES = {}


def top_case(function):
    TOP_CASES[function.__name__.removeprefix("case_")] = function
    return function


def tile_case(function):
    TILE_CASES[function.__name__.removeprefix("case_")] = function
    return function


def require(condition, message):
    if not condition:
        raise model.ModelError(f"case does not test its point: {message}")


def trn_field(channels, sigma, rng):
    return received_field([("trn", channel) for channel in channels], sigma, rng)


@top_case
def case_workload():
    rng = np.random.default_rng(101)
    sectors, repeats = model.SECTORS_MAX, 2
    streams = {}
    for chain in range(CHAINS):
        channels = [random_channel(rng, int(rng.integers(2, 5))) for _ in range(sectors)]
        stream = Stream()
        stream.send(*trn_field([channel for channel in channels for _ in range(repeats)], 3.0, rng))
        streams[chain] = stream
    case = (streams, sectors, repeats, 0xFF, 4_000_000)

    def check(result, valid, first):
        require(valid.all(), "every chain valid in every row")
        require(len(result.rankings) == 1 and len(result.rankings[0]) == 8, "one ranking of eight records")
        require(any(c["first"] != c["strongest"] for c in result.rankings[0]), "a first arrival before the peak")
    return case, check


@top_case
def case_valid_gaps():
    rng = np.random.default_rng(102)
    sectors, repeats = 4, 2
    streams = {}
    for chain, seed in ((2, 21), (5, 22)):
        gaps = np.random.default_rng(seed)
        channels = [random_channel(rng, int(rng.integers(1, 4))) for _ in range(sectors)]
        stream = Stream()
        stream.idle(int(gaps.integers(0, 4)), garbage=gaps)
        stream.send(*trn_field([channel for channel in channels for _ in range(repeats)], 3.0, rng),
                    gap=0.3, rng=gaps, garbage=gaps)
        streams[chain] = stream

    # sample_first without sample_valid must be ignored
    stray = next(row for row in range(40, 400) if not streams[5].valid[row])
    streams[5].first[stray] = True
    case = (streams, sectors, repeats, 0x24, 1_000_000)

    def check(result, valid, first):
        for chain in (2, 5):
            idle = 1.0 - valid[:, chain].mean()
            require(0.2 < idle < 0.4, f"about 30% idle rows on chain {chain}")
        require(len(result.rankings) == 1 and result.flags == 0, "one clean ranking")
    return case, check


def r1_case(seed, sigma):
    rng = np.random.default_rng(seed)
    gains = {0: [polar(100, 20), polar(-60, 75), polar(40, -50)],
             1: [polar(100, 200), polar(-60, -30), polar(40, 130)]}
    streams = {}
    for chain, chain_gains in gains.items():
        stream = Stream()
        stream.send(*trn_field([[(0, gain)] for gain in chain_gains], sigma, rng))
        streams[chain] = stream
    return streams, 3, 1, 0x03, 1_000_000


@top_case
def case_r1_gains():
    case = r1_case(111, 0.0)

    def check(result, valid, first):
        ranked = result.rankings[0]
        require(all(c["energy"] == c["peak"] for c in ranked), "E - P is 0 for every sector")
        require([c["sector"] for c in ranked] == [0, 0, 1, 1, 2, 2], "ranking follows the gains")
    return case, check


@top_case
def case_r1_noise():
    case = r1_case(112, 8.0)

    def check(result, valid, first):
        ranked = result.rankings[0]
        require(all(c["energy"] > c["peak"] for c in ranked), "noise reaches every sector")
        require([c["sector"] for c in ranked] == [0, 0, 1, 1, 2, 2], "ranking follows the gains")
    return case, check


@top_case
def case_r2_stop():
    rng = np.random.default_rng(121)
    sectors, repeats = 2, 1
    streams = {}
    for chain in (0, 1):
        stream = Stream()
        stream.send(*trn_field([random_channel(rng, 3) for _ in range(sectors)], 3.0, rng))
        streams[chain] = stream
    case = (streams, sectors, repeats, 0x03, 1_000_000)

    def check(result, valid, first):
        require(valid[-1, :2].all() and len(valid) == sectors * repeats * model.SUBFIELD_GROUPS,
                "stimulus ends with the last group of the last subfield")
        require(len(result.rankings) == 1, "the field is ranked")
    return case, check


@top_case
def case_r2_next():
    rng = np.random.default_rng(122)
    sectors, repeats = 2, 1
    streams = {0: Stream(), 1: Stream()}
    pairs = ((0, None), (8, "valid"), (16, "idle"))
    for gap, filler in pairs:
        row = max(stream.rows for stream in streams.values())
        for chain, stream in streams.items():
            stream.idle_until(row)
            stream.send(*trn_field([random_channel(rng, 2) for _ in range(sectors)], 3.0, rng))
            if filler == "valid":
                zeros = np.zeros(gap * LANES, dtype=np.int64)
                stream.send(zeros, zeros, firsts=())
            elif filler == "idle":
                stream.idle(gap)
            stream.send(*trn_field([random_channel(rng, 2) for _ in range(sectors)], 3.0, rng))
    case = (streams, sectors, repeats, 0x03, 1_000_000)

    def check(result, valid, first):
        require(len(result.rankings) == len(pairs), "every first field ranked")
        dropped = [entry for entry in result.control.log if entry[2] == "dropped"]
        require(len(dropped) == 2 * len(pairs), "every next field dropped")
    return case, check


@top_case
def case_early_next():
    rng = np.random.default_rng(125)
    sectors, repeats = 2, 2
    subfields = sectors * repeats
    streams = {}

    # Chain c starts its next field 1 + 2c groups after the last response is
    # complete, so the tile rewrites that response while the top reads it
    last_start = (subfields - 1) * model.SUBFIELD_GROUPS
    for chain in range(CHAINS):
        cut = last_start + model.DONE_GROUP + 1 + 2 * chain
        i, q = trn_field([random_channel(rng, 3) for _ in range(sectors) for _ in range(repeats)], 3.0, rng)
        stream = Stream()
        stream.send(i[:cut * LANES], q[:cut * LANES])
        stream.send(*trn_field([random_channel(rng, 3)], 3.0, rng))
        streams[chain] = stream
    case = (streams, sectors, repeats, 0xFF, 1_000_000)

    def check(result, valid, first):
        starts = np.flatnonzero(first[:, 0])
        require(starts[1] - starts[0] == last_start + model.DONE_GROUP + 1, "chain 0 starts right after its last response")
        require(len(result.rankings) == 1 and result.flags == model.FLAG_DROPPED, "one ranking, next field dropped")
    return case, check


@top_case
def case_early_next_all():
    rng = np.random.default_rng(129)
    sectors, repeats = 2, 1
    subfields = sectors * repeats
    streams = {}

    # Every chain starts its next field in the group after its last response
    # is complete, so group 139 is the last group of the field on every chain
    cut = (subfields - 1) * model.SUBFIELD_GROUPS + model.DONE_GROUP + 1
    for chain in range(CHAINS):
        i, q = trn_field([random_channel(rng, 2) for _ in range(subfields)], 3.0, rng)
        stream = Stream()
        stream.send(i[:cut * LANES], q[:cut * LANES])
        stream.send(*trn_field([random_channel(rng, 2)], 3.0, rng))
        streams[chain] = stream
    case = (streams, sectors, repeats, 0xFF, 1_000_000)

    def check(result, valid, first):
        require(all(np.flatnonzero(first[:, chain])[1] == cut for chain in range(CHAINS)),
                "every chain starts again in group 140 of its last subfield")
        require(len(result.rankings) == 1 and result.flags == model.FLAG_DROPPED, "one ranking, next field dropped")
    return case, check


@top_case
def case_restart_at_done():
    rng = np.random.default_rng(127)
    sectors, repeats = 2, 1
    subfields = sectors * repeats
    streams = {chain: Stream() for chain in (0, 1, 2)}

    # Chain 0 starts again on the done group of its last subfield, which gives
    # no response, in the cycle in which chains 1 and 2 absorb, so it leaves.
    # Chain 2 starts one group later, once it has absorbed, and drops the start.
    last_start = (subfields - 1) * model.SUBFIELD_GROUPS
    for chain, cut in ((0, model.DONE_GROUP), (1, model.SUBFIELD_GROUPS), (2, model.DONE_GROUP + 1)):
        i, q = trn_field([random_channel(rng, 2) for _ in range(subfields)], 3.0, rng)
        streams[chain].send(i[:(last_start + cut) * LANES], q[:(last_start + cut) * LANES])
        if chain != 1:
            streams[chain].send(*trn_field([random_channel(rng, 2) for _ in range(subfields)], 3.0, rng))
    case = (streams, sectors, repeats, 0x07, 1_000_000)

    def check(result, valid, first):
        log = result.control.log
        events = [(entry[1], entry[2]) for entry in log if entry[2] in ("restarted", "left", "dropped")]
        require(events == [(0, "left"), (0, "dropped"), (2, "dropped")], "chain 0 left, chain 2 dropped")
        absorbed = {entry[1]: entry[0] for entry in log if entry[2] == "absorbed"}
        left = next(entry[0] for entry in log if entry[2] == "left")
        require(absorbed == {1: left, 2: left}, "chain 0 leaves in the cycle in which chains 1 and 2 absorb")
        require(len(result.rankings) == 1 and {c["chain"] for c in result.rankings[0]} == {1, 2}
                and len(result.rankings[0]) == 4, "one ranking of chains 1 and 2")
        require(result.flags == model.FLAG_MISSING | model.FLAG_DROPPED, "MISSING and DROPPED")
        require(result.status_chains == 0x0606, "chains 1 and 2 joined and absorbed")
    return case, check


@top_case
def case_ties_s21():
    rng = np.random.default_rng(128)
    sectors = model.SECTORS_MAX
    equal = {(1, 3), (1, 16), (5, 20), (7, 17)}
    silent = {(0, 2), (0, 19), (4, 18), (6, 0)}
    late = (3, 12)

    # Noise-free single paths of one gain give equal SNRs, and all-zero
    # subfields give SNR 0, so the ties fall on sectors above 15 and across
    # chains. The other sectors carry noise alone, whose SNR is negative.
    streams = {}
    for chain in range(CHAINS):
        subfields = []
        for sector in range(sectors):
            if (chain, sector) in equal:
                subfields.append(("trn", [(0, polar(40, 30))]))
            elif (chain, sector) in silent:
                subfields.append(("raw", np.zeros(SUBFIELD), np.zeros(SUBFIELD)))
            elif (chain, sector) == late:
                subfields.append(("trn", [(model.TAPS - 1, polar(50, -60))]))
            else:
                subfields.append(("raw", rng.normal(0, 6, SUBFIELD), rng.normal(0, 6, SUBFIELD)))
        stream = Stream()
        stream.send(*received_field(subfields))
        streams[chain] = stream
    case = (streams, sectors, 1, 0xFF, DEFAULT_THRESHOLD)

    def check(result, valid, first):
        ranked = result.rankings[0]
        order = [(c["chain"], c["sector"]) for c in ranked]
        require(order == [(1, 3), (1, 16), (5, 20), (7, 17), late, (0, 2), (0, 19), (4, 18)],
                "ties go to the lower chain, then the lower sector, and (6, 0) is cut")
        require(len({c["snr"] for c in ranked[:4]}) == 1 and all(c["snr"] == 0 for c in ranked[5:]), "exact ties")
        require(ranked[4]["strongest"] == model.TAPS - 1 and ranked[4]["first"] == model.TAPS - 1,
                "strongest and first-arrival taps at W - 1")
    return case, check


@top_case
def case_r5_late_restart():
    rng = np.random.default_rng(151)
    sectors, repeats = 2, 2
    subfields = sectors * repeats
    streams = {0: Stream(), 3: Stream()}
    first_pass = [random_channel(rng, 2) for _ in range(sectors)]
    second_pass = [random_channel(rng, 2) for _ in range(sectors)]

    # Chain 3 restarts at group 120 of its last subfield
    restart = (subfields - 1) * model.SUBFIELD_GROUPS + 120
    i, q = trn_field([c for c in first_pass for _ in range(repeats)], 3.0, rng)
    streams[3].send(i[:restart * LANES], q[:restart * LANES])
    streams[3].send(*trn_field([c for c in second_pass for _ in range(repeats)], 3.0, rng))

    # Chain 0 finishes, then a new field starts on it while chain 3 is absorbing
    streams[0].send(*trn_field([c for c in first_pass for _ in range(repeats)], 3.0, rng))
    streams[0].idle(40)
    streams[0].send(*trn_field([random_channel(rng, 2) for _ in range(subfields)], 3.0, rng))
    case = (streams, sectors, repeats, 0x09, 1_000_000)

    def check(result, valid, first):
        events = [entry[2] for entry in result.control.log]
        require("restarted" in events and "dropped" in events, "a restart and a dropped field")
        require(len(result.rankings) == 1 and len(result.rankings[0]) == 4, "one ranking of four records")
    return case, check


@top_case
def case_r6_s21_r1():
    rng = np.random.default_rng(161)
    sectors = 21
    streams = {}
    for chain in range(CHAINS):
        stream = Stream()
        stream.send(*trn_field([random_channel(rng, int(rng.integers(1, 4))) for _ in range(sectors)], 4.0, rng))
        streams[chain] = stream
    case = (streams, sectors, 1, 0xFF, 2_000_000)

    def check(result, valid, first):
        require(sectors == model.SECTORS_MAX, "S at its largest value")
        require(len(result.rankings) == 1, "the field is ranked")
        last_word = sectors * model.RESPONSE_WORDS - 1
        require(result.sram.written[:, last_word].all() and not result.sram.written[:, last_word + 1:].any(),
                f"every chain writes up to word {last_word} and no further")
    return case, check


@top_case
def case_r6_s1_r32():
    rng = np.random.default_rng(162)
    repeats = 32
    streams = {}
    for chain in range(CHAINS):
        channel = random_channel(rng, 3, strongest=(3, 7), weakest=(1, 3))
        stream = Stream()
        stream.send(*trn_field([channel] * repeats, 2.0, rng))
        streams[chain] = stream
    case = (streams, 1, repeats, 0xFF, 1_000_000)

    def check(result, valid, first):
        require(len(result.rankings) == 1 and len(result.rankings[0]) == 8, "eight records")
    return case, check


@top_case
def case_r8_zero():
    rng = np.random.default_rng(181)
    sectors = 4
    streams = {0: Stream(), 1: Stream()}
    zeros = np.zeros(sectors * SUBFIELD, dtype=np.int64)
    streams[0].send(zeros, zeros)

    # Gain 1 and -1, one sample of magnitude 1, then random signs
    impulse_i = np.zeros(SUBFIELD)
    impulse_i[300] = 1
    signs = np.sign(rng.uniform(-1, 1, (2, SUBFIELD)))
    subfields = [("trn", [(0, 1)]), ("trn", [(0, -1)]),
                 ("raw", impulse_i, np.zeros(SUBFIELD)), ("raw", signs[0], signs[1])]
    streams[1].send(*received_field(subfields))
    case = (streams, sectors, 1, 0x03, 1)

    def check(result, valid, first):
        ranked = result.rankings[0]
        silent = [c for c in ranked if c["energy"] == 0]
        require(len(silent) == 5 and all(c["snr"] == 0 and c["strongest"] == 0 and c["first"] == 0
                                         for c in silent), "all-zero responses, from zeros and from rounding")
        require(any(c["snr"] < 0 for c in ranked), "a negative SNR")
    return case, check


@top_case
def case_r9_few():
    rng = np.random.default_rng(191)
    sectors = 4
    streams = {0: Stream(), 5: Stream()}
    for chain in streams:
        streams[chain].send(*trn_field([random_channel(rng, 2) for _ in range(sectors)], 3.0, rng))
    case = (streams, sectors, 1, 0x01, 1_000_000)

    def check(result, valid, first):
        require(len(result.rankings[0]) == 4 and result.flags == 0, "four records, chain 5 ignored")
    return case, check


@top_case
def case_saturate():
    repeats = 4
    strong = polar(127 * np.sqrt(2), 45)
    extreme_up = model.extreme_subfield(1, -1)
    extreme_down = model.extreme_subfield(-1, 1)

    # Sector 0 changes sign in its last repetition, so a clamp at every add
    # differs from one clamp at the end.
    chain0 = [("trn", [(0, strong)])] * 3 + [("trn", [(0, -strong)])]
    chain0 += [("raw", extreme_up[0], extreme_up[1])] * repeats
    chain7 = [("trn", [(0, -strong)])] * repeats
    chain7 += [("raw", extreme_down[0], extreme_down[1])] * repeats
    streams = {0: Stream(), 7: Stream()}
    streams[0].send(*received_field(chain0))
    streams[7].send(*received_field(chain7))
    case = (streams, 2, repeats, 0x81, 0x10000000)

    def check(result, valid, first):
        corr = np.concatenate([result.tiles[c].corr_i[result.tiles[c].check] for c in (0, 7)])
        require(corr.max() == model.CORR_MAX and corr.min() == model.CORR_MIN, "corr saturates both ways")
        taps = np.concatenate([result.sram.tap_i[[0, 7]], result.sram.tap_q[[0, 7]]])
        require(taps.max() == model.SUM_MAX and taps.min() == model.SUM_MIN, "SRAM sums saturate both ways")
        require(result.sram.tap_i[0, 0] == model.SUM_MAX - 16256, "clamp at every add")
        peaks = [c["peak"] for c in result.rankings[0]]
        require(max(peaks) == 1 << 31, "P reaches 2^31")
    return case, check


@top_case
def case_near_saturation():
    rng = np.random.default_rng(131)
    repeats = 32
    step = 8
    first_delay = 28
    totals = (-255, -257, 255, 257)

    # Tap 28 + p carries path p. Its I and Q gains sum over the repetitions
    # to totals[k] and totals[k + 1] (k = p // 4), so every word lane ends
    # within 256 of each bound in one tap and is clamped there in another.
    streams = {}
    for chain in range(CHAINS):
        subfields = []
        for repetition in range(repeats):
            channel = []
            for path in range(len(totals) * LANES):
                parts = []
                for offset in (0, 1):
                    total = totals[(path // LANES + offset) % len(totals)]
                    gain = int(np.sign(total)) * step
                    if repetition == repeats - 1:
                        gain = total - (repeats - 1) * gain
                    parts.append(gain)
                delay = first_delay + path
                channel.append((delay, complex(*parts) * 1j ** delay))
            subfields.append(("trn", channel))
        stream = Stream()
        stream.send(*received_field(subfields, 1.0, rng))
        streams[chain] = stream
    case = (streams, 1, repeats, 0xFF, 1_000_000)

    def check(result, valid, first):
        require(len(result.rankings) == 1 and len(result.rankings[0]) == 8, "every chain ranked")
        for chain, tile in enumerate(result.tiles):
            for stored, key in ((result.sram.tap_i[chain, :model.TAPS], "h_i"),
                                (result.sram.tap_q[chain, :model.TAPS], "h_q")):
                unclamped = sum(model.scale(item[key]) for item in tile.responses)
                for lane in range(LANES):
                    taps = np.arange(lane, model.TAPS, LANES)
                    near_low = (stored[taps] > model.SUM_MIN) & (stored[taps] < model.SUM_MIN + 256)
                    near_high = (stored[taps] < model.SUM_MAX) & (stored[taps] > model.SUM_MAX - 256)
                    clamped_low = (stored[taps] == model.SUM_MIN) & (unclamped[taps] < model.SUM_MIN)
                    clamped_high = (stored[taps] == model.SUM_MAX) & (unclamped[taps] > model.SUM_MAX)
                    require(near_low.any() and near_high.any() and clamped_low.any() and clamped_high.any(),
                            f"chain {chain} {key} lane {lane} ends near each bound and clamped at each bound")
    return case, check


@top_case
def case_case4_skew():
    rng = np.random.default_rng(141)
    streams = {chain: Stream() for chain in range(CHAINS)}

    def skewed_field(row):
        for chain, stream in streams.items():
            stream.idle_until(row + (chain > 0))
            stream.send(*trn_field([random_channel(rng, 2)], 3.0, rng))

    # Field A, then starts that keep a drop window running across the end of
    # its stream, each with chain 0 one cycle ahead of chains 1 to 7
    skewed_field(0)
    pulses = range(200, 320, 8)
    for chain, stream in streams.items():
        stream.idle_until(pulses[0] + (chain > 0))
        i, q = trn_field([random_channel(rng, 2)], 3.0, rng)
        burst = [pulse - pulses[0] for pulse in pulses]
        for start, end in zip(burst, burst[1:] + [burst[-1] + model.SUBFIELD_GROUPS]):
            stream.send(i[:(end - start) * LANES], q[:(end - start) * LANES])

    # Field C starts with the same skew once the engine is idle
    skewed_field(pulses[-1] + model.SUBFIELD_GROUPS + 8)
    case = (streams, 1, 1, 0xFF, 1_000_000)

    def check(result, valid, first):
        require(len(result.rankings) == 2 and result.flags == model.FLAG_DROPPED, "A and C ranked, B dropped")
        opened = [entry for entry in result.control.log if entry[2] == "opened"]
        require(all(entry[1] == 0 for entry in opened), "chain 0 opens every field")
        for row in np.flatnonzero(first[:, 0]):
            require(first[row + 1, 1:].all() and not first[row, 1:].any(), "chains 1 to 7 one cycle behind")
    return case, check


@top_case
def case_missing():
    rng = np.random.default_rng(171)
    streams = {0: Stream(), 6: Stream()}
    for chain in streams:
        streams[chain].send(*trn_field([random_channel(rng, 2)], 3.0, rng))
    case = (streams, 1, 1, 0x03, 1_000_000)

    def check(result, valid, first):
        require(result.flags == model.FLAG_MISSING and len(result.rankings[0]) == 1, "chain 1 missing")
    return case, check


# Chain 0 takes field A at full rate from row 0 and absorbs it at group 139
# of subfield 3 (row 619). Chain 1 takes field A at half rate from row 1,
# each then starts field B at its own row and sends it at full rate.
def leave_case(seed, chain0_start, chain1_start):
    rng = np.random.default_rng(seed)
    sectors = 4
    streams = {0: Stream(), 1: Stream()}
    i, q = trn_field([random_channel(rng, 2) for _ in range(sectors)], 3.0, rng)
    streams[0].send(i[:chain0_start * LANES], q[:chain0_start * LANES])
    streams[0].send(*trn_field([random_channel(rng, 2) for _ in range(sectors)], 3.0, rng))

    i, q = trn_field([random_channel(rng, 2) for _ in range(sectors)], 3.0, rng)
    groups = chain1_start // 2
    streams[1].idle(1)
    streams[1].send(i[:groups * LANES], q[:groups * LANES], spacing=1)
    streams[1].idle_until(chain1_start)
    streams[1].send(*trn_field([random_channel(rng, 2) for _ in range(sectors)], 3.0, rng))
    return streams, sectors, 1, 0x03, DEFAULT_THRESHOLD


def log_times(result, kind, chain):
    return [entry[0] for entry in result.control.log if entry[2] == kind and entry[1] == chain]


def require_chain_0_alone(result, flags):
    require(result.flags == flags, f"flags {flags:x}")
    require(len(result.rankings) == 1 and len(result.rankings[0]) == 4
            and all(c["chain"] == 0 for c in result.rankings[0]), "one ranking of chain 0's four sectors")
    require(result.status_chains == 0x0101, "chain 0 alone joined and absorbed")


@top_case
def case_leave_in_drop_window():
    case = leave_case(301, 640, 648)

    def check(result, valid, first):
        absorbed = log_times(result, "absorbed", 0)
        dropped = log_times(result, "dropped", 0)
        left = log_times(result, "left", 1)
        require(first[640, 0] and first[648, 1] and valid[1:648:2, 1].all() and not valid[0:648:2, 1].any(),
                "chain 1 at half rate until its start of field B in row 648")
        require(len(absorbed) == 1 and len(dropped) == 1 and len(left) == 1 and absorbed[0] < dropped[0],
                "chain 0 absorbs, then drops its start of field B")
        require(1 <= left[0] - dropped[0] <= model.DROP_WINDOW, "chain 1 leaves inside chain 0's drop window")
        require(result.control.last_field.count[1] == 2, "chain 1 has stored two subfields when it leaves")
        written = result.sram.written[1, :4 * model.RESPONSE_WORDS].reshape(4, -1).all(axis=1)
        require(list(written) == [True, True, False, False], "field B writes no sector of chain 1")
        require_chain_0_alone(result, model.FLAG_DROPPED | model.FLAG_MISSING)
    return case, check


@top_case
def case_leave_before_drop():
    case = leave_case(302, 640, 632)

    def check(result, valid, first):
        absorbed = log_times(result, "absorbed", 0)
        dropped = log_times(result, "dropped", 0)
        left = log_times(result, "left", 1)
        require(first[632, 1] and first[640, 0], "chain 1 starts field B 8 rows before chain 0")
        require(len(left) == 1 and absorbed[0] < left[0] < dropped[0],
                "chain 1 leaves after chain 0 absorbs and before chain 0 drops its start")
        require(not log_times(result, "restarted", 1), "chain 1 does not restart")
        require_chain_0_alone(result, model.FLAG_DROPPED | model.FLAG_MISSING)
    return case, check


@top_case
def case_leave_after_restart():
    case = leave_case(303, 622, 612)

    def check(result, valid, first):
        absorbed = log_times(result, "absorbed", 0)
        restarted = log_times(result, "restarted", 1)
        dropped = log_times(result, "dropped", 0)
        left = log_times(result, "left", 1)
        require(len(restarted) == 1 and restarted[0] < absorbed[0] < dropped[0],
                "chain 1 restarts before chain 0 absorbs, chain 0 drops its start after")
        require(1 <= dropped[0] - restarted[0] <= model.RESTART_WINDOW - model.WINDOW_GUARD - 1,
                "chain 0's start inside the restart window")
        require(left == dropped, "chain 1 leaves at chain 0's dropped start")
        require_chain_0_alone(result, model.FLAG_RESTARTED | model.FLAG_DROPPED | model.FLAG_MISSING)
    return case, check


# Chains 0 and 2 take the field at full rate and absorb it at group 139 of
# subfield 2 (row 459). Chain 5 takes it at half rate from row 1 and starts
# its next field at full rate in leave_row, after they have absorbed.
LATE_LEAVE_SECTORS = 3
LATE_LEAVE_ABSORBED = (LATE_LEAVE_SECTORS - 1) * model.SUBFIELD_GROUPS + model.DONE_GROUP


def late_leave_case(seed, leave_row):
    rng = np.random.default_rng(seed)
    streams = {0: Stream(), 2: Stream(), 5: Stream()}
    for chain in (0, 2):
        streams[chain].send(*trn_field([random_channel(rng, 2) for _ in range(LATE_LEAVE_SECTORS)], 3.0, rng))

    i, q = trn_field([random_channel(rng, 2) for _ in range(LATE_LEAVE_SECTORS)], 3.0, rng)
    groups = (leave_row - 1) // 2
    streams[5].idle(1)
    streams[5].send(i[:groups * LANES], q[:groups * LANES], spacing=1)
    streams[5].idle_until(leave_row)
    streams[5].send(*trn_field([random_channel(rng, 2)], 3.0, rng))
    return streams, LATE_LEAVE_SECTORS, 1, 0x25, DEFAULT_THRESHOLD


def require_late_leave(result, first, delay, chain_5_sectors):
    absorbed = {entry[1]: entry[0] for entry in result.control.log if entry[2] == "absorbed"}
    left = log_times(result, "left", 5)
    leave_row = LATE_LEAVE_ABSORBED + delay
    require(first[leave_row, 5] and absorbed == {0: left[0] - delay, 2: left[0] - delay} and len(left) == 1,
            f"chain 5 leaves {delay} cycles after chains 0 and 2 absorb")
    require(result.control.leave_rows == [leave_row], "the ranking counts from chain 5's start")
    require(len(result.rankings) == 1
            and sorted((c["chain"], c["sector"]) for c in result.rankings[0])
            == [(chain, sector) for chain in (0, 2) for sector in range(LATE_LEAVE_SECTORS)],
            "one ranking of the sectors of chains 0 and 2")
    require(result.flags == model.FLAG_DROPPED | model.FLAG_MISSING, "MISSING and DROPPED")
    require(result.status_chains == 0x0505, "chains 0 and 2 joined and absorbed")
    words = result.sram.written[5, :LATE_LEAVE_SECTORS * model.RESPONSE_WORDS]
    require(list(words.reshape(LATE_LEAVE_SECTORS, -1).all(axis=1)) == chain_5_sectors,
            "chain 5 stores the subfields before its start and none after")


@top_case
def case_leave_long_after():
    delay = 200
    case = late_leave_case(311, LATE_LEAVE_ABSORBED + delay)

    def check(result, valid, first):
        require_late_leave(result, first, delay, [True, True, False])
    return case, check


@top_case
def case_leave_just_after():
    delay = 8
    case = late_leave_case(312, LATE_LEAVE_ABSORBED + delay)

    def check(result, valid, first):
        require_late_leave(result, first, delay, [True, False, False])
    return case, check


# Tile cases

def single(stream):
    first, valid, data_i, data_q = combine({0: stream})
    return first[:, 0], valid[:, 0], data_i[:, 0], data_q[:, 0]


@tile_case
def case_tile_workload():
    rng = np.random.default_rng(201)
    channels = [random_channel(rng, int(rng.integers(1, 5))) for _ in range(16)]
    stream = Stream()
    stream.send(*trn_field([channel for channel in channels for _ in range(2)], 3.0, rng))

    def check(result, valid):
        require(len(result.responses) == 32 and valid.all(), "32 responses at full rate")
    return single(stream), check


@tile_case
def case_tile_gaps():
    rng = np.random.default_rng(202)
    gaps = np.random.default_rng(203)
    stream = Stream()
    i, q = trn_field([random_channel(rng, 3) for _ in range(2)], 3.0, rng)

    # Restart at group 100 of the second subfield, stray sample_first while idle,
    # then 150 groups of noise after the field, whose count wraps past its done group
    restart = model.SUBFIELD_GROUPS + 100
    stream.send(i[:restart * LANES], q[:restart * LANES], gap=0.3, rng=gaps, garbage=gaps)
    stray = next(row for row in range(stream.rows - 1, 0, -1) if not stream.valid[row])
    stream.first[stray] = True
    stream.send(*trn_field([random_channel(rng, 3)], 3.0, rng), gap=0.3, rng=gaps, garbage=gaps)
    noise = np.clip(np.rint(rng.normal(0, 10, (2, 150 * LANES))), -128, 127).astype(np.int64)
    stream.send(noise[0], noise[1], firsts=(), gap=0.3, rng=gaps, garbage=gaps)

    def check(result, valid):
        require(len(result.responses) == 3, "responses of subfield 0, the restart and the wrapped count")
    return single(stream), check


@tile_case
def case_tile_r1():
    streams = r1_case(112, 8.0)[0]

    def check(result, valid):
        require(len(result.responses) == 3, "three responses")
    return single(streams[0]), check


@tile_case
def case_tile_extremes():
    strong = polar(127 * np.sqrt(2), 45)
    up = model.extreme_subfield(1, -1)
    down = model.extreme_subfield(-1, 1)
    stream = Stream()
    stream.send(*received_field([("raw", up[0], up[1]), ("raw", down[0], down[1]), ("trn", [(0, -strong)])]))

    def check(result, valid):
        h = np.concatenate([np.concatenate([r["h_i"], r["h_q"]]) for r in result.responses])
        require(h.max() == model.TAP_BOUND and h.min() == -model.TAP_BOUND, "h reaches the 17-bit bound")
        require(result.corr_i.max() == model.CORR_MAX and result.corr_q.min() == model.CORR_MIN, "corr saturates")
    return single(stream), check


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def generate(output, names=None):
    summary = []
    for name, function in TOP_CASES.items():
        if names and name not in names:
            continue
        (streams, sectors, repeats, mask, threshold), check = function()
        first, valid, data_i, data_q = combine(streams)
        result = write_top_case(output / name, first, valid, data_i, data_q, sectors, repeats, mask, threshold)
        check(result, valid, first)
        records = sum(len(ranked) for ranked in result.rankings)
        slack = [entry[3] for entry in result.control.log if entry[2] == "opened" and entry[3] is not None]
        summary.append((name, result.rows, len(result.rankings), records, result.flags, min(slack, default=None)))
    for name, function in TILE_CASES.items():
        if names and name not in names:
            continue
        (first, valid, data_i, data_q), check = function()
        result = write_tile_case(output / name, first, valid, data_i, data_q)
        check(result, valid)
        summary.append((name, len(valid), len(result.responses), None, None, None))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--output", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    for name in arguments.cases or list(TOP_CASES) + list(TILE_CASES):
        if name not in TOP_CASES and name not in TILE_CASES:
            sys.exit(f"unknown case {name}")
        if (arguments.output / name).exists():
            shutil.rmtree(arguments.output / name)
    summary = generate(arguments.output, set(arguments.cases))
    for name, rows, rankings, records, flags, slack in summary:
        if records is None:
            print(f"{name:20s} {rows:6d} rows  {rankings:3d} responses")
        else:
            line = f"{name:20s} {rows:6d} rows  {rankings:3d} rankings  {records:3d} records  flags {flags:x}"
            if slack is not None:
                line += f"  slack {slack}"
            print(line)


if __name__ == "__main__":
    main()
