# ==============================================================================
# test_model.py
# Unit tests of the reference model
# ==============================================================================

import pathlib
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ctx_model as model  # noqa: E402


# ------------------------------------------------------------------------------
# Cycle table
# ------------------------------------------------------------------------------

def test_cycle_table_base():
    assert model.cycle_table(False) == [39936, 56320, 56320, 56320]
    assert sum(model.cycle_table(False)) == 208896


def test_cycle_table_without_preaccumulation():
    assert model.cycle_table(False, preaccumulate=False) == [39936, 48128, 56320, 64512]
    assert sum(model.cycle_table(False, preaccumulate=False)) == 208896


def test_cycle_table_lrp():
    assert model.cycle_table(True) == [56320, 72704, 72704, 72704]
    assert sum(model.cycle_table(True)) == 274432


@pytest.mark.parametrize("lrp", [False, True])
def test_cycle_table_margin(lrp):
    limit = model.SLICE_LIMIT[lrp]
    assert max(model.cycle_table(lrp)) <= 0.97 * limit


def test_absent_neighbors_per_pass():
    absent = sum(4 - len(model.neighbors(p)) for p in model.NON_ANCHORS)
    assert absent == 32
    assert all(len(model.neighbors(p)) >= 2 for p in range(model.POSITIONS))


# ------------------------------------------------------------------------------
# Requantization
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("a, n, expected", [
    (5, 0, 5),
    (-7, 0, -7),
    (1, 1, 1),
    (-1, 1, 0),
    (3, 1, 2),
    (-3, 1, -1),
    (6, 2, 2),
    (-6, 2, -1),
    (-10, 2, -2),
    (1 << 22, 22, 1),
    (1 << 22, 23, 1),
    (1 << 22, 24, 0),
    (-(1 << 22), 23, 0),
    (-(1 << 22) - 1, 23, -1),
    (-(1 << 22), 31, 0),
    (1 << 30, 31, 1),
    ((1 << 30) - 1, 31, 0),
    (-(1 << 30), 31, 0),
    (-(1 << 30) - 1, 31, -1),
])
def test_rq(a, n, expected):
    assert model.rq(a, n) == expected
    assert model.rq(np.int64(a), n) == expected


def test_rq_rejects_bad_shift():
    with pytest.raises(ValueError):
        model.rq(1, 32)


def test_requant_saturation():
    assert model.clamp(model.rq(255, 1), 0, 127) == 127
    assert model.clamp(model.rq(-1, 0), 0, 127) == 0
    assert model.clamp(model.rq(257, 1), -128, 127) == 127
    assert model.clamp(model.rq(-257, 1), -128, 127) == -128
    assert model.clamp(model.rq(-256, 1), -128, 127) == -128
    assert model.clamp(model.rq(127, 1), 0, 63) == 63
    assert model.clamp(model.rq(125, 1), 0, 63) == 63
    assert model.clamp(model.rq(124, 1), 0, 63) == 62


def test_shift_register_fields():
    shifts = model.Shifts(hidden=3, mean=31, scale=0, lrp=17)
    assert shifts.register() == 0x11001F03
    assert model.Shifts.from_register(0xFFFFFFFF) == model.Shifts(31, 31, 31, 31)


# ------------------------------------------------------------------------------
# Half-tanh
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("m, expected", [
    (0, 0), (1, 0), (2, 1), (15, 7), (16, 8),
    (17, 8), (19, 8), (20, 9), (32, 12),
    (33, 12), (39, 12), (40, 13), (64, 16),
    (65, 16), (100, 16), (128, 16),
])
def test_half_tanh(m, expected):
    assert model.half_tanh(m) == expected


def test_half_tanh_shape():
    m = np.arange(129)
    ht = model.half_tanh(m)
    assert np.all(np.diff(ht) >= 0)
    assert np.max(np.abs(ht - 16 * np.tanh(m / 32))) < 2.5


@pytest.mark.parametrize("v, expected", [(-128, -16), (-1, 0), (-2, -1), (0, 0), (127, 16), (-33, -12)])
def test_lrp_correction(v, expected):
    assert model.lrp_correction(v) == expected


# ------------------------------------------------------------------------------
# Scratch map
# ------------------------------------------------------------------------------

def all_scratch_words():
    return [model.scratch_location(n, k) for n in range(128) for k in range(3)]


def test_scratch_words_distinct():
    words = all_scratch_words()
    assert len(set(words)) == 384


