# =============================================================================
# test_model.py
# Known-answer tests of the reference model
# =============================================================================

import json
import math
import os
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

sys.path.insert(0, str(ROOT / "model"))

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
# Lane count
# -----------------------------------------------------------------------------

# The model reads SCAMANDER_LANES once at import, so every other lane count
# is tested in a fresh interpreter.
def run_python(lanes, code, *arguments):
    environment = dict(os.environ)
    environment.pop("SCAMANDER_LANES", None)
    if lanes is not None:
        environment["SCAMANDER_LANES"] = lanes
    return subprocess.run([sys.executable, "-c", code, *arguments], cwd=ROOT, env=environment,
                          capture_output=True, text=True, timeout=300)


def run_model(lanes, code, *arguments):
    prelude = f"import json, sys\nsys.path.insert(0, {str(ROOT / 'model')!r})\nimport scamander as model\n"
    result = run_python(str(lanes), prelude + code, *arguments)
    assert result.returncode == 0, result.stderr
    return json.loads(result.stdout)


SIZES_CODE = """
block = model.Block()
print(json.dumps([model.LANES, model.PAIRS, model.ID_VALUE, block.read(model.REG_ID),
                  len(block.current_set.rotations), len(block.staged_phases)]))
"""


@pytest.mark.parametrize("lanes, pairs", [(1, 1), (2, 1), (3, 2), (4, 2)])
def test_lane_count_from_the_environment(lanes, pairs):
    assert run_model(lanes, SIZES_CODE) == [lanes, pairs, 0x5C10 + lanes, 0x5C10 + lanes, lanes, lanes]


def test_lane_count_defaults_to_three():
    result = run_python(None, "import sys; sys.path.insert(0, 'model'); import scamander; print(scamander.LANES)")
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == "3"


@pytest.mark.parametrize("text", ["0", "5", "", "four", "3 ", "+4", "04"])
def test_lane_count_refuses_other_values(text):
    result = run_python(text, "import sys; sys.path.insert(0, 'model'); import scamander")
    assert result.returncode != 0
    assert "SCAMANDER_LANES" in result.stderr


def test_generator_keeps_a_set_of_another_lane_count(tmp_path):
    folder = tmp_path / "ecc"
    folder.mkdir()
    locked = "// Generated by model/gen_cases.py\n0\n"
    (folder / "script.hex").write_text(locked)
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--lanes", "4", str(tmp_path)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode != 0
    assert "another lane count" in result.stderr
    assert (folder / "script.hex").read_text() == locked


# -----------------------------------------------------------------------------
# Committed cases
# -----------------------------------------------------------------------------

# Each set is replayed at its own lane count, whatever the caller's SCAMANDER_LANES
CASES_DIRECTORY      = ROOT / "tests" / "cases"
FOUR_LANE_DIRECTORY  = ROOT / "tests" / "cases_l4"
CASE_NAMES           = sorted(path.parent.name for path in CASES_DIRECTORY.glob("*/script.hex"))
FOUR_LANE_CASE_NAMES = sorted(path.parent.name for path in FOUR_LANE_DIRECTORY.glob("*/script.hex"))

REPLAY_CODE = """
from pathlib import Path
results = {}
for folder in sorted(Path(sys.argv[1]).iterdir()):
    expected, mismatches = model.run_script(folder / "script.hex")
    results[folder.name] = [len(expected), len(mismatches), expected == model.read_hex(folder / "expected.hex")]
print(json.dumps(results))
"""


@pytest.fixture(scope="module")
def three_lane_replay():
    return run_model(3, REPLAY_CODE, str(CASES_DIRECTORY))


@pytest.fixture(scope="module")
def four_lane_replay():
    return run_model(4, REPLAY_CODE, str(FOUR_LANE_DIRECTORY))


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_the_model(three_lane_replay, name):
    beats, mismatches, same = three_lane_replay[name]
    assert mismatches == 0
    assert same
    assert beats % (3 * model.SUBCARRIERS) == 0


def test_four_lane_set_has_the_cases_of_the_block():
    assert len(CASE_NAMES) == 12
    assert FOUR_LANE_CASE_NAMES == CASE_NAMES


@pytest.mark.parametrize("name", FOUR_LANE_CASE_NAMES)
def test_four_lane_case_files_match_the_model(four_lane_replay, name):
    beats, mismatches, same = four_lane_replay[name]
    assert mismatches == 0
    assert same
    assert beats % (4 * model.SUBCARRIERS) == 0


def commands_of(name):
    return model.read_hex(FOUR_LANE_DIRECTORY / name / "script.hex")


