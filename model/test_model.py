# DMVR reference model tests

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dmvr_model as model  # noqa: E402


def bowl(target):
    return lambda offset: (offset[0] - target[0]) ** 2 + 3 * (offset[1] - target[1]) ** 2


def assert_fit(negative, center, positive, expected):
    assert model.fit_axis(negative, center, positive) == expected


# Interpolation

def test_interpolation_half_sample():
    samples = [[100, 201], [302, 403]]
    assert model.interpolate(samples, 8, 8).tolist() == [[252]]


def test_interpolation_quarter_sample():
    samples = [[100, 201], [302, 403]]
    assert model.interpolate(samples, 4, 12).tolist() == [[277]]
    assert model.interpolate(samples, 0, 0).tolist() == [[100]]


# Costs

def test_mean_removed_sad_of_constant_difference():
    first = np.arange(64).reshape(8, 8) * 7 % 1024
    assert model.mean_removed_sad(first, first - 37) == 0
    assert model.sad(first, first - 37) == 64 * 37


def test_mean_rounds_toward_minus_infinity():
    # A - B = -1, -1, -1, -2 gives m = (-5 + 2) >>> 2 = -1, where a division toward zero would give 0
    first = np.array([0, 0, 0, 0])
    second = np.array([1, 1, 1, 2])
    assert model.mean_removed_sad(first, second) == 1


def test_costs_match_sample_loops():
    rng = np.random.default_rng(5)
    window0 = rng.integers(0, 1024, (32, 32))
    window1 = rng.integers(0, 1024, (32, 32))
    top = rng.integers(0, 1024, (4, 16))
    left = rng.integers(0, 1024, (16, 4))
    ox, oy, dx, dy = 8, 0, 3, -2

    # bilateral SAD of an 8x16 region, P indexed as P(x, y)
    expected = sum(abs(int(window0[10 + oy + dy + y, 10 + ox + dx + x])
                       - int(window1[10 + oy - dy + y, 10 + ox - dx + x]))
                   for x in range(8) for y in range(16))
    assert model.bilateral_cost(window0, window1, (ox, oy, 8, 16), (dx, dy), False) == expected

    # template SAD, top part of an 8-wide subblock at (8, 0) and left part of a subblock at (0, 8)
    expected = sum(abs(int(top[i, ox + x]) - int(window0[6 + dy + i, 10 + ox + dx + x]))
                   for i in range(4) for x in range(8))
    assert model.template_cost(window0, top, None, (ox, oy, 8, 16), (dx, dy), False) == expected
    expected = sum(abs(int(left[8 + y, j]) - int(window1[10 + 8 + dy + y, 6 + dx + j]))
                   for y in range(8) for j in range(4))
    assert model.template_cost(window1, None, left, (0, 8, 16, 8), (dx, dy), False) == expected


def test_template_parts_take_their_own_means():
    reference = np.tile(np.arange(32) * 5, (32, 1))
    top = reference[6:10, 10:26] + 40
    left = reference[10:26, 6:10] - 30
    assert model.template_cost(reference, top, left, (0, 0, 16, 16), (0, 0), True) == 0
    assert model.template_cost(reference, top, left, (0, 0, 16, 16), (0, 0), False) == 64 * 40 + 64 * 30


# Walks

def test_candidate_counts_at_caps():
    assert model.walk(bowl((9, 0)), (0, 0), 4).candidates == 17
    assert model.walk(bowl((9, 0)), (0, 0), 2).candidates == 11


def test_candidate_counts_on_ramp_content():
    window0 = np.tile(100 + 8 * np.arange(48), (48, 1))
    window1 = np.tile(100 + 8 * (np.arange(48) + 14), (48, 1))
    for cap, count in ((4, 17), (2, 11)):
        walked = model.walk(lambda offset: model.bilateral_cost(window0, window1, (0, 0, 32, 32), offset, False),
                            (0, 0), cap)
        assert (walked.candidates, walked.center, walked.moves) == (count, (cap, 0), cap)


def test_cap_zero_evaluates_first_round_only():
    walked = model.walk(bowl((3, 0)), (0, 0), 0)
    assert (walked.candidates, walked.center, walked.moves) == (5, (0, 0), 0)


def test_cap_move_ends_without_comparison():
    walked = model.walk(bowl((5, 0)), (0, 0), 1)
    assert walked.center == (1, 0)
    assert walked.candidates == 8
    assert walked.fraction == (0, 0)


