# ==============================================================================
# ctx_model.py
# Bit-exact reference model of Dimapur-CTX
# ==============================================================================

from dataclasses import dataclass, field

import numpy as np

SIDE = 16
POSITIONS = SIDE * SIDE
CHANNELS = 32
SLICES = 4
LANES = 32
HIDDEN_STEPS = 32
BANK_WORDS = 256
BEATS_PER_WORD = 4
SCRATCH_BITS = 22
SCRATCH_LANES_PER_WORD = 11
MEAN_QUEUE_DEPTH = 8
LATENT_QUEUE_DEPTH = 4

ID_BASE = 0x43545801
ID_LRP = 0x43545802

SLICE_LIMIT = {False: 60000, True: 75000}


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def rq(a, n):
    """Rounding arithmetic right shift, rounding half up."""
    if not 0 <= n <= 31:
        raise ValueError(f"shift {n} out of range")
    if n == 0:
        return a
    return (a + (1 << (n - 1))) >> n


def clamp(a, low, high):
    return np.minimum(np.maximum(a, low), high)


def half_tanh(m):
    """Piecewise-linear 16 tanh(m / 32) for 0 <= m <= 128."""
    m = np.asarray(m, dtype=np.int64)
    if np.any(m < 0) or np.any(m > 128):
        raise ValueError("half_tanh argument out of range")
    return np.where(m <= 16, m >> 1,
           np.where(m <= 32, 8 + ((m - 16) >> 2),
           np.where(m <= 64, 12 + ((m - 32) >> 3), 16)))


def lrp_correction(v):
    v = np.asarray(v, dtype=np.int64)
    return np.sign(v) * half_tanh(np.abs(v))


# ------------------------------------------------------------------------------
# Tile geometry and decode order
# ------------------------------------------------------------------------------

def position(x, y):
    return SIDE * y + x


def coordinates(p):
    return p % SIDE, p // SIDE


def is_anchor(p):
    x, y = coordinates(p)
    return (x + y) % 2 == 0


ANCHORS = [p for p in range(POSITIONS) if is_anchor(p)]
NON_ANCHORS = [p for p in range(POSITIONS) if not is_anchor(p)]
DECODE_ORDER = ANCHORS + NON_ANCHORS


def neighbors(p):
    """Present neighbors as (input group 0 to 3, position), in N, S, W, E order."""
    x, y = coordinates(p)
    found = []
    if y > 0:
        found.append((0, position(x, y - 1)))
    if y < SIDE - 1:
        found.append((1, position(x, y + 1)))
    if x > 0:
        found.append((2, position(x - 1, y)))
    if x < SIDE - 1:
        found.append((3, position(x + 1, y)))
    return found


def layer1_inputs(s):
    return 160 + 32 * s


# ------------------------------------------------------------------------------
# Shift register
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Shifts:
    hidden: int
    mean: int
    scale: int
    lrp: int

    def register(self):
        for value in (self.hidden, self.mean, self.scale, self.lrp):
            if not 0 <= value <= 31:
                raise ValueError("shift field out of range")
        return self.hidden | self.mean << 8 | self.scale << 16 | self.lrp << 24

    @staticmethod
    def from_register(word):
        return Shifts(word & 31, (word >> 8) & 31, (word >> 16) & 31,
                      (word >> 24) & 31)


# ------------------------------------------------------------------------------
# Weight set and weight map
# ------------------------------------------------------------------------------

@dataclass
class WeightSet:
    layer1: list          # [s] array (160 + 32 s, 32)
    mean: list            # [s] array (32, 32), rows k
    scale: list           # [s] array (32, 32), rows k
    lrp: list             # [s] array (64, 32)

    def check(self):
        for s in range(SLICES):
            assert self.layer1[s].shape == (layer1_inputs(s), LANES)
            assert self.mean[s].shape == (HIDDEN_STEPS, LANES)
            assert self.scale[s].shape == (HIDDEN_STEPS, LANES)
            assert self.lrp[s].shape == (2 * CHANNELS, LANES)
        for group in (self.layer1, self.mean, self.scale, self.lrp):
            for array in group:
                assert array.min() >= -128 and array.max() <= 127

    def banks(self):
        """Rows of every bank as (32,) arrays, None where the map leaves a word free."""
        banks = [[None] * BANK_WORDS for _ in range(6)]
        for s in range(SLICES):
            for i in range(layer1_inputs(s)):
                banks[s][i] = self.layer1[s][i]
            for k in range(HIDDEN_STEPS):
                banks[4][64 * s + k] = self.mean[s][k]
                banks[4][64 * s + 32 + k] = self.scale[s][k]
            for i in range(2 * CHANNELS):
                banks[5][64 * s + i] = self.lrp[s][i]
        return banks

    def load_words(self, lrp):
        """Words in weight-load order, as 256-bit integers."""
        banks = self.banks()
        words = []
        for bank in range(6 if lrp else 5):
            used = layer1_inputs(bank) if bank < 4 else BANK_WORDS
            words.extend(pack_bytes(banks[bank][a]) for a in range(used))
        return words

    def load_beats(self, lrp):
        mask = (1 << 64) - 1
        return [(word >> (64 * k)) & mask
                for word in self.load_words(lrp) for k in range(BEATS_PER_WORD)]


