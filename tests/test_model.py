# ===========================================================================
# test_model.py : tests of the Promontory-CE reference model
# ===========================================================================

import filecmp
import pathlib
import sys

import numpy as np
import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import make_cases  # noqa: E402
import promontory_model as model  # noqa: E402

CASES = REPOSITORY / "tests" / "cases"


# Golay pair

def test_golay_pair_is_complementary():
    total = model.aperiodic_autocorrelation(model.GA) + model.aperiodic_autocorrelation(model.GB)
    assert total[127] == 256
    assert np.count_nonzero(total) == 1
    assert list(model.GA[:10]) == [1, 1, -1, -1, -1, -1, -1, -1, -1, 1]
    model.check_complementary(model.GA, model.GB)


def test_complementary_check_rejects_a_bad_pair():
    bad = model.GB.copy()
    bad[40] = -bad[40]
    with pytest.raises(model.ModelError):
        model.check_complementary(model.GA, bad)


def test_direct_correlation_matches_the_efficient_structure():
    rng = np.random.default_rng(7)
    x = rng.integers(-128, 129, 2000)
    a = x.copy()
    b = x.copy()
    for delay, weight in zip(model.GOLAY_DELAYS, model.GOLAY_WEIGHTS):
        b_delayed = np.concatenate([np.zeros(delay, dtype=np.int64), b[:-delay]])
        a, b = weight * a + b_delayed, weight * a - b_delayed
    ra, rb = model.correlate(x)
    assert np.array_equal(ra[127:], a[127:])
    assert np.array_equal(rb[127:], b[127:])


# Derotation and response bound

def test_derotation_follows_the_lane_table():
    i = np.array([10, 10, 10, 10])
    q = np.array([-3, -3, -3, -3])
    out_i, out_q = model.derotate(i, q, np.arange(4))
    assert list(out_i) == [10, -3, -10, 3]
    assert list(out_q) == [-3, -10, 3, 10]
    back_i, back_q = model.rotate(out_i, out_q, np.arange(4))
    assert list(back_i) == list(i) and list(back_q) == list(q)


def test_tap_bound_is_65296():
    largest, smallest = model.check_tap_bound()
    assert largest[0] == 65296 and smallest[0] == -65296
    for signs in ((1, -1), (-1, 1)):
        raw_i, raw_q, taps = model.extreme_subfield(*signs)
        x_i, x_q = model.derotate(raw_i, raw_q, np.arange(model.SUBFIELD_SAMPLES))
        ra_i, rb_i = model.correlate(x_i)
        ra_q, rb_q = model.correlate(x_q)
        h_i, h_q = model.response(ra_i, ra_q, rb_i, rb_q, 0)
        assert h_i[taps["i"]] == signs[0] * 65296
        assert h_q[taps["q"]] == signs[1] * 65296


def test_tap_bound_check_rejects_wrong_ranges():
    ranges = {(component, lane): (-128, 127) for component in "iq" for lane in range(4)}
    with pytest.raises(model.ModelError):
        model.check_tap_bound(ranges)


# Accumulation and statistics

def test_scaling_and_saturation():
    assert list(model.scale([-3, -2, 1, 2, 65296, -65296])) == [-1, 0, 0, 1, 16324, -16324]
    assert list(model.saturating_add([32000, -32000, 5], [16324, -16324, -7])) == [32767, -32768, -2]


@pytest.mark.parametrize("x, value", [(1, 0), (2, 256), (3, 384), (255, 2046), (257, 2049), (2 ** 37, 9472)])
def test_log2_linear(x, value):
    assert model.log2_linear(x) == value


def test_all_zero_sector():
    zeros = np.zeros(model.TAPS, dtype=np.int64)
    statistics = model.sector_statistics(zeros, zeros, 1)
    assert statistics == {"peak": 0, "energy": 0, "strongest": 0, "first": 0, "snr": 0}


def test_first_arrival_and_strongest():
    tap_i = np.zeros(model.TAPS, dtype=np.int64)
    tap_q = np.zeros(model.TAPS, dtype=np.int64)
    tap_i[[5, 9, 20]] = [30, 100, -100]
    statistics = model.sector_statistics(tap_i, tap_q, 900)
    assert statistics["strongest"] == 9 and statistics["first"] == 5
    assert statistics["peak"] == 10000 and statistics["energy"] == 20900
    assert statistics["snr"] == model.log2_linear(10000) - model.log2_linear(10900)