def test_tie_order_and_strict_move():
    assert model.walk(lambda offset: 10 if offset == (0, 0) else 5, (0, 0), 1).center == (-1, 0)
    assert model.walk(lambda offset: 5 if offset[1] else 9 - abs(offset[0]), (0, 0), 1).center == (0, -1)
    assert model.walk(lambda offset: 7, (2, -3), 4).center == (2, -3)


def test_clip_stops_walk_at_six():
    walked = model.walk(bowl((9, 0)), (5, 0), 2)
    assert walked.center == (6, 0)
    assert max(abs(x) for x, _ in walked.costs) == 6
    assert walked.clipped
    assert walked.fraction[0] == 0


# Error-surface fit

def test_fit_linear_ramp_is_not_fitted():
    assert_fit(850, 800, 750, 0)


def test_fit_symmetric_parabola():
    assert_fit(900, 800, 900, 0)


def test_fit_asymmetric():
    # num = 100, den = 300: floor((1600 + 300) / 600) = 3, and 8 * 100 / 300 = 2.67 rounds to 3
    assert_fit(1000, 800, 900, 3)
    # num = 180, den = 220: floor((2880 + 220) / 440) = 7
    assert_fit(1000, 800, 820, 7)
    assert_fit(820, 800, 1000, -7)


def test_fit_detects_swapped_neighbors():
    assert_fit(900, 800, 1000, -3)
    with pytest.raises(AssertionError):
        assert_fit(900, 800, 1000, 3)


def test_fit_needs_both_neighbors_in_range():
    costs = {(6, 0): 10, (5, 0): 30, (6, 1): 40, (6, -1): 20}
    assert model.surface_fit(costs, (6, 0)) == (0, -4)


# Command words

def first(width_code, height_code, tag, top=1, left=1, mv0=(0, 0)):
    return (1 << 62 | width_code << 60 | height_code << 58 | top << 57 | left << 56 | tag << 40
            | (mv0[0] & model.MV_MASK) << 18 | (mv0[1] & model.MV_MASK))


def second(mv1=(0, 0)):
    return 2 << 62 | (mv1[0] & model.MV_MASK) << 18 | (mv1[1] & model.MV_MASK)


def config(pass_enable, cap1, cap2, cap3, mean_removed):
    return 3 << 62 | mean_removed << 10 | cap3 << 8 | cap2 << 6 | cap1 << 3 | pass_enable


def test_malformed_sequences():
    words = [0x0123456789ABCDEF,
             second(),
             first(2, 2, 0x1111), first(1, 0, 0x2222), second(),
             first(3, 1, 0x3333), second(),
             first(0, 0, 0x4444), second(),
             first(0, 1, 0x5555), config(0b001, 7, 3, 3, 0b000), 0x00FF, second(),
             first(2, 0, 0x6666), second()]
    blocks, outcomes = model.decode_commands(words)
    assert [block.tag for block in blocks] == [0x2222, 0x5555, 0x6666]
    assert (blocks[0].width, blocks[0].height) == (16, 8)
    assert blocks[1].config == model.RESET_CONFIG
    assert blocks[2].config == model.Config(0b001, 4, 2, 2, 0b000)
    assert outcomes[:2] == ["reserved", "second, no first"]
    assert outcomes.count("second, illegal shape") == 2


def test_beat_counts():
    block = model.Block(32, 32, True, True, 0, (0, 0), (0, 0))
    assert model.reference_beat_count(block) == 392
    assert model.neighbor_beat_counts(block) == (8, 8)
    small = model.Block(8, 16, True, True, 0, (0, 0), (0, 0), model.Config(pass_enable=0b011))
    assert model.reference_beat_count(small) == 132
    assert model.neighbor_beat_counts(small) == (0, 0)


# Records

def test_record_packing():
    expected = int(f"{1:018b}{2:018b}{3:018b}{(1 << 18) - 4:018b}{0xABCD:016b}{2:02b}1{0b101:03b}00", 2)
    assert model.pack_record((1, 2), (3, -4), 0xABCD, 2, True, 0b101) == expected


def test_record_vectors_wrap():
    block = model.Block(16, 16, False, False, 7, ((1 << 17) - 20, 0), ((1 << 18) - (1 << 17) + 20, 0))
    result = model.Result(center=(6, 0), offset0=(101, 0), offset1=(-101, 0), applied=0b011)
    record = model.unpack_record(model.block_records(block, [result])[0])
    assert model.signed(record["mv0"][0]) == -(1 << 17) + 81
    assert model.signed(record["mv1"][0]) == (1 << 17) - 81
    assert (record["last"], record["applied"], record["reserved"]) == (1, 0b011, 0)
