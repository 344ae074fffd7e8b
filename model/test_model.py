import random

import numpy as np
import pytest

import atrato_model as am


# SQUARE ROOT AND RECIPROCAL

@pytest.mark.parametrize("variance, m", [
    (2, 17),
    (3, 17),
    (4, 16),
    ((1 << 34) - 1, 1),
    (1 << 34, 0),
    ((1 << 36) - 1, 0),
])
def test_shift(variance, m):
    assert am.shift_for(variance) == m
    assert variance << (2 * m) < 1 << 36
    assert variance << (2 * m + 2) >= 1 << 36


def test_reciprocal_smallest_variance():
    # 2 * 4^17 = 2^35, and 185363^2 <= 2^35 < 185364^2
    m, s, r = am.reciprocal_root(2)
    assert (m, s) == (17, 185363)
    assert r == 92682
    assert s * r <= 1 << 34 < s * (r + 1)


def test_reciprocal_power_of_two():
    assert am.reciprocal_root(1 << 34) == (0, 1 << 17, 1 << 17)
    assert am.reciprocal_root(1 << 14) == (10, 1 << 17, 1 << 17)


def test_root_range():
    rng = random.Random(3)
    for _ in range(2000):
        variance = rng.randrange(2, 1 << 36)
        m, s, r = am.reciprocal_root(variance)
        assert 1 << 17 <= s < 1 << 18
        assert 1 << 16 < r <= 1 << 17


# NORMALIZER

def test_two_level_window():
    # S1 = 0, S2 = 128, V = 2^14, m = 10, s = R = 2^17: one deviation is 2048
    window = [1, -1] * 64
    assert am.normalize(window) == [2048, -2048] * 64


def test_flat_rule_and_floor():
    window = [1, -1] * 64
    assert am.normalize(window, floor=16383) is not None
    assert am.normalize(window, floor=16384) is None
    assert am.normalize([5] * 128, floor=0) is None


def test_full_scale_negative_dc():
    window = [-2048] * 128
    s1, s2 = am.window_sums(window)
    assert s2 == 1 << 29
    assert 128 * s2 - s1 * s1 == 0
    assert am.normalize(window, floor=0) is None


def test_one_step_above_negative_full_scale():
    # V = 127, m = 14, R = 93046; the shift of -R rounds down to -182
    window = [-2048] * 127 + [-2047]
    z = am.normalize(window, floor=0)
    assert z[:127] == [-182] * 127
    assert z[127] == (127 * 93046) >> 9 == 23079
    assert am.normalize(window, floor=127) is None
    assert am.normalize(window, floor=126) is not None


def test_full_swing_square_wave():
    window = [-2048, 2047] * 64
    s1, s2 = am.window_sums(window)
    variance = 128 * s2 - s1 * s1
    assert variance < 1 << 36
    assert am.shift_for(variance) == 0
    z = am.normalize(window)
    assert abs(z[0] + 2048) <= 1 and abs(z[1] - 2048) <= 1


def test_stream_matches_scalar():
    rng = np.random.default_rng(5)
    samples = rng.integers(-2048, 2048, 300)
    samples[140:300] = 7
    z, flat = am.normalize_stream(samples)
    for n in range(len(z)):
        ref = am.normalize(list(int(v) for v in samples[n:n + 128]))
        assert flat[n] == (ref is None)
        if ref is not None:
            assert list(z[n]) == ref


# SCREENING

def test_bound_rounding():
    z = [0] * 128
    upper = [0] * 128
    lower = [0] * 128
    upper[5] = lower[5] = -128
    assert am.lower_bound(z, upper, lower) == 1
    upper[5] = lower[5] = -127
    assert am.lower_bound(z, upper, lower) == 0


def test_bound_saturates():
    z = [32767] * 128
    low = [-32768] * 128
    assert (65535 * 65535) >> 14 == 262136
    assert am.lower_bound(z, low, low) == am.INF
    assert am.lower_bound_batch([z], low, low)[0] == am.INF


