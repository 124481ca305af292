# =============================================================================
# test_chain_model.py
# The model's chain against its single-block symbol
# =============================================================================

import copy
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

sys.path.insert(0, str(ROOT / "model"))

import scamander as model  # noqa: E402

COUNT       = 8
SUBCARRIERS = 200
SHIFT       = 3


def ctrl_of(position, count=COUNT):
    head = position == 0
    tail = position == count - 1
    return 1 << 8 | (SHIFT if tail else 0) << 4 | tail << 1 | head


def loaded_blocks(count=COUNT):
    """Blocks with two epochs of their own weights and common phases, one
    empty symbol short of the symbol with samples."""
    blocks = []
    for position in range(count):
        block = model.Block()
        block.write(model.REG_CTRL, ctrl_of(position, count))
        for stamp, activation, phases in ((0xFFFF, 2, (100, 9000, 40000, 61000)), (2, 4, (3100, 3800, 48200, 59600))):
            for subband in range(model.SUBBANDS):
                for antenna in range(model.ANTENNAS):
                    for word in range(model.PAIRS):
                        value = model.hash32(position << 24 | stamp << 12 | subband << 4 | antenna << 1 | word)
                        low = (model.signed(value, 11), model.signed(value >> 11, 11))
                        high = (model.signed(value >> 22, 10), model.signed(value >> 6, 11))
                        block.load(model.weight_beat(antenna, subband, word, low, high))
            for pair in range(model.PAIRS):
                block.load(model.phase_beat(pair, phases[2 * pair], phases[2 * pair + 1]))
            block.load(model.commit_beat(stamp, activation))
            block.symbol(False)
            if activation == 2:
                block.symbol(False)
        blocks.append(block)
    return blocks


def sat32(value):
    return max(-2**31, min(2**31 - 1, value))


def rounded(value, shift):
    if shift:
        magnitude = (abs(value) + 2**(shift - 1)) // 2**shift
        value = magnitude if value >= 0 else -magnitude
    return max(-2**15, min(2**15 - 1, value))


def test_chain_equals_local_sums_added_along_the_chain():
    blocks = loaded_blocks()
    seeds = [model.hash32(0x1000 + position) for position in range(COUNT)]

    # Each block's local sums from its own symbol as a head
    locals_of = []
    for block, seed in zip(blocks, seeds):
        alone = copy.deepcopy(block)
        alone.write(model.REG_CTRL, ctrl_of(0))
        locals_of.append([model.unpack_beat(beat) for beat in alone.symbol(True, seed)[:SUBCARRIERS * model.LANES]])

    outputs = model.chain_symbol(blocks, seeds, SUBCARRIERS)
    assert [len(beats) for beats in outputs] == [SUBCARRIERS * model.LANES] * COUNT
    assert all(block.current_set.valid == 2 and all(block.current_set.rotations) for block in blocks)

    for index in range(SUBCARRIERS * model.LANES):
        total_i, total_q = locals_of[0][index]
        assert model.unpack_beat(outputs[0][index]) == (total_i, total_q)
        for position in range(1, COUNT):
            local_i, local_q = locals_of[position][index]
            total_i, total_q = sat32(total_i + local_i), sat32(total_q + local_q)
            if position < COUNT - 1:
                assert model.unpack_beat(outputs[position][index]) == (total_i, total_q), (position, index)
        assert model.unpack_beat(outputs[-1][index]) == (rounded(total_i, SHIFT), rounded(total_q, SHIFT)), index


def test_chain_of_one_block_is_the_single_instance():
    blocks = loaded_blocks(1)
    blocks[0].write(model.REG_CTRL, 1 << 8 | SHIFT << 4 | 3)
    alone = copy.deepcopy(blocks[0])
    assert model.chain_symbol(blocks, [7], SUBCARRIERS)[0] == alone.symbol(True, 7)[:SUBCARRIERS * model.LANES]


def test_chain_refuses_a_head_out_of_place():
    blocks = loaded_blocks(2)
    blocks[0].write(model.REG_CTRL, ctrl_of(1, 3))
    with pytest.raises(model.ScriptError):
        model.chain_symbol(blocks, [1, 2], SUBCARRIERS)
