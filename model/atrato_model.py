import math

import numpy as np

NUM_LANES = 6
PAIRS = NUM_LANES // 2
WINDOW = 128
BAND = 6
COLUMNS = 2 * BAND + 1
INF = (1 << 24) - 1
SWEEP_CYCLES = WINDOW * COLUMNS
EARLY_ELEMENTS = 124        # elements in a screen lane's bound at its pass's last element
DIAGONAL_SHIFT = 7          # |c - q| >> 7 is 0 exactly where the cell cost is 0
NO_DISTANCE = 0xFFFF        # diagonal distance of a window with no measured lane; a sum is at most 128 x 511
Z_MIN = -32768
Z_MAX = 32767


# FIXED-POINT HELPERS

def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def shift_for(variance):
    """Largest m with variance * 4^m < 2^36."""
    m = 0
    while variance << (2 * (m + 1)) < (1 << 36):
        m += 1
    return m


def reciprocal_root(variance):
    """Return (m, s, R) for a non-flat variance."""
    m = shift_for(variance)
    s = math.isqrt(variance << (2 * m))
    return m, s, (1 << 34) // s


# NORMALIZER

def window_sums(window):
    s1 = sum(window)
    s2 = sum(x * x for x in window)
    return s1, s2


def is_flat(variance, floor):
    return variance <= max(floor, 1)


def normalize(window, floor=1):
    """z values of one 128-sample window, oldest first, or None when flat."""
    assert len(window) == WINDOW
    s1, s2 = window_sums(window)
    variance = WINDOW * s2 - s1 * s1
    if is_flat(variance, floor):
        return None
    m, _, r = reciprocal_root(variance)
    return [clamp(((WINDOW * x - s1) * r) >> (23 - m), Z_MIN, Z_MAX) for x in window]


def normalize_stream(samples, floor=1):
    """z of every window n >= 127 of a stream that starts with a fill phase.

    Returns (z, flat): z has one row per window (row n - 127), flat rows are 0.
    """
    x = np.asarray(samples, dtype=np.int64)
    count = len(x) - WINDOW + 1
    if count <= 0:
        return np.zeros((0, WINDOW), dtype=np.int64), np.zeros(0, dtype=bool)
    rows = np.lib.stride_tricks.sliding_window_view(x, WINDOW)
    s1 = rows.sum(axis=1)
    s2 = (rows * rows).sum(axis=1)
    variance = WINDOW * s2 - s1 * s1
    flat = variance <= max(floor, 1)
    z = np.zeros((count, WINDOW), dtype=np.int64)
    for n in np.nonzero(~flat)[0]:
        m, _, r = reciprocal_root(int(variance[n]))
        numer = WINDOW * rows[n] - s1[n]
        z[n] = np.clip((numer * r) >> (23 - m), Z_MIN, Z_MAX)
    return z, flat


# ENVELOPE AND SCREENING

def envelope(query):
    upper = []
    lower = []
    for i in range(WINDOW):
        span = query[max(0, i - BAND):min(WINDOW - 1, i + BAND) + 1]
        upper.append(max(span))
        lower.append(min(span))
    return upper, lower


def lower_bound(z, upper, lower):
    total = 0
    for i in range(WINDOW):
        d = max(z[i] - upper[i], lower[i] - z[i], 0)
        total = min(INF, total + ((d * d) >> 14))
    return total


def early_bound_batch(z, upper, lower, elements=EARLY_ELEMENTS):
    """LB over the first elements of each row, as the screen lanes hold it at a pass's last element."""
    z = np.asarray(z, dtype=np.int64)[:, :elements]
    d = np.maximum(np.maximum(z - np.asarray(upper)[:elements], np.asarray(lower)[:elements] - z), 0)
    return np.minimum(((d * d) >> 14).sum(axis=1), INF)


def diagonal_distance_batch(z, query):
    """Sum of |c_i - q_i| >> 7 over the window, the tie-break of the candidate queue."""
    z = np.asarray(z, dtype=np.int64)
    return (np.abs(z - np.asarray(query)) >> DIAGONAL_SHIFT).sum(axis=1)