@pytest.mark.parametrize("name", ["workload", "roles"])
def test_four_lane_load_fields_of_layer_three_are_used(name):
    loads = [command & (1 << 64) - 1 for command in commands_of(name) if command >> 88 == model.OP_LOAD]
    upper_weights = [beat >> 24 & 0xFFFFFF for beat in loads if beat >> 60 == 1 and beat >> 48 & 0x3 == 1]
    upper_phases = [beat >> 16 & 0xFFFF for beat in loads if beat >> 60 == 2 and beat >> 48 & 0x3 == 1]
    assert len(upper_weights) >= 2 * model.ANTENNAS * model.SUBBANDS
    assert all(upper_weights)
    assert len(upper_phases) >= 2
    assert all(upper_phases)


@pytest.mark.parametrize("name", ["workload", "roles"])
def test_four_lane_rotation_three_is_written_and_read_back(name):
    commands = commands_of(name)
    rotation_three = model.REG_ROT + 3
    writes = [line for line, command in enumerate(commands)
              if command >> 88 == model.OP_RING_WRITE and command >> 64 & 0xFF == rotation_three]
    reads = [(line, command & 0xFFFF) for line, command in enumerate(commands)
             if command >> 88 == model.OP_RING_READ and command >> 64 & 0xFF == rotation_three]
    assert writes
    assert any(line > writes[-1] and value != 0 for line, value in reads)

    # The write carries the inverted value, so a register that took it would fail the read
    written = commands[writes[-1]] & 0xFFFF
    assert all(value != written for line, value in reads if line > writes[-1])


# A loader that zeroes the fields unused at three lanes (weight word 1 bits
# 47:24, phase pair 1 bits 31:16) must change layer-3 beats in every checked
# symbol of these cases, ROT_3 with them, and no beat of another layer.
ZEROED_LOADER_CODE = """
import tempfile
from pathlib import Path
folder = Path(sys.argv[1])
lines = []
for command in model.read_hex(folder / "script.hex"):
    beat = command & (1 << 64) - 1
    if command >> 88 == model.OP_LOAD and beat >> 48 & 0x3 == 1:
        if beat >> 60 == 1:
            command &= ~(0xFFFFFF << 24)
        elif beat >> 60 == 2:
            command &= ~(0xFFFF << 16)
    lines.append(f"{command:024x}\\n")
with tempfile.TemporaryDirectory() as scratch:
    script = Path(scratch) / "script.hex"
    script.write_text("".join(lines))
    zeroed, mismatches = model.run_script(script)
committed = model.read_hex(folder / "expected.hex")
symbols = len(committed) // (model.SUBCARRIERS * model.LANES)
changed = [[0] * model.LANES for _ in range(symbols)]
nonzero = 0
for index, (old, new) in enumerate(zip(committed, zeroed)):
    symbol, layer = index // (model.SUBCARRIERS * model.LANES), index % model.LANES
    changed[symbol][layer] += old != new
    nonzero += layer == 3 and old != 0
addresses = sorted({mismatch[1] for mismatch in mismatches if mismatch[1] != "count"})
print(json.dumps({"beats": len(committed), "zeroed": len(zeroed), "changed": changed,
                  "nonzero": nonzero, "addresses": addresses}))
"""


@pytest.mark.parametrize("name", ["workload", "roles"])
def test_four_lane_layer_three_output_comes_from_its_own_fields(name):
    result = run_model(4, ZEROED_LOADER_CODE, str(FOUR_LANE_DIRECTORY / name))
    assert result["zeroed"] == result["beats"] > 0
    assert result["nonzero"] == result["beats"] // 4
    assert model.REG_ROT + 3 in result["addresses"]
    for symbol in result["changed"]:
        assert symbol[:3] == [0, 0, 0]
        assert symbol[3] > 0

    # The first symbol (workload middle, roles head) keeps the local sum whole.
    # A tail at shift 0 saturates on the upstream sums and hides it.
    assert result["changed"][0][3] == model.SUBCARRIERS


# -----------------------------------------------------------------------------
# Cases of the repaired port, strobe and read rules
# -----------------------------------------------------------------------------

# Each register read inside a stall must differ, at some stall, from its
# value before the strobe, or the read would pass on a design that changes
# it only at the first enabled edge after the stall.
STALL_READS_CODE = """
from pathlib import Path
block = model.Block()
before = None
reads = {}
for command in model.read_hex(Path(sys.argv[1]) / "script.hex"):
    opcode, argument_a = command >> 88 & 0xFF, command >> 64 & 0xFFFFFF
    if opcode == model.OP_SYMBOL and argument_a >> 8:
        before = {address: block.read(address) for address in range(0x20)}
    if opcode == model.OP_RING_READ and argument_a >> 8 & 1:
        address = argument_a & 0xFF
        reads.setdefault(address, []).append(block.read(address) != before[address])
    if opcode == model.OP_END:
        break
    block.execute(opcode, argument_a, command & (1 << 64) - 1)
print(json.dumps({f"{address:02x}": changed for address, changed in reads.items()}))
"""