# Records and ranking

def test_record_packing():
    candidate = {"peak": 0x89ABCDEF, "strongest": 47, "first": 5, "snr": -1,
                 "energy": (1 << 38) - 1, "sector": 20, "chain": 7}
    assert model.pack_record(6, candidate, True) == (0x07FFF16F89ABCDEF, 0xC001BD3FFFFFFFFF)
    candidate = {"peak": 0, "strongest": 0, "first": 0, "snr": 0, "energy": 1000, "sector": 0, "chain": 2}
    assert model.pack_record(1, candidate, False) == (0, 0x40005000000003E8)


def test_ranking_ties_go_to_lower_chain_then_sector():
    candidates = []
    for chain, sector, snr in [(3, 0, 5), (1, 2, 5), (1, 0, 5), (0, 4, 2), (6, 1, 9),
                               (2, 2, 5), (2, 1, 5), (7, 0, -3), (0, 0, 2), (5, 5, 1)]:
        candidates.append({"chain": chain, "sector": sector, "snr": snr})
    order = [(c["chain"], c["sector"]) for c in model.rank(candidates)]
    assert order == [(6, 1), (1, 0), (1, 2), (2, 1), (2, 2), (3, 0), (0, 0), (0, 4)]


# Field rules

def test_join_window_and_missing_chain():
    control = model.FieldControl(1, 1, 0x07, 0)
    control.start(100, 0)
    control.start(110, 1)
    control.start(130, 2)
    assert control.field.joined == {0, 1}
    assert control.flags == model.FLAG_MISSING | model.FLAG_DROPPED


def test_start_at_the_join_window_edge_is_ambiguous():
    control = model.FieldControl(1, 1, 0x03, 0)
    control.start(100, 0)
    with pytest.raises(model.AmbiguousCase):
        control.start(116, 1)


def test_restart_and_lock():
    control = model.FieldControl(1, 2, 0x03, 0)
    zeros = np.zeros(model.TAPS, dtype=np.int64)
    control.start(0, 0)
    control.start(3, 1)
    control.done(200, 0, zeros, zeros, None)
    control.start(250, 0)
    control.done(360, 1, zeros, zeros, None)
    control.done(520, 1, zeros, zeros, None)
    assert control.field.absorbed == {1}
    control.start(560, 1)
    assert control.flags == model.FLAG_RESTARTED | model.FLAG_DROPPED
    assert control.field.count[0] == 0


def test_leave_after_a_chain_has_absorbed():
    control = model.FieldControl(1, 2, 0x03, 0)
    zeros = np.zeros(model.TAPS, dtype=np.int64)
    control.start(0, 0)
    control.start(0, 1)
    control.done(150, 0, zeros, zeros, 138)
    control.done(300, 1, zeros, zeros, 288)
    control.done(310, 0, zeros, zeros, 298)
    assert control.field.absorbed == {0}
    control.start(318, 1)
    assert control.field is None
    assert [(c["chain"], c["sector"]) for c in control.rankings[0]] == [(0, 0)]
    assert control.flags == model.FLAG_MISSING | model.FLAG_DROPPED
    assert control.status_chains() == 0x0101


def test_starts_of_one_cycle_are_decided_on_their_own():
    zeros = np.zeros(model.TAPS, dtype=np.int64)

    # A drop and a leave
    control = model.FieldControl(1, 1, 0x07, 0)
    control.step(0, starts=(0, 1, 2))
    control.step(150, dones=((0, zeros, zeros, 138),))
    control.step(200, starts=(0, 1))
    assert (200, 0, "dropped", "chain has absorbed its field") in control.log
    assert (200, 1, "left", "a joined chain has absorbed") in control.log
    assert control.field.joined == {0, 2}

    # A drop does not reach a restart in its own cycle
    control = model.FieldControl(1, 1, 0x07, 0)
    control.step(0, starts=(1, 2))
    control.step(50, starts=(0, 1))
    assert (50, 0, "dropped", "chain is not in the field") in control.log
    assert (50, 1, "restarted", None) in control.log
    assert control.flags == model.FLAG_MISSING | model.FLAG_DROPPED | model.FLAG_RESTARTED

    # A leave by a dropped start on an absorbed chain, and by the restart window
    control = model.FieldControl(1, 1, 0x07, 0)
    control.step(0, starts=(0, 1, 2))
    control.step(100, starts=(2,))
    control.step(105, dones=((0, zeros, zeros, 93),))
    control.step(110, starts=(0, 1))
    assert control.field is None and control.status_chains() == 0x0101
    assert [entry[1] for entry in control.log if entry[2] == "left"] == [1, 2]