def weight_set_words(lrp):
    return sum(layer1_inputs(s) for s in range(SLICES)) + BANK_WORDS * (2 if lrp else 1)


# ------------------------------------------------------------------------------
# Beat packing
# ------------------------------------------------------------------------------

def pack_bytes(values):
    word = 0
    for c, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * c)
    return word


def unpack_bytes(word, count=32):
    values = [(word >> (8 * c)) & 0xFF for c in range(count)]
    return np.array([v - 256 if v >= 128 else v for v in values], dtype=np.int64)


def pack_indices(values):
    word = 0
    for c, value in enumerate(values):
        assert 0 <= value <= 63
        word |= int(value) << (6 * c)
    return word


# ------------------------------------------------------------------------------
# Decode of one tile
# ------------------------------------------------------------------------------

@dataclass
class PositionResult:
    slice: int
    p: int
    hidden: np.ndarray
    mean_sum: np.ndarray
    scale_sum: np.ndarray
    layer1_sum: np.ndarray
    means: np.ndarray
    indices: np.ndarray
    latents: np.ndarray


@dataclass
class TileResult:
    positions: list = field(default_factory=list)     # decode order
    index_beats: list = field(default_factory=list)   # [32] arrays, decode order
    latent_beats: list = field(default_factory=list)  # [32] arrays, send order
    lrp_sums: list = field(default_factory=list)
    lrp_values: list = field(default_factory=list)
    corrections: list = field(default_factory=list)
    planes: np.ndarray = None                         # final [slice][p][c]
    preaccumulated: dict = field(default_factory=dict)


def layer1_vector(s, p, hyper, planes):
    """Input vector of layer 1, with zeros at absent inputs."""
    vector = np.zeros(layer1_inputs(s), dtype=np.int64)
    vector[0:CHANNELS] = hyper[p]
    for t in range(s):
        vector[CHANNELS * (1 + t):CHANNELS * (2 + t)] = planes[t][p]
    if not is_anchor(p):
        base = CHANNELS * (1 + s)
        for group, q in neighbors(p):
            vector[base + CHANNELS * group:base + CHANNELS * (group + 1)] = planes[s][q]
    return vector


def decode_tile(weights, shifts, hyper, symbols, lrp):
    """Decode one tile.

    hyper is (256, 32), symbols is (1024, 32) in decode order.
    """
    hyper = np.asarray(hyper, dtype=np.int64)
    symbols = np.asarray(symbols, dtype=np.int64)
    assert hyper.shape == (POSITIONS, CHANNELS)
    assert symbols.shape == (SLICES * POSITIONS, CHANNELS)
    planes = np.zeros((SLICES, POSITIONS, CHANNELS), dtype=np.int64)
    result = TileResult()

    for s in range(SLICES):
        for n, p in enumerate(DECODE_ORDER):
            vector = layer1_vector(s, p, hyper, planes)
            layer1_sum = vector @ weights.layer1[s]
            assert np.all(np.abs(layer1_sum) < (1 << 23))
            hidden = clamp(rq(layer1_sum, shifts.hidden), 0, 127)
            mean_sum = hidden @ weights.mean[s]
            scale_sum = hidden @ weights.scale[s]
            means = clamp(rq(mean_sum, shifts.mean), -128, 127)
            indices = clamp(rq(scale_sum, shifts.scale), 0, 63)
            latents = clamp(symbols[POSITIONS * s + n] + means, -128, 127)
            planes[s][p] = latents
            result.positions.append(PositionResult(
                s, p, hidden, mean_sum, scale_sum, layer1_sum, means, indices, latents))
            result.index_beats.append(indices)
            if not lrp:
                result.latent_beats.append(latents)

        if lrp:
            stored = planes[s].copy()
            for p in range(POSITIONS):
                vector = np.concatenate([hyper[p], stored[p]])
                lrp_sum = vector @ weights.lrp[s]
                value = clamp(rq(lrp_sum, shifts.lrp), -128, 127)
                correction = lrp_correction(value)
                planes[s][p] = clamp(stored[p] + correction, -128, 127)
                result.lrp_sums.append(lrp_sum)
                result.lrp_values.append(value)
                result.corrections.append(correction)
                result.latent_beats.append(planes[s][p].copy())

        if s == 1:
            result.preaccumulated = preaccumulate(weights, hyper, planes[0])

    result.planes = planes
    return result