def lower_bound_batch(z, upper, lower):
    """LB of every row of z (windows x 128) against one envelope."""
    z = np.asarray(z, dtype=np.int64)
    d = np.maximum(np.maximum(z - np.asarray(upper), np.asarray(lower) - z), 0)
    return np.minimum(((d * d) >> 14).sum(axis=1), INF)


# DTW

def dtw_reference(c, q):
    """Full-matrix DTW, written straight from the recurrence."""
    cells = {}

    def value(i, j):
        if i == -1 and j == -1:
            return 0
        if i < 0 or j < 0 or j >= WINDOW or abs(i - j) > BAND:
            return INF
        return cells[(i, j)]

    for i in range(WINDOW):
        for j in range(i - BAND, i + BAND + 1):
            if j < 0 or j >= WINDOW:
                continue
            cost = ((c[i] - q[j]) ** 2) >> 14
            best = min(value(i, j - 1), value(i - 1, j - 1), value(i - 1, j))
            cells[(i, j)] = min(INF, cost + best)
    return cells[(WINDOW - 1, WINDOW - 1)]


def dtw_batch(c, q):
    """D(127, 127) for rows of c against rows of q, swept as the lanes do."""
    c = np.atleast_2d(np.asarray(c, dtype=np.int64))
    q = np.atleast_2d(np.asarray(q, dtype=np.int64))
    batch = max(len(c), len(q))
    c = np.broadcast_to(c, (batch, WINDOW))
    q = np.broadcast_to(q, (batch, WINDOW))
    previous = np.full((batch, COLUMNS + 1), INF, dtype=np.int64)
    previous[:, BAND] = 0
    for i in range(WINDOW):
        row = np.full((batch, COLUMNS + 1), INF, dtype=np.int64)
        left = np.full(batch, INF, dtype=np.int64)
        for k in range(COLUMNS):
            j = i - BAND + k
            if 0 <= j < WINDOW:
                cost = ((c[:, i] - q[:, j]) ** 2) >> 14
                best = np.minimum(left, np.minimum(previous[:, k], previous[:, k + 1]))
                left = np.minimum(INF, cost + best)
            else:
                left = np.full(batch, INF, dtype=np.int64)
            row[:, k] = left
        previous = row
    return previous[:, BAND]


# REGISTERS

STATUS_IDLE = 0x01
STATUS_MATCH = 0x02
STATUS_REFUSED = 0x04
STATUS_FILL = 0x08
STATUS_MBIST = 0x10
STATUS_OVERRUN = 0x20

# name: (address, bytes, value read in the first frame after rst_n)
REGISTERS = {
    "CTRL": (0x0000, 1, 0x02),
    "STATUS": (0x0001, 1, STATUS_IDLE | STATUS_FILL),
    "ID": (0x0002, 1, 0xD7),
    "LANES": (0x0003, 1, NUM_LANES),
    "FLOOR": (0x0004, 4, 1),
    "OVERRUNS": (0x0010, 2, 0),
    "CAND_DROPS": (0x0012, 2, 0),
    "REC_DROPS": (0x0014, 2, 0),
    "CANDIDATES": (0x0016, 2, 0),
    "FLAT_WINDOWS": (0x0018, 2, 0),
    "SAMPLE_INDEX": (0x001C, 4, 0),
}
THRESH_RESET = 0


def set_lanes(count):
    """Model a core of count lanes, which must be even and within 6 to 10."""
    global NUM_LANES, PAIRS
    if count % 2 or not 6 <= count <= 10:
        raise ValueError("NUM_LANES %d is not an even count within 6 to 10" % count)
    NUM_LANES = count
    PAIRS = count // 2
    REGISTERS["LANES"] = (0x0003, 1, count)


def reset_value(name):
    return REGISTERS[name][2]


