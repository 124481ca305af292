# =============================================================================
# test_model.py
# Known-answer tests of the reference model
# =============================================================================

import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import scamander as model  # noqa: E402


def wrap16(value):
    return value % 65536


def signed16(value):
    value %= 65536
    return value - 65536 if value >= 32768 else value


# -----------------------------------------------------------------------------
# Error code
# -----------------------------------------------------------------------------

def test_ecc_corrects_every_single_error():
    generator = random.Random(11)
    for _ in range(200):
        data = generator.getrandbits(48)
        word = model.ecc_encode(data)
        assert model.ecc_decode(word) == (data, model.CLEAN)

        # Data and check bits, c[6] included
        for bit in range(55):
            assert model.ecc_decode(word ^ 1 << bit) == (data, model.CORRECTED), bit

        # The nine zero bits are not part of the code
        for bit in range(55, 64):
            assert model.ecc_decode(word ^ 1 << bit) == (data, model.CLEAN), bit


def test_ecc_flags_double_errors():
    generator = random.Random(12)
    for _ in range(200):
        data = generator.getrandbits(48)
        word = model.ecc_encode(data)
        first, second = generator.sample(range(55), 2)
        assert model.ecc_decode(word ^ 1 << first ^ 1 << second) == (0, model.UNCORRECTABLE)

    # Check bits alone: c[0] with c[6], and c[3] with c[5]
    word = model.ecc_encode(0x123456789ABC)
    assert model.ecc_decode(word ^ 1 << 48 ^ 1 << 54)[1] == model.UNCORRECTABLE
    assert model.ecc_decode(word ^ 1 << 51 ^ 1 << 53)[1] == model.UNCORRECTABLE

    # Odd error count with a syndrome past position 54: c[4], c[5] and d[3]
    assert model.ecc_decode(word ^ 1 << 52 ^ 1 << 53 ^ 1 << 3)[1] == model.UNCORRECTABLE


# -----------------------------------------------------------------------------
# Rotation
# -----------------------------------------------------------------------------

def test_cordic_within_four_lsb_of_exact_rotation():
    generator = random.Random(13)
    worst = 0
    tested = 0
    while tested < 5000:
        weight_i = generator.randint(-2047, 2047)
        weight_q = generator.randint(-2047, 2047)
        rotation = generator.randint(0, 65535)

        # Inputs whose rotation stays inside the 12-bit output range
        if math.hypot(weight_i, weight_q) > 2040:
            continue
        tested += 1

        angle = 2 * math.pi * rotation / 65536
        exact_i = weight_i * math.cos(angle) - weight_q * math.sin(angle)
        exact_q = weight_i * math.sin(angle) + weight_q * math.cos(angle)

        result_i, result_q = model.cordic_rotate(weight_i, weight_q, rotation)
        worst = max(worst, abs(result_i - exact_i), abs(result_q - exact_q))
    assert worst <= 4


def test_cordic_quarter_turns():
    # A quarter turn counter-clockwise takes (1000, 0) to (0, 1000)
    result_i, result_q = model.cordic_rotate(1000, 0, 16384)
    assert abs(result_i) <= 4 and abs(result_q - 1000) <= 4
    result_i, result_q = model.cordic_rotate(1000, 0, 32768)
    assert abs(result_i + 1000) <= 4 and abs(result_q) <= 4


# -----------------------------------------------------------------------------
# Doppler predictor
# -----------------------------------------------------------------------------