# ------------------------------------------------------------------------------
# Pre-accumulation
# ------------------------------------------------------------------------------

def preaccumulate(weights, hyper, plane0):
    """Partial sums of slice 3 over the hyperprior and slice 0, per anchor."""
    sums = {}
    for q in ANCHORS:
        vector = np.concatenate([hyper[q], plane0[q]])
        partial = vector @ weights.layer1[3][0:2 * CHANNELS]
        assert np.all(partial < (1 << (SCRATCH_BITS - 1)))
        assert np.all(partial >= -(1 << (SCRATCH_BITS - 1)))
        sums[q] = partial
    return sums


def pack_scratch(sums):
    """Three scratch words of one anchor, lane 11 k + m in bits 22 m + 21 to 22 m."""
    mask = (1 << SCRATCH_BITS) - 1
    words = []
    for k in range(3):
        word = 0
        for m in range(SCRATCH_LANES_PER_WORD):
            lane = SCRATCH_LANES_PER_WORD * k + m
            if lane < LANES:
                word |= (int(sums[lane]) & mask) << (SCRATCH_BITS * m)
        words.append(word)
    return words


def unpack_scratch(words):
    mask = (1 << SCRATCH_BITS) - 1
    sums = np.zeros(LANES, dtype=np.int64)
    for k, word in enumerate(words):
        for m in range(SCRATCH_LANES_PER_WORD):
            lane = SCRATCH_LANES_PER_WORD * k + m
            if lane < LANES:
                value = (word >> (SCRATCH_BITS * m)) & mask
                sums[lane] = value - (1 << SCRATCH_BITS) if value >> (SCRATCH_BITS - 1) else value
    return sums


def scratch_location(n, k):
    """Memory and word that hold word k of the n-th anchor's partial sums.

    The memory is "plane3" or "bank0" to "bank2".
    """
    if not (0 <= n < len(ANCHORS) and 0 <= k < 3):
        raise ValueError("anchor or word out of range")
    half = len(ANCHORS) // 2
    w = 3 * (n % half) + k
    if n < half:
        if w < 128:
            return "plane3", NON_ANCHORS[w]
        return "plane3", ANCHORS[half + w - 128]
    if w < 96:
        return "bank0", 160 + w
    if w < 160:
        return "bank1", 192 + w - 96
    return "bank2", 224 + w - 160


def scratch_events():
    """Accesses to scratch words during slice 3, earliest order allowed.

    Anchor n reads its three words when it starts. A plane-3 word is written
    no earlier than the start of the position that owns it, and a non-anchor
    is never started before every anchor has started.
    """
    events = []
    for n, p in enumerate(ANCHORS):
        for k in range(3):
            events.append(("read", scratch_location(n, k)))
        events.append(("write", ("plane3", p)))
    for p in NON_ANCHORS:
        events.append(("write", ("plane3", p)))
    return events


def scratch_overwrites(events=None):
    """Scratch words written in slice 3 before their read, as a list."""
    events = scratch_events() if events is None else events
    pending = {}
    for n in range(len(ANCHORS)):
        for k in range(3):
            pending[scratch_location(n, k)] = True
    lost = []
    for kind, word in events:
        if kind == "read":
            pending.pop(word, None)
        elif pending.get(word):
            lost.append(word)
    return lost


# ------------------------------------------------------------------------------
# Schedule
# ------------------------------------------------------------------------------

def anchor_steps(s):
    return 96 + 32 * s


def non_anchor_steps(s, p):
    return 224 + 32 * s - 32 * (4 - len(neighbors(p)))


def slice_steps(s, lrp, preaccumulate=True):
    """Cycle budget of one slice, both passes and the LRP pass."""
    steps = sum(anchor_steps(s) for _ in ANCHORS)
    steps += sum(non_anchor_steps(s, p) for p in NON_ANCHORS)
    if preaccumulate and s == 1:
        steps += 2 * CHANNELS * len(ANCHORS)
    if preaccumulate and s == 3:
        steps -= 2 * CHANNELS * len(ANCHORS)
    if lrp:
        steps += 2 * CHANNELS * POSITIONS
    return steps


def cycle_table(lrp, preaccumulate=True):
    return [slice_steps(s, lrp, preaccumulate) for s in range(SLICES)]