def in_fill_phase(samples_taken):
    """STATUS.fill after this many samples since rst_n, CTRL.clear or self-test exit."""
    return samples_taken < WINDOW


# RECORDS

def make_record(lane, bank, distance, end_sample):
    return (lane << 60) | (bank << 59) | (distance << 32) | (end_sample & 0xFFFFFFFF)


def split_record(record):
    return {
        "lane": (record >> 60) & 0xF,
        "bank": (record >> 59) & 1,
        "zero": (record >> 56) & 0x7,
        "distance": (record >> 32) & 0xFFFFFF,
        "end": record & 0xFFFFFFFF,
    }


# QUERY SETS AND MEMORY IMAGES

class QuerySet:
    """Queries, envelopes and thresholds of both banks."""

    def __init__(self):
        self.query = np.zeros((2, NUM_LANES, WINDOW), dtype=np.int64)
        self.upper = np.zeros((2, NUM_LANES, WINDOW), dtype=np.int64)
        self.lower = np.zeros((2, NUM_LANES, WINDOW), dtype=np.int64)
        self.threshold = np.zeros((2, NUM_LANES), dtype=np.int64)

    def set_query(self, bank, lane, query, upper=None, lower=None):
        query = [int(v) for v in query]
        if upper is None:
            upper, lower = envelope(query)
        self.query[bank, lane] = query
        self.upper[bank, lane] = upper
        self.lower[bank, lane] = lower

    def query_words(self, pair):
        """256 words of QUERY[pair], address {bank, i}."""
        words = []
        for bank in range(2):
            for i in range(WINDOW):
                low = int(self.query[bank, 2 * pair, i]) & 0xFFFF
                high = int(self.query[bank, 2 * pair + 1, i]) & 0xFFFF
                words.append(low | (high << 16))
        return words

    def envelope_words(self, pair):
        """256 words of ENV[pair], address {bank, i}."""
        words = []
        for bank in range(2):
            for i in range(WINDOW):
                word = 0
                for half, lane in enumerate((2 * pair, 2 * pair + 1)):
                    word |= (int(self.upper[bank, lane, i]) & 0xFFFF) << (32 * half)
                    word |= (int(self.lower[bank, lane, i]) & 0xFFFF) << (32 * half + 16)
                words.append(word)
        return words


# WINDOW RESULTS

class WindowResults:
    """Screening and DTW results of every window of one stream, both banks."""

    def __init__(self, samples, queries, floor=1, prune=True, banks=(0, 1), dtw=True):
        self.first = WINDOW - 1
        self.z, self.flat = normalize_stream(samples, floor)
        count = len(self.z)
        self.bound = np.full((2, count, NUM_LANES), INF, dtype=np.int64)
        self.distance = np.full((2, count, NUM_LANES), INF, dtype=np.int64)
        self.mask = np.zeros((2, count), dtype=np.int64)
        self.key = np.full((2, count), INF, dtype=np.int64)
        self.early = np.zeros((2, count), dtype=np.int64)
        self.diagonal = np.zeros((2, count, NUM_LANES), dtype=np.int64)
        live = np.nonzero(~self.flat)[0]
        for bank in banks:
            for lane in range(NUM_LANES):
                if len(live) == 0:
                    continue
                zl = self.z[live]
                self.bound[bank, live, lane] = lower_bound_batch(
                    zl, queries.upper[bank, lane], queries.lower[bank, lane])
                if dtw:
                    self.distance[bank, live, lane] = dtw_batch(zl, queries.query[bank, lane])
                early = early_bound_batch(zl, queries.upper[bank, lane], queries.lower[bank, lane])
                alive = (early <= queries.threshold[bank, lane]) | (not prune)
                self.early[bank, live] |= alive.astype(np.int64) << lane
            if len(self.z):
                for lane in range(NUM_LANES):
                    self.diagonal[bank, :, lane] = diagonal_distance_batch(self.z, queries.query[bank, lane])
            for n in live:
                mask = 0
                for lane in range(NUM_LANES):
                    if not prune or self.bound[bank, n, lane] <= queries.threshold[bank, lane]:
                        mask |= 1 << lane
                self.mask[bank, n] = mask
                if mask:
                    self.key[bank, n] = min(int(self.bound[bank, n, lane])
                                            for lane in range(NUM_LANES) if mask >> lane & 1)
        self.queries = queries

    def index(self, end_sample):
        return end_sample - self.first

    def records(self, end_sample, bank, mask=None):
        """Records made when window end_sample is swept in bank."""
        n = self.index(end_sample)
        if mask is None:
            mask = int(self.mask[bank, n])
        out = []
        for lane in range(NUM_LANES):
            distance = int(self.distance[bank, n, lane])
            if mask >> lane & 1 and distance <= self.queries.threshold[bank, lane]:
                out.append(make_record(lane, bank, distance, end_sample))
        return out