def test_rls_two_updates_give_the_line_through_both_points():
    generator = random.Random(14)
    for _ in range(300):
        k = generator.randint(1, 4)
        first_time = generator.randint(0, 65535)
        spacing = generator.randint(1, 1023)
        second_time = wrap16(first_time + spacing)
        first_phase = generator.randint(0, 65535)
        second_phase = generator.randint(0, 65535)

        predictor = model.Predictor()
        assert not predictor.update(first_time, first_phase, k)
        assert not predictor.update(second_time, second_phase, k)

        # Phase at the second point is exact
        assert predictor.a == second_phase << 16

        # Further along the line, within 2 LSB of a 16-bit phase
        step = signed16(second_phase - first_phase)
        for tau in (1, spacing // 2 + 1, spacing):
            predicted = wrap16(second_phase + predictor.rotation(wrap16(second_time + tau)))
            exact = second_phase + step * tau / spacing
            assert abs(signed16(predicted - round(exact))) <= 2, (k, spacing, tau)


def test_rls_large_innovations_are_symmetric():
    # Jumps of up to almost half a turn either way from the same state move
    # a and b by mirrored amounts. The two errors differ from a mirror pair
    # by twice the fraction of the predicted phase below 2**-16 of a turn,
    # which ga / 2**16 (at most 1) and gb / 2**24 (at most 4) scale.
    generator = random.Random(15)
    for _ in range(200):
        k = generator.randint(1, 4)
        base = model.Predictor()
        base.update(0, generator.randint(0, 65535), k)
        base.update(3, generator.randint(0, 65535), k)
        jump = generator.randint(1, 0x7FC0)
        stamp = 3 + generator.randint(1, 20)
        spacing = stamp - base.t1
        predicted = (base.a + base.b * spacing) & model.MASK32

        moves = []
        for sign in (1, -1):
            predictor = model.Predictor()
            predictor.__dict__.update(base.__dict__)
            predictor.update(stamp, (predicted >> 16) + sign * jump, k)
            step_a = model.signed(predictor.a - predicted, 32)
            moves.append((step_a, predictor.b - base.b))

        (up_a, up_b), (down_a, down_b) = moves
        fraction = predicted & 0xFFFF
        assert up_a > 0 > down_a
        assert up_b > 0 > down_b
        assert abs(up_a + down_a) <= 2 * fraction + 2
        assert abs(up_b + down_b) <= 8 * fraction + 2


def test_rls_spacing_out_of_range():
    predictor = model.Predictor()
    predictor.update(100, 0, 2)
    assert predictor.update(100, 500, 2)
    predictor = model.Predictor()
    predictor.update(100, 0, 2)
    assert predictor.update(100 + 1024, 500, 2)


# -----------------------------------------------------------------------------
# Cascade
# -----------------------------------------------------------------------------

def test_tail_rounding_ties_away_from_zero():
    # Ties
    assert model.tail_round(2, 2) == 1
    assert model.tail_round(-2, 2) == -1
    assert model.tail_round(6, 2) == 2
    assert model.tail_round(-6, 2) == -2
    assert model.tail_round(0x4000, 15) == 1
    assert model.tail_round(-0x4000, 15) == -1
    assert model.tail_round(0x14000, 15) == 3
    assert model.tail_round(-0x14000, 15) == -3

    # Either side of a tie
    assert model.tail_round(5, 2) == 1
    assert model.tail_round(-5, 2) == -1
    assert model.tail_round(7, 2) == 2
    assert model.tail_round(0x3FFF, 15) == 0
    assert model.tail_round(-0x3FFF, 15) == 0

    # No rounding at shift 0
    assert model.tail_round(-1234, 0) == -1234


def test_cascade_saturation_at_both_ends():
    top = 2**31 - 1
    bottom = -(2**31)

    # Middle: 32-bit saturation
    assert model.cascade_output(model.ROLE_MIDDLE, 0, top, 1) == top
    assert model.cascade_output(model.ROLE_MIDDLE, 0, bottom, -1) == bottom
    assert model.cascade_output(model.ROLE_MIDDLE, 0, top - 5, 5) == top

    # Tail: 16-bit saturation after rounding
    assert model.cascade_output(model.ROLE_TAIL, 0, 32767, 1) == 32767
    assert model.cascade_output(model.ROLE_TAIL, 0, -32768, -1) == -32768
    assert model.cascade_output(model.ROLE_TAIL, 15, top, top) == 32767
    assert model.cascade_output(model.ROLE_TAIL, 15, bottom, bottom) == -32768
    assert model.cascade_output(model.ROLE_TAIL, 4, 0x7FFF7, 0) == 32767
    assert model.cascade_output(model.ROLE_TAIL, 4, 0x7FFF8, 0) == 32767

    # Sign extension into each half of the beat
    assert model.pack_beat(-32768, 32767) == 0xFFFF8000_00007FFF


# -----------------------------------------------------------------------------
# Generators
# -----------------------------------------------------------------------------

def test_generator_first_values():
    # Seed 0x12345678, symbol 1, subcarrier 0, antenna 0: hash(0xB06BD031) = 0xD4249895
    assert model.sample(0x12345678, 1, 0, 0) == (-11228, -26475)

    # Seed 0x12345678, symbol 2, subcarrier 1, antenna 3: hash(0x4EA349F5) = 0x95194A79
    assert model.sample(0x12345678, 2, 1, 3) == (-27367, 19065)

    # Upstream seed 7, symbol 2, subcarrier 5, layer 1: hash(0x0BD79507) = 0x5994AEE1
    # and hash(0x0BD79508) = 0x11DCF16D
    assert model.upstream_beat(7, 2, 5, 1) == (93932270, 18730774)


# -----------------------------------------------------------------------------
# Committed cases
# -----------------------------------------------------------------------------

CASES_DIRECTORY = Path(__file__).resolve().parent / "cases"
CASE_NAMES = sorted(path.parent.name for path in CASES_DIRECTORY.glob("*/script.hex"))


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_the_model(name):
    expected, mismatches = model.run_script(CASES_DIRECTORY / name / "script.hex")
    assert not mismatches
    assert expected == model.read_hex(CASES_DIRECTORY / name / "expected.hex")