def test_envelope_band():
    query = [0] * 128
    query[60] = 100
    query[61] = -100
    upper, lower = am.envelope(query)
    assert upper[53] == 0 and upper[54] == 100 and upper[66] == 100 and upper[67] == 0
    assert lower[54] == 0 and lower[55] == -100 and lower[67] == -100 and lower[68] == 0


# DTW

def test_dtw_identical():
    rng = random.Random(1)
    c = [rng.randrange(-30000, 30000) for _ in range(128)]
    assert am.dtw_reference(c, c) == 0
    assert am.dtw_batch(c, c)[0] == 0


def test_dtw_constant_offset():
    # every cell costs 1, and the diagonal is the shortest path
    assert am.dtw_reference([128] * 128, [0] * 128) == 128
    assert am.dtw_batch([128] * 128, [0] * 128)[0] == 128


def test_dtw_saturates():
    assert am.dtw_reference([32767] * 128, [-32768] * 128) == am.INF
    assert am.dtw_batch([32767] * 128, [-32768] * 128)[0] == am.INF


def test_dtw_band_limit():
    # a shift of 6 is absorbed, a shift of 7 is not
    rng = random.Random(2)
    base = [rng.randrange(-20000, 20000) for _ in range(160)]
    q = base[10:138]
    near = base[4:132]
    far = base[3:131]
    assert am.dtw_reference(near, q) < am.dtw_reference(far, q)


def test_dtw_batch_matches_reference():
    rng = random.Random(4)
    cs = []
    qs = []
    for _ in range(6):
        cs.append([rng.randrange(-32768, 32768) for _ in range(128)])
        qs.append([rng.randrange(-32768, 32768) for _ in range(128)])
    batch = am.dtw_batch(cs, qs)
    for c, q, d in zip(cs, qs, batch):
        assert am.dtw_reference(c, q) == d


# PRUNING WITHOUT FALSE DISMISSALS

def test_bound_below_dtw():
    rng = np.random.default_rng(8)
    samples = rng.integers(-2048, 2048, 400)
    z, flat = am.normalize_stream(samples)
    for trial in range(12):
        if trial < 8:
            query = z[rng.integers(0, len(z))] + rng.integers(-600, 600, 128)
        else:
            query = rng.integers(-32768, 32768, 128)
        query = np.clip(query, -32768, 32767)
        upper, lower = am.envelope(list(query))
        bound = am.lower_bound_batch(z, upper, lower)
        distance = am.dtw_batch(z, query)
        assert np.all(bound <= distance)


# REGISTERS

def test_status_reset_value():
    assert am.reset_value("STATUS") == 0x09
    assert am.reset_value("STATUS") == am.STATUS_IDLE | am.STATUS_FILL


def test_reset_values():
    assert am.reset_value("CTRL") == 0x02
    assert am.reset_value("ID") == 0xD7
    assert am.reset_value("LANES") == am.NUM_LANES
    assert am.reset_value("FLOOR") == 1
    for name in ("OVERRUNS", "CAND_DROPS", "REC_DROPS", "CANDIDATES", "FLAT_WINDOWS", "SAMPLE_INDEX"):
        assert am.reset_value(name) == 0


def test_fill_phase_ends_at_first_window():
    assert am.in_fill_phase(0)
    assert am.in_fill_phase(2)
    assert am.in_fill_phase(am.WINDOW - 1)
    assert not am.in_fill_phase(am.WINDOW)
    rng = random.Random(5)
    for taken in (am.WINDOW - 1, am.WINDOW, am.WINDOW + 1):
        z, _ = am.normalize_stream([rng.randrange(-2048, 2048) for _ in range(taken)])
        assert (len(z) == 0) == am.in_fill_phase(taken)


# RECORDS

def test_record_fields():
    record = am.make_record(5, 1, 0x123456, 0x89ABCDEF)
    assert record == 0x58123456_89ABCDEF
    fields = am.split_record(record)
    assert fields == {"lane": 5, "bank": 1, "zero": 0, "distance": 0x123456, "end": 0x89ABCDEF}