def test_restart_window():
    zeros = np.zeros(model.TAPS, dtype=np.int64)
    for time, leaves in ((149, True), (152, True), (170, False)):
        control = model.FieldControl(1, 1, 0x03, 0)
        control.step(0, starts=(0, 1))
        control.step(140, starts=(1,))
        control.step(148, dones=((0, zeros, zeros, 136),))
        control.step(time, starts=(0,))
        assert (1 not in control.last_field.joined) == leaves
        assert bool(control.flags & model.FLAG_MISSING) == leaves
    for time in (154, 156, 158):
        control = model.FieldControl(1, 1, 0x03, 0)
        control.step(0, starts=(0, 1))
        control.step(140, starts=(1,))
        control.step(148, dones=((0, zeros, zeros, 136),))
        with pytest.raises(model.AmbiguousCase):
            control.step(time, starts=(0,))


# Committed cases

def test_cases_match_the_generator(tmp_path):
    make_cases.generate(tmp_path)
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*.hex"))
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    assert committed == generated
    mismatched = [str(path) for path in committed if not filecmp.cmp(CASES / path, tmp_path / path, shallow=False)]
    assert mismatched == []


def read_hex(path):
    return [line for line in path.read_text().splitlines() if line and not line.startswith("//")]


@pytest.mark.parametrize("folder", sorted(p.name for p in CASES.iterdir() if p.is_dir() and not p.name.startswith("tile_")))
def test_top_case_files_agree(folder):
    params = [int(value, 16) for value in read_hex(CASES / folder / "params.hex")]
    widths = {"stimulus.hex": 132, "corr.hex": 162, "records.hex": 16, "sram.hex": 33, "expect.hex": 8}
    counts = {"stimulus.hex": params[0], "corr.hex": params[0], "records.hex": params[6],
              "sram.hex": model.CHAINS * model.SRAM_WORDS, "expect.hex": 4}
    for name, width in widths.items():
        lines = read_hex(CASES / folder / name)
        assert len(lines) == counts[name]
        assert all(len(line) == width for line in lines)
    records = [int(value, 16) for value in read_hex(CASES / folder / "records.hex")]
    assert sum(record >> 63 for record in records) == params[5]
    assert [record >> 62 & 1 for record in records] == [0, 1] * (len(records) // 2)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_chain(folder, chain):
    """Complex samples, valid and first flags of one chain, read back from stimulus.hex."""
    samples, valid, first = [], [], []
    for line in read_hex(CASES / folder / "stimulus.hex"):
        row = int(line, 16)
        valid.append(row >> (512 + chain) & 1)
        first.append(row >> (520 + chain) & 1)
        group = row >> (64 * chain) & ((1 << 64) - 1)
        lanes = [group >> (16 * lane) & 0xFFFF for lane in range(4)]
        samples.append([complex(signed(v, 8), signed(v >> 8, 8)) for v in lanes])
    return np.array(samples), np.array(valid, dtype=bool), np.array(first, dtype=bool)


def test_corr_file_against_an_independent_correlation():
    samples, valid, _ = decode_chain("valid_gaps", 2)
    x = (samples[valid] * (1j ** -np.arange(4))).reshape(-1)
    ra = np.array([np.dot(x[n - 127:n + 1], model.GA) for n in range(127, len(x))])
    expected = np.clip(np.floor((ra.real + 8) / 16), -512, 511) + 1j * np.clip(np.floor((ra.imag + 8) / 16), -512, 511)
    lines = read_hex(CASES / "valid_gaps" / "corr.hex")
    rows = np.flatnonzero(valid)[32:]
    for index, row in enumerate(rows):
        value = int(lines[row], 16)
        assert value >> (640 + 2) & 1
        group = value >> 160 & ((1 << 80) - 1)
        for lane in range(4):
            n = 4 * (index + 32) + lane - 127
            corr_i = signed(group >> (20 * lane), 10)
            corr_q = signed(group >> (20 * lane + 10), 10)
            assert (corr_i, corr_q) == (expected[n].real, expected[n].imag)


def independent_sums(folder, chain, sector, repeats, taps, field_number=0):
    """Stored sums of the given taps of one sector, from the samples of the chain's given field."""
    samples, valid, first = decode_chain(folder, chain)
    x = (samples[valid] * (1j ** -np.arange(4))).reshape(-1)
    x = x[4 * np.flatnonzero(first[valid])[field_number]:]
    ga_matched = lambda n: np.dot(x[n - 127:n + 1], model.GA)
    gb_matched = lambda n: np.dot(x[n - 127:n + 1], model.GB)
    sums = {}
    for tap in taps:
        total = 0j
        for repetition in range(repeats):
            start = (sector * repeats + repetition) * 640
            h = (ga_matched(start + 127 + tap) - gb_matched(start + 255 + tap)
                 + ga_matched(start + 383 + tap) + gb_matched(start + 511 + tap))
            total += np.floor((h.real + 2) / 4) + 1j * np.floor((h.imag + 2) / 4)
            total = np.clip(total.real, -32768, 32767) + 1j * np.clip(total.imag, -32768, 32767)
        sums[tap] = total
    return sums


def check_sram_sums(folder, chain, sector, repeats, taps, field_number=0):
    words = [int(line, 16) for line in read_hex(CASES / folder / "sram.hex")]
    for tap, total in independent_sums(folder, chain, sector, repeats, taps, field_number).items():
        word = words[chain * model.SRAM_WORDS + sector * model.RESPONSE_WORDS + tap // 4]
        assert word >> 128 == 1
        field = word >> (32 * (tap % 4))
        assert (signed(field, 16), signed(field >> 16, 16)) == (total.real, total.imag)


def test_sram_file_against_an_independent_response():
    for sector in range(3):
        check_sram_sums("r1_noise", 1, sector, 1, range(model.TAPS))


# Corners of the response window

def test_largest_s_reaches_word_251():
    assert model.SECTORS_MAX == 21 and model.SECTORS_MAX * model.RESPONSE_WORDS == 252
    params = [int(value, 16) for value in read_hex(CASES / "r6_s21_r1" / "params.hex")]
    assert params[1] == model.SECTORS_MAX and params[3] == 0xFF
    written = [int(line, 16) >> 128 for line in read_hex(CASES / "r6_s21_r1" / "sram.hex")]
    for chain in range(model.CHAINS):
        assert written[chain * model.SRAM_WORDS:(chain + 1) * model.SRAM_WORDS] == [1] * 252 + [0] * 4
    check_sram_sums("r6_s21_r1", 7, 20, 1, range(model.TAPS - 4, model.TAPS))


def test_ranking_of_168_candidates():
    assert model.CHAINS * model.SECTORS_MAX == 168
    assert model.SECTORS_MAX * model.TAPS + model.RANKING_MARGIN <= 2100
    rng = np.random.default_rng(5)
    candidates = [{"chain": chain, "sector": sector, "snr": int(rng.integers(-3, 3))}
                  for chain in range(model.CHAINS) for sector in range(model.SECTORS_MAX)]
    order = [(c["chain"], c["sector"]) for c in model.rank(candidates)]
    best = max(c["snr"] for c in candidates)
    expected = [(c["chain"], c["sector"]) for c in candidates if c["snr"] == best][:model.RANKED]
    assert order == expected
    records = [int(value, 16) for value in read_hex(CASES / "r6_s21_r1" / "records.hex")]
    assert any(record >> 38 & 0x1F >= 16 for record in records[1::2])


def test_next_field_right_after_the_last_response():
    samples, valid, first = decode_chain("early_next", 0)
    starts = np.flatnonzero(first & valid)
    assert list(np.diff(starts)) == [3 * model.SUBFIELD_GROUPS + model.DONE_GROUP + 1]
    assert model.DONE_GROUP == 4 * 32 + model.RESPONSE_WORDS - 1
    check_sram_sums("early_next", 0, 1, 2, range(model.TAPS))


def record_fields(folder):
    """(chain, sector, SNR, strongest, first) of every record, read back from records.hex."""
    beats = [int(value, 16) for value in read_hex(CASES / folder / "records.hex")]
    return [(beat1 >> 43 & 0x7, beat1 >> 38 & 0x1F, signed(beat0 >> 44, 15), beat0 >> 32 & 0x3F, beat0 >> 38 & 0x3F)
            for beat0, beat1 in zip(beats[0::2], beats[1::2])]


def test_ties_on_sectors_above_15():
    records = record_fields("ties_s21")
    assert [(chain, sector) for chain, sector, *_ in records] == \
        [(1, 3), (1, 16), (5, 20), (7, 17), (3, 12), (0, 2), (0, 19), (4, 18)]
    snrs = [snr for _, _, snr, _, _ in records]
    assert len(set(snrs[:4])) == 1 and snrs[4] < snrs[0] and snrs[5:] == [0, 0, 0]
    assert records[4][3:] == (model.TAPS - 1, model.TAPS - 1)
    check_sram_sums("ties_s21", 3, 12, 1, range(model.TAPS - 4, model.TAPS))
    check_sram_sums("ties_s21", 5, 20, 1, range(model.TAPS - 4, model.TAPS))


def test_start_on_the_done_group_leaves():
    restart = model.SUBFIELD_GROUPS + model.DONE_GROUP
    for chain, start in ((0, restart), (2, restart + 1)):
        samples, valid, first = decode_chain("restart_at_done", chain)
        assert list(np.flatnonzero(first & valid)) == [0, start]
    expect = [int(value, 16) for value in read_hex(CASES / "restart_at_done" / "expect.hex")]
    assert expect == [model.FLAG_MISSING | model.FLAG_DROPPED, 4, 1, 0x0606]
    assert sorted((chain, sector) for chain, sector, *_ in record_fields("restart_at_done")) == \
        [(chain, sector) for chain in (1, 2) for sector in range(2)]
    check_sram_sums("restart_at_done", 0, 0, 1, range(model.TAPS))
    check_sram_sums("restart_at_done", 2, 1, 1, range(model.TAPS))
    written = [int(line, 16) >> 128 for line in read_hex(CASES / "restart_at_done" / "sram.hex")]
    assert written[:2 * model.RESPONSE_WORDS] == [1] * model.RESPONSE_WORDS + [0] * model.RESPONSE_WORDS


def test_leave_in_the_drop_window_of_an_absorbed_chain():
    samples, valid, first = decode_chain("leave_in_drop_window", 1)
    assert list(np.flatnonzero(first & valid)) == [1, 648]
    assert list(np.flatnonzero(valid[:648])) == list(range(1, 648, 2))
    expect = [int(value, 16) for value in read_hex(CASES / "leave_in_drop_window" / "expect.hex")]
    assert expect == [model.FLAG_MISSING | model.FLAG_DROPPED, 4, 1, 0x0101]
    assert sorted((chain, sector) for chain, sector, *_ in record_fields("leave_in_drop_window")) == \
        [(0, sector) for sector in range(4)]
    check_sram_sums("leave_in_drop_window", 1, 1, 1, range(0, model.TAPS, 5))
    written = [int(line, 16) >> 128 for line in read_hex(CASES / "leave_in_drop_window" / "sram.hex")]
    chain_1 = written[model.SRAM_WORDS:2 * model.SRAM_WORDS]
    assert chain_1[:4 * model.RESPONSE_WORDS] == [1] * 2 * model.RESPONSE_WORDS + [0] * 2 * model.RESPONSE_WORDS


def test_leave_after_the_others_absorbed():
    absorbed = 2 * model.SUBFIELD_GROUPS + model.DONE_GROUP
    for folder, delay in (("leave_long_after", 200), ("leave_just_after", 8)):
        samples, valid, first = decode_chain(folder, 5)
        assert list(np.flatnonzero(first & valid)) == [1, absorbed + delay]
        params = [int(value, 16) for value in read_hex(CASES / folder / "params.hex")]
        assert params[3] == 0x25 and params[7] == absorbed + delay
        expect = [int(value, 16) for value in read_hex(CASES / folder / "expect.hex")]
        assert expect == [model.FLAG_MISSING | model.FLAG_DROPPED, 6, 1, 0x0505]
        assert sorted((chain, sector) for chain, sector, *_ in record_fields(folder)) == \
            [(chain, sector) for chain in (0, 2) for sector in range(3)]


def test_every_chain_cut_after_its_last_response():
    cut = model.SUBFIELD_GROUPS + model.DONE_GROUP + 1
    for chain in range(model.CHAINS):
        samples, valid, first = decode_chain("early_next_all", chain)
        assert list(np.flatnonzero(first & valid)) == [0, cut]
    check_sram_sums("early_next_all", 7, 1, 1, range(model.TAPS))