# CANDIDATE SELECTION

class Selector:
    """Queue policy at window granularity.

    Every window gives one verdict, in order: a mask and key for a survivor,
    a mask of 0 for a window that failed or was not screened. Window n's
    verdict is at n * period core cycles, a sweep takes SWEEP_CYCLES, and a
    window is written into the queue at slot_offset cycles after the verdict
    of the window before it. A pass spans the pass_span cycles before its
    verdict. With results, survivors of equal key are told apart, in a pass
    with the DTW lanes idle throughout, by the smallest diagonal distance
    over the lanes of the mask alive at the end of the pass before
    (NO_DISTANCE where there is none). A window replaces the held one if its distance is
    smaller and either it is 0 or every lane of the mask was measured for
    the held window.
    """

    def __init__(self, period=133.32, slot_offset=20.0, results=None, pass_span=(140.0, 2.0), margin=14.0):
        self.period = period
        self.slot_offset = slot_offset
        self.results = results
        self.pass_span = pass_span
        self.margin = margin
        self.held = None          # dict: n, mask, key, bank, distance and complete
        self.run_first = None
        self.queued = []          # windows waiting, at most one
        self.sweep_end = None     # cycle at which the current sweep ends
        self.sweeping = None
        self.swept = []           # (n, start cycle)
        self.swept_banks = {}
        self.drops = 0
        self.ambiguous = []
        self.last_early = 0       # lanes alive at the end of the last pass
        self.last_pass = None     # (n, found a slot) of the last pass

    def _start(self, window, cycle):
        self.sweeping = window
        self.sweep_end = cycle + SWEEP_CYCLES
        self.swept.append((window["n"], cycle))
        self.swept_banks[window["n"]] = window["bank"]

    def _advance(self, cycle):
        while self.sweep_end is not None and self.sweep_end <= cycle:
            end = self.sweep_end
            self.sweeping = None
            self.sweep_end = None
            if self.queued:
                self._start(self.queued.pop(0), end)

    def _busy(self):
        return self.sweeping is not None

    def _slots_used(self):
        return (self.held is not None) + len(self.queued) + (self.sweeping is not None)

    def _sweeps_in(self, low, high):
        for n, start in self.swept:
            if start < high and start + SWEEP_CYCLES > low:
                return True
        return False

    def _pass_distances(self, n, bank, cycle):
        """(lanes measured, distances of n, distances of the last pass's window, doubtful) of the pass of window n."""
        if self.results is None or not self.last_early:
            return None
        early, late = self.pass_span
        idle = not self._sweeps_in(cycle - early, cycle - late)
        wide = not self._sweeps_in(cycle - early - self.margin, cycle - late + self.margin)
        narrow = not self._sweeps_in(cycle - early + self.margin, cycle - late - self.margin)
        doubtful = wide != narrow
        if not idle:
            return None, None, None, doubtful
        lanes = self.last_early
        r = self.results
        own = [int(value) for value in r.diagonal[bank, r.index(n)]]
        previous = None
        if self.last_pass is not None and self.last_pass[1]:
            previous = [int(value) for value in r.diagonal[bank, r.index(self.last_pass[0])]]
        return lanes, own, previous, doubtful

    @staticmethod
    def _measure(distances, mask, lanes):
        """(smallest distance over the measured lanes of the mask, every lane of it measured)."""
        if distances is None or lanes is None:
            return NO_DISTANCE, False
        measured = [distances[lane] for lane in range(len(distances)) if (mask & lanes) >> lane & 1]
        return min(measured, default=NO_DISTANCE), mask & ~lanes == 0

    def verdict(self, n, mask, key, bank=0, screened=False, early=0):
        cycle = n * self.period
        slot_cycle = cycle - self.period + self.slot_offset
        self._advance(slot_cycle)
        if self.sweep_end is not None and abs(self.sweep_end - slot_cycle) < self.period / 4:
            self.ambiguous.append((n, "slot close to the end of a sweep"))
        free = self._slots_used() < 2
        distances = self._pass_distances(n, bank, cycle) if screened else None
        self._advance(cycle)
        window = {"n": n, "mask": mask, "key": key, "bank": bank, "distance": NO_DISTANCE, "complete": False}
        if not self._busy():
            self._idle_verdict(window, cycle, free, distances)
        elif mask:
            if free:
                self.queued.append(window)
            else:
                self.drops += 1
        if screened:
            self.last_early = early
            self.last_pass = (n, free)

    def _idle_verdict(self, window, cycle, free, distances):
        n, mask, key = window["n"], window["mask"], window["key"]
        lanes = own = previous = None
        doubtful = False
        if distances is not None:
            lanes, own, previous, doubtful = distances
        window["distance"], window["complete"] = self._measure(own, mask, lanes)
        if not mask:
            if self.held is not None:
                self._start(self.held, cycle)
                self.held = None
            return
        if not free:
            self.drops += 1
            return
        held = self.held
        if held is None:
            self.held = window
            self.run_first = n
        elif held["mask"] == mask and held["bank"] == window["bank"]:
            follows = previous is not None and self.last_pass is not None and self.last_pass[0] == held["n"]
            if follows:
                held_distance, held_complete = self._measure(previous, mask, lanes)
            else:
                held_distance, held_complete = held["distance"], held["complete"]
            better = key < held["key"]
            if key == held["key"]:
                if doubtful:
                    self.ambiguous.append((n, "equal keys in a pass close to a sweep"))
                better = window["distance"] < held_distance and (held_complete or window["distance"] == 0)
            if n == self.run_first + BAND and better:
                self.ambiguous.append((n, "replacement by the last window of a run"))
            if better:
                self.held = window
            elif follows:
                held["distance"], held["complete"] = held_distance, held_complete
            self.drops += 1
        else:
            self._start(self.held, cycle)
            self.held = None
            self.queued.append(window)
            return
        if self.held is not None and n >= self.run_first + BAND:
            self._start(self.held, cycle)
            self.held = None

    def finish(self):
        if self.held is not None and not self._busy():
            self._start(self.held, self.run_first * self.period)
            self.held = None
        while self.sweep_end is not None:
            self._advance(self.sweep_end)
        return [n for n, _ in self.swept]


def select(results, bank, windows, period=133.32, slot_offset=20.0, screened=None, bank_of=None):
    """Swept windows for the given window numbers, with the selector's drops.

    bank_of, where given, gives the bank of each window's pass instead of bank;
    selector.swept_banks holds the bank of each swept window.
    """
    selector = Selector(period, slot_offset, results)
    for end_sample in windows:
        n = results.index(end_sample)
        window_bank = bank if bank_of is None else bank_of(end_sample)
        on = (screened is None or screened(end_sample)) and not results.flat[n]
        mask = int(results.mask[window_bank, n]) if on else 0
        selector.verdict(end_sample, mask, int(results.key[window_bank, n]), window_bank, on,
                         int(results.early[window_bank, n]))
    swept = selector.finish()
    return swept, selector