def test_memory_words():
    queries = am.QuerySet()
    queries.set_query(1, 3, [-1] * 128, [2] * 128, [-2] * 128)
    words = queries.query_words(1)
    assert words[128] == 0xFFFF0000
    assert queries.envelope_words(1)[128] == 0xFFFE0002_00000000


# CANDIDATE SELECTION

def run_policy(verdicts, first=1000):
    selector = am.Selector()
    for offset, (mask, key) in enumerate(verdicts):
        selector.verdict(first + offset, mask, key)
    return [n - first for n in selector.finish()], selector


def test_best_of_run():
    verdicts = [(0, 0)] * 3 + [(1, 50), (1, 20), (1, 0), (1, 10), (0, 0)] + [(0, 0)] * 20
    swept, selector = run_policy(verdicts)
    assert swept == [5]
    assert selector.drops == 3


def test_equal_key_keeps_earlier():
    swept, _ = run_policy([(1, 7), (1, 7), (0, 0)] + [(0, 0)] * 20)
    assert swept == [0]


def test_other_mask_is_not_lost():
    # window 100 only for query 0, window 101 only for query 5, window 102 for none
    swept, selector = run_policy([(1 << 0, 0), (1 << 5, 0), (0, 0)] + [(0, 0)] * 30, first=100)
    assert swept == [0, 1]
    assert selector.drops == 0


def test_run_ends_six_after_first():
    swept, _ = run_policy([(1, 9), (1, 8), (1, 7), (1, 6), (1, 5), (1, 4), (1, 3)]
                          + [(0, 0)] * 30)
    assert swept == [6]


def test_busy_queue_and_drops():
    # window 0 starts at window 1; 2 is queued, 4 6 8 find no slot
    verdicts = [(1, 0), (0, 0), (2, 0), (0, 0), (4, 0), (0, 0), (8, 0), (0, 0), (16, 0)]
    swept, selector = run_policy(verdicts + [(0, 0)] * 30)
    assert swept == [0, 2]
    assert selector.drops == 3
    starts = [cycle for _, cycle in selector.swept]
    assert starts[1] - starts[0] == am.SWEEP_CYCLES


def test_queued_window_frees_its_slot():
    # a survivor two sweeps later is taken again
    verdicts = [(1, 0), (0, 0)] + [(0, 0)] * 20 + [(2, 0), (0, 0)] + [(0, 0)] * 20
    swept, _ = run_policy(verdicts)
    assert swept == [0, 22]


class DiagonalResults:
    """Stand-in for WindowResults with given diagonal distances, each a number for lane 0 or a list by lane."""

    def __init__(self, distances):
        self.diagonal = np.full((2, 100, am.NUM_LANES), 9999, dtype=np.int64)
        for n, distance in distances.items():
            by_lane = distance if isinstance(distance, list) else [distance]
            self.diagonal[:, n, :len(by_lane)] = by_lane

    def index(self, end_sample):
        return end_sample


def run_ties(distances, banks=None, mask=1):
    """Windows of the table survive with the mask and key 0, the rest fail; every lane of the mask is alive early."""
    selector = am.Selector(results=DiagonalResults(distances))
    for n in range(60):
        window_mask = mask if n in distances else 0
        bank = banks.get(n, 0) if banks else 0
        selector.verdict(n, window_mask, 0, bank, True, window_mask)
    return selector.finish(), selector


def test_equal_keys_take_the_smaller_diagonal_distance():
    swept, _ = run_ties({10: 70, 11: 40, 12: 0, 13: 55, 14: 90})
    assert swept == [12]


def test_equal_keys_keep_the_first_without_a_better_distance():
    swept, _ = run_ties({10: 5, 11: 40, 12: 60, 13: 55})
    assert swept == [10]


def test_bounds_of_two_banks_are_not_compared():
    swept, selector = run_ties({10: 70, 11: 0}, banks={11: 1})
    assert swept == [10, 11]
    assert selector.drops == 0