@pytest.mark.parametrize("lanes, folder", [(3, CASES_DIRECTORY), (4, FOUR_LANE_DIRECTORY)])
def test_stall_reads_see_the_strobe(lanes, folder):
    reads = run_model(lanes, STALL_READS_CODE, str(folder / "strobe_stall"))
    rotations = [f"{model.REG_ROT + layer:02x}" for layer in range(lanes)]
    assert sorted(reads) == sorted(["07", "08", "09"] + rotations)
    for address in ["07", "08", "09"] + rotations:
        assert any(reads[address]), address


@pytest.mark.parametrize("folder", [CASES_DIRECTORY, FOUR_LANE_DIRECTORY])
def test_reads_are_cut_at_every_ring_cycle(folder):
    commands = model.read_hex(folder / "reset_assert" / "script.hex")
    cuts = [model.signed(command >> 72, 8) for command in commands
            if command >> 88 == model.OP_RESET_CORE and command >> 66 & 1]
    assert cuts == list(range(-1, 11))

    # The reset at a clk edge cuts a symbol, with a ring reset beside it and
    # load beats behind it
    edge = [line for line, command in enumerate(commands)
            if command >> 88 == model.OP_RESET_CORE and command >> 64 & 0x3 == 0x3]
    assert len(edge) == 1
    line = edge[0]
    assert commands[line - 1] >> 88 == model.OP_RESET_RING
    assert commands[line + 1] >> 88 == model.OP_SYMBOL
    assert commands[line + 2] >> 88 == model.OP_LOAD


# -----------------------------------------------------------------------------
# Short symbols
# -----------------------------------------------------------------------------

def head_block():
    block = model.Block()
    block.write(model.REG_CTRL, 0x0101)
    return block


def test_short_symbol_sets_framing_at_the_strobe_that_cuts_it():
    for full_next in (False, True):
        block = head_block()
        block.execute(model.OP_SHORT_SYMBOL, 150, 1)
        assert block.read(model.REG_STATUS) == 0
        block.execute(model.OP_SYMBOL, int(full_next), 2)
        assert block.read(model.REG_STATUS) == model.STATUS_FRAMING
        assert block.read(model.REG_SYMBOL) == 2


def test_complete_and_empty_symbols_leave_framing_clear():
    block = head_block()
    for argument_a in (0, 1, 0, 1, 1, 0):
        block.execute(model.OP_SYMBOL, argument_a, 7)
    assert block.read(model.REG_STATUS) == 0


def test_output_is_undefined_until_the_symbol_after_the_next_empty_symbol():
    # Checked symbols after the cut: refused up to the empty symbol that
    # follows the cutting strobe, allowed after it
    for commands, allowed in (([0], False), ([1], False), ([0, 0], True), ([1, 0], True), ([0, 1], False)):
        block = head_block()
        block.execute(model.OP_SHORT_SYMBOL, 10, 1)
        for argument_a in commands:
            block.execute(model.OP_SYMBOL, argument_a, 3)
        if allowed:
            assert len(block.execute(model.OP_SYMBOL, 3, 4)[0]) == model.LANES * model.SUBCARRIERS
        else:
            with pytest.raises(model.ScriptError):
                block.execute(model.OP_SYMBOL, 3, 4)


@pytest.mark.parametrize("subcarriers", [0, model.SUBCARRIERS])
def test_short_symbol_length_out_of_range(subcarriers):
    with pytest.raises(model.ScriptError):
        head_block().execute(model.OP_SHORT_SYMBOL, subcarriers, 1)


def test_short_symbol_needs_head_role_and_a_symbol_next():
    with pytest.raises(model.ScriptError):
        model.Block().execute(model.OP_SHORT_SYMBOL, 10, 1)
    block = head_block()
    block.execute(model.OP_SHORT_SYMBOL, 10, 1)
    with pytest.raises(model.ScriptError):
        block.execute(model.OP_RING_READ, model.REG_STATUS, 0)


@pytest.mark.parametrize("folder", [CASES_DIRECTORY, FOUR_LANE_DIRECTORY])
def test_framing_case_cuts_by_empty_and_by_complete_strobe(folder):
    commands = model.read_hex(folder / "framing" / "script.hex")
    assert commands[0] >> 88 == model.OP_RESET_CORE and commands[1] >> 88 == model.OP_RESET_RING
    shorts = [line for line, command in enumerate(commands) if command >> 88 == model.OP_SHORT_SYMBOL]
    assert len(shorts) == 2
    cuts = [commands[line + 1] for line in shorts]
    assert [cut >> 88 for cut in cuts] == [model.OP_SYMBOL, model.OP_SYMBOL]
    assert [cut >> 64 & 1 for cut in cuts] == [0, 1]
    assert 1 <= commands[shorts[0]] >> 64 & 0xFFF <= 200