def test_scratch_avoids_weights():
    free_from = {"bank0": 160, "bank1": 192, "bank2": 224}
    for memory, word in all_scratch_words():
        assert 0 <= word < 256
        if memory != "plane3":
            assert word >= free_from[memory]
    banks = [w for w in all_scratch_words() if w[0] != "plane3"]
    assert len(banks) == 192


def test_scratch_plane3_layout():
    assert model.scratch_location(0, 0) == ("plane3", model.NON_ANCHORS[0])
    assert model.scratch_location(42, 1) == ("plane3", model.NON_ANCHORS[127])
    assert model.scratch_location(42, 2) == ("plane3", model.ANCHORS[64])
    assert model.scratch_location(63, 2) == ("plane3", model.ANCHORS[127])
    assert model.scratch_location(64, 0) == ("bank0", 160)
    assert model.scratch_location(127, 2) == ("bank2", 255)


def test_scratch_no_overwrite():
    assert model.scratch_overwrites() == []


def test_scratch_overwrite_is_detected():
    events = model.scratch_events()
    early = ("write", model.scratch_location(0, 0))
    assert model.scratch_overwrites([early] + events) == [model.scratch_location(0, 0)]


# ------------------------------------------------------------------------------
# Pre-accumulation
# ------------------------------------------------------------------------------

def test_scratch_packing_round_trip():
    rng = np.random.default_rng(1)
    sums = rng.integers(-(1 << 21), 1 << 21, 32)
    sums[0] = -(1 << 21)
    sums[31] = (1 << 21) - 1
    assert np.array_equal(model.unpack_scratch(model.pack_scratch(sums)), sums)
    assert all(word < (1 << 256) for word in model.pack_scratch(sums))


def test_preaccumulated_sums_match():
    rng = np.random.default_rng(2)
    weights = model.WeightSet(
        [rng.integers(-128, 128, (model.layer1_inputs(s), 32)) for s in range(4)],
        [rng.integers(-128, 128, (32, 32)) for _ in range(4)],
        [rng.integers(-128, 128, (32, 32)) for _ in range(4)],
        [rng.integers(-128, 128, (64, 32)) for _ in range(4)])
    hyper = rng.integers(-128, 128, (256, 32))
    symbols = rng.integers(-128, 128, (1024, 32))
    result = model.decode_tile(weights, model.Shifts(9, 9, 9, 9), hyper, symbols, False)
    planes = result.planes
    for n, q in enumerate(model.ANCHORS):
        rest = model.layer1_vector(3, q, hyper, planes)[64:] @ weights.layer1[3][64:]
        total = result.positions[3 * 256 + n].layer1_sum
        assert np.array_equal(result.preaccumulated[q] + rest, total)


def test_full_scale_sums_fit():
    worst = 256 * 128 * 128
    assert worst == 1 << 22
    assert worst < (1 << 23)
    assert 64 * 128 * 128 < (1 << (model.SCRATCH_BITS - 1))


# ------------------------------------------------------------------------------
# Weight map and beats
# ------------------------------------------------------------------------------

def test_weight_set_size():
    assert model.weight_set_words(False) == 1088
    assert model.weight_set_words(True) == 1344


def test_weight_beats():
    layer1 = [np.zeros((model.layer1_inputs(s), 32), dtype=np.int64) for s in range(4)]
    layer1[0][0] = np.arange(32) - 16
    mean = [np.zeros((32, 32), dtype=np.int64) for _ in range(4)]
    scale = [np.zeros((32, 32), dtype=np.int64) for _ in range(4)]
    scale[1][2] = np.full(32, -1)
    lrp = [np.zeros((64, 32), dtype=np.int64) for _ in range(4)]
    weights = model.WeightSet(layer1, mean, scale, lrp)
    beats = weights.load_beats(lrp=False)
    assert len(beats) == 4 * 1088
    assert beats[0] == 0xF7F6F5F4F3F2F1F0
    assert beats[3] == 0x0F0E0D0C0B0A0908
    word = 160 + 192 + 224 + 256 + 64 + 32 + 2
    assert beats[4 * word] == (1 << 64) - 1
    assert len(weights.load_beats(lrp=True)) == 4 * 1344


def test_decode_order():
    assert model.DECODE_ORDER[0] == 0 and model.DECODE_ORDER[127] == 255
    assert model.DECODE_ORDER[128] == 1 and model.DECODE_ORDER[255] == 254
    assert len(set(model.DECODE_ORDER)) == 256


# ------------------------------------------------------------------------------
# Generated cases
# ------------------------------------------------------------------------------

def test_cases_up_to_date():
    result = subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