def test_an_exact_lane_of_the_mask_decides_equal_keys():
    # lane 3, the lowest alive, is closest to window 13, and lane 4 holds an exact copy of window 14
    swept, _ = run_ties({10: [0, 0, 0, 379, 400], 11: [0, 0, 0, 241, 300], 12: [0, 0, 0, 97, 200],
                         13: [0, 0, 0, 12, 100], 14: [0, 0, 0, 111, 0]}, mask=0b11000)
    assert swept == [14]


def test_an_exact_held_window_stays():
    swept, _ = run_ties({10: [0, 0, 0, 379, 400], 11: [0, 0, 0, 241, 0], 12: [0, 0, 0, 97, 200],
                         13: [0, 0, 0, 12, 100]}, mask=0b11000)
    assert swept == [11]


def test_the_smallest_distance_over_the_mask_decides():
    swept, _ = run_ties({10: [0, 0, 0, 379, 40], 11: [0, 0, 0, 241, 30], 12: [0, 0, 0, 97, 20]}, mask=0b11000)
    assert swept == [12]
    # lane 3, the lower one, is closest to window 10, and lane 4 is closer still to window 11
    swept, _ = run_ties({10: [0, 0, 0, 13, 60], 11: [0, 0, 0, 30, 3], 12: [0, 0, 0, 41, 17]}, mask=0b11000)
    assert swept == [11]


def test_distances_keep_their_order_over_their_whole_range():
    # sums of 127 and more still decide, up to the largest a window can give
    largest = am.WINDOW * ((1 << 16) - 1 >> am.DIAGONAL_SHIFT)
    assert largest == 65408 < am.NO_DISTANCE
    swept, _ = run_ties({10: [312], 11: [167], 12: [128], 13: [140]})
    assert swept == [12]
    swept, _ = run_ties({10: [largest], 11: [largest - 1]})
    assert swept == [11]
    swept, _ = run_ties({10: [170], 11: [170]})
    assert swept == [10]


def test_a_lane_alive_outside_the_mask_is_not_measured():
    # lane 0 is alive at the end of every pass but in no mask; lane 2 decides
    def run(distances):
        selector = am.Selector(results=DiagonalResults(distances))
        for n in range(40):
            mask = 0b100 if n in distances else 0
            selector.verdict(n, mask, 0, 0, True, 0b101 if n in distances else 0)
        return selector.finish()

    assert run({10: [0, 0, 40], 11: [30, 0, 2], 12: [0, 0, 35]}) == [11]
    assert run({10: [5, 0, 40], 11: [0, 0, 41]}) == [10]


def test_a_lane_outside_the_mask_does_not_decide():
    swept, _ = run_ties({10: [0, 50, 0, 0], 11: [0, 60, 0, 40]}, mask=0b0010)
    assert swept == [10]


def test_a_window_is_inexact_only_where_every_lane_of_the_mask_was_checked():
    # lane 1 of the mask is never checked: the distance on lane 0 does not decide, an exact lane 0 does
    def run(distances):
        selector = am.Selector(results=DiagonalResults(distances))
        for n in range(40):
            mask = 0b11 if n in distances else 0
            selector.verdict(n, mask, 0, 0, True, 0b01 if n in distances else 0)
        return selector.finish()

    assert run({10: [70, 70], 11: [60, 0], 12: [50, 0]}) == [10]
    assert run({10: [70, 70], 11: [0, 9], 12: [50, 0]}) == [11]


def test_lanes_eight_and_nine_of_a_ten_lane_core():
    am.set_lanes(10)
    try:
        assert am.reset_value("LANES") == 10
        for lane in (8, 9):
            distances = {10: [99] * 10, 11: [99] * 10, 12: [99] * 10}
            distances[11][lane] = 0
            swept, _ = run_ties(distances, mask=1 << lane)
            assert swept == [11]
            distances = {10: [50] * 10, 11: [40] * 10, 12: [45] * 10}
            swept, _ = run_ties(distances, mask=1 << lane)
            assert swept == [11]
    finally:
        am.set_lanes(6)
    assert am.NUM_LANES == 6 and am.reset_value("LANES") == 6
    with pytest.raises(ValueError):
        am.set_lanes(7)
