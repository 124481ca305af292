#!/usr/bin/env python3
# ==============================================================================
# chain_sim.py
# RTL chain of eight against the model's chain
# ==============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "own"))

from icarus import QUIET, SRAM_MODEL  # noqa: E402
from level import Level, LevelError, add_argument  # noqa: E402

BENCH        = ROOT / "tb" / "chain" / "chain_eight_tb.sv"
TOP          = "chain_eight_tb"
COUNT        = 8
LOAD_DEPTH   = 2048
TIMEOUT      = 1800
CYCLE_LIMIT  = 60000
LISTED       = 4

# Position p loads beat l of a subcarrier at enabled edge e + 9 + 4 p + l of
# the interface specification. The bench counts one edge more, from the
# falling edge that drove antenna 7.
HEAD_OFFSET  = 10
STAGE_EDGES  = 4

FIRST_STAMP, FIRST_ACTIVATION   = 0xFFFF, 2
SECOND_STAMP, SECOND_ACTIVATION = 2, 4
TAIL_SHIFT   = 3
FORGETTING   = 2
SLOPES       = (1500, -2600, 4100, -700)

VERILATOR    = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
                "--top-module", TOP, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]

model = None


class ChainError(Exception):
    pass


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

class Stream:
    """Counter-mode hash stream of the model's hash, one per instance."""

    def __init__(self, seed):
        self.counter = seed & model.MASK32

    def between(self, low, high):
        self.counter = (self.counter + 0x9E3779B9) & model.MASK32
        return low + model.hash32(self.counter) % (high - low + 1)


def weights_of(stream, earlier=None, drift=160):
    table = []
    for antenna in range(model.ANTENNAS):
        rows = []
        for subband in range(model.SUBBANDS):
            row = []
            for layer in range(model.LANES):
                if earlier is None:
                    row.append((stream.between(-1800, 1800), stream.between(-1800, 1800)))
                else:
                    weight_i, weight_q = earlier[antenna][subband][layer]
                    row.append((model.sat(weight_i + stream.between(-drift, drift), 12),
                                model.sat(weight_q + stream.between(-drift, drift), 12)))
            rows.append(row)
        table.append(rows)
    return table


def epoch_beats(weights, phases, stamp, activation):
    beats = []
    for subband in range(model.SUBBANDS):
        for antenna in range(model.ANTENNAS):
            for word in range(model.PAIRS):
                low = weights[antenna][subband][2 * word]
                high = weights[antenna][subband][2 * word + 1] if 2 * word + 1 < model.LANES else (0, 0)
                beats.append(model.weight_beat(antenna, subband, word, low, high))
    for pair in range(model.PAIRS):
        high = phases[2 * pair + 1] if 2 * pair + 1 < model.LANES else 0
        beats.append(model.phase_beat(pair, phases[2 * pair], high))
    beats.append(model.commit_beat(stamp, activation))
    return beats


def ctrl_of(position, shift=TAIL_SHIFT):
    head = position == 0
    tail = position == COUNT - 1
    return (FORGETTING - 1) << 8 | (shift if tail else 0) << 4 | tail << 1 | head


def chain_stimulus():
    """Every instance's own weights and samples, and phases common to all,
    since every predictor must see the same input."""
    phases = Stream(0x50484153)
    bases = [phases.between(0, 0xFFFF) for _ in range(model.LANES)]
    first_phases = [(base + slope * model.signed(FIRST_STAMP, 16)) & model.MASK16
                    for base, slope in zip(bases, SLOPES)]
    second_phases = [(base + slope * SECOND_STAMP + phases.between(-40, 40)) & model.MASK16
                     for base, slope in zip(bases, SLOPES)]
    instances = []
    for position in range(COUNT):
        stream = Stream(0x43480000 + position)
        first = weights_of(stream)
        second = weights_of(stream, first)
        instances.append({"ctrl": ctrl_of(position),
                          "seed": model.hash32(0x53414D50 + position),
                          "first": epoch_beats(first, first_phases, FIRST_STAMP, FIRST_ACTIVATION),
                          "second": epoch_beats(second, second_phases, SECOND_STAMP, SECOND_ACTIVATION)})
    return instances


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

def model_chain(instances, subcarriers):
    """Each block through the bench's sequence: CTRL and the first epoch,
    two empty symbols, the second epoch, one empty symbol and the symbol
    with samples, which the chain runs together."""
    blocks = []
    for instance in instances:
        block = model.Block()
        block.write(model.REG_CTRL, instance["ctrl"])
        for beat in instance["first"]:
            block.load(beat)
        block.symbol(False)
        block.symbol(False)
        for beat in instance["second"]:
            block.load(beat)
        block.symbol(False)
        blocks.append(block)
    outputs = model.chain_symbol(blocks, [instance["seed"] for instance in instances], subcarriers)
    return blocks, outputs


# ------------------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------------------

def break_stimulus(instances, kind, position):
    """One instance given another role, or another phase of layer 1 in its
    second epoch, while the model keeps the chain as it should be."""
    instance = instances[position]
    if kind == "role":
        instance["ctrl"] = ctrl_of(0)
        return f"position {position} written as a head (CTRL 0x{instance['ctrl']:04x})"
    index = next(index for index, beat in enumerate(instance["second"]) if beat >> 60 == 2 and not beat >> 48 & 3)
    beat = instance["second"][index]
    moved = (beat >> 16 & model.MASK16) + 0x0800 & model.MASK16
    instance["second"][index] = beat & ~(model.MASK16 << 16) | moved << 16
    return f"position {position} given phase 0x{moved:04x} for layer 1 in its second epoch"


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def write_inputs(folder, instances, subcarriers, symbol):
    settings = [instance["ctrl"] for instance in instances]
    settings += [instance["seed"] for instance in instances]
    settings += [len(instance["first"]) for instance in instances]
    settings += [len(instance["second"]) for instance in instances]
    settings += [subcarriers, symbol]
    (folder / "settings.hex").write_text("".join(f"{value:016x}\n" for value in settings))
    lines = []
    for position, instance in enumerate(instances):
        beats = instance["first"] + instance["second"]
        if len(beats) > LOAD_DEPTH:
            raise ChainError(f"{len(beats)} load beats of position {position} exceed the bench's {LOAD_DEPTH}")
        lines.append(f"@{position * LOAD_DEPTH:x}\n")
        lines += [f"{beat:016x}\n" for beat in beats]
    (folder / "loads.hex").write_text("".join(lines))


def build(simulator, sources, folder, defines):
    """Build the bench once for a set of sources, and reuse it after."""
    for source in sources:
        if not Path(source).is_file():
            raise ChainError(f"missing source {source}")
    if simulator == "verilator":
        command = VERILATOR + ["-j", "2"] + [f"+define+{name}={value}" for name, value in defines.items()]
        command += ["--Mdir", str(folder), "-o", TOP, str(BENCH)] + [str(source) for source in sources]
        image = folder / TOP
    else:
        image = folder / f"{TOP}.vvp"
        command = ["iverilog", "-g2012", "-s", TOP, "-o", str(image)]
        command += [f"-D{name}={value}" for name, value in defines.items()]
        command += [str(BENCH)] + [str(source) for source in sources]

    try:
        version = subprocess.run([simulator if simulator == "verilator" else "iverilog",
                                  "--version" if simulator == "verilator" else "-V"],
                                 capture_output=True, text=True).stdout.splitlines()[0].strip()
    except (FileNotFoundError, IndexError):
        raise ChainError(f"{simulator} is not on PATH")
    digest = hashlib.sha256(" ".join([version] + command).encode())
    for source in [BENCH] + list(sources):
        digest.update(Path(source).read_bytes())
    stamp = folder / "sources.sha256"
    if image.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return image, None, version

    folder.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    started = time.monotonic()
    log = folder / "build.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise ChainError(f"the {simulator} build ran over {TIMEOUT} s")
    messages = [line for line in (result.stdout + result.stderr).splitlines() if not any(text in line for text in QUIET)]
    log.write_text("\n".join(messages) + "\n")
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in messages if "error" in line.lower()]
        raise ChainError(f"the {simulator} build failed ({errors[0] if errors else 'no error line'}), see {log}")
    stamp.write_text(digest.hexdigest())
    if simulator == "verilator":
        for path in folder.iterdir():
            if path.suffix in (".cpp", ".h", ".o", ".a", ".gch", ".d"):
                path.unlink()
    return image, time.monotonic() - started, version


def simulate(simulator, image, folder):
    command = [str(image)] if simulator == "verilator" else ["vvp", "-n", str(image)]
    command += [f"+folder={folder}", f"+cycle_limit={CYCLE_LIMIT}"]
    if simulator == "verilator":
        command += ["+verilator+rand+reset+2", "+verilator+seed+1"]
    (folder / "beats.txt").unlink(missing_ok=True)
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise ChainError(f"the simulation ran over {TIMEOUT} s")
    seconds = time.monotonic() - started
    output = result.stdout + result.stderr
    (folder / "simulation.log").write_text(output)
    fields = re.search(r"^RESULT cycles=(\d+) beats=(\d+) frames=(\d+) errors=(\d+)$", output, re.M)
    if result.returncode != 0 or not fields or "BENCH DONE (end of sequence)" not in output:
        last = (output.strip().splitlines() or ["no output"])[-1]
        raise ChainError(f"the simulation ended early (exit {result.returncode}, {last[:120]}), "
                         f"see {folder / 'simulation.log'}")
    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    beats = {}
    for line in (folder / "beats.txt").read_text().splitlines():
        position, carrier, layer, offset, data = line.split()
        beats.setdefault(int(position), []).append((int(carrier), int(layer), int(offset), int(data, 16)))
    cycles, count, frames, _ = map(int, fields.groups())
    if sum(len(value) for value in beats.values()) != count:
        raise ChainError(f"the bench counted {count} beats and wrote {sum(len(v) for v in beats.values())}")
    return {"cycles": cycles, "frames": frames, "errors": errors, "beats": beats, "seconds": seconds}


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(position, beats, expected):
    """Data and schedule of one position. Returns a list of problems."""
    problems = []
    wrong = [index for index, (beat, want) in enumerate(zip(beats, expected)) if beat[3] != want]
    late = [index for index, beat in enumerate(beats)
            if beat[2] != HEAD_OFFSET + STAGE_EDGES * position + beat[1]]
    order = [index for index, beat in enumerate(beats) if (beat[0], beat[1]) != divmod(index, model.LANES)]
    for index in wrong[:LISTED]:
        carrier, layer, _, data = beats[index]
        print(f"      position {position}: subcarrier {carrier} layer {layer} {data:016x}, "
              f"model {expected[index]:016x}")
    if wrong:
        problems.append(f"{len(wrong)} of {len(expected)} beats differ from the model")
    if len(beats) != len(expected):
        problems.append(f"{len(beats)} beats, {len(expected)} expected")
    if late:
        carrier, layer, offset, _ = beats[late[0]]
        problems.append(f"{len(late)} beats off the schedule, first subcarrier {carrier} layer {layer} "
                        f"{offset} edges after antenna 7, not {HEAD_OFFSET + STAGE_EDGES * position + layer}")
    if order:
        problems.append(f"{len(order)} beats out of order")
    return problems


def main():
    global model

    parser = argparse.ArgumentParser()
    add_argument(parser)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--build", type=Path, help="build folder, which runs of the same sources share")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--subcarriers", type=int, default=3276)
    parser.add_argument("--break", dest="broken", choices=("role", "phase"))
    parser.add_argument("--break-position", type=int, default=5)
    parser.add_argument("--figure", type=Path)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    failures = []

    def ok(message):
        print(f"ok    {message}")

    def fail(message):
        print(f"FAIL  {message}")
        failures.append(message)

    def verdict(summary):
        line = f"chain-sim: {'pass' if not failures else 'FAIL'}, {summary}"
        print(line)
        if arguments.figure:
            arguments.figure.write_text(line + "\n")
        return 0 if not failures else 1

    try:
        level = Level(arguments.level)
        model = level.model()
    except LevelError as error:
        fail(f"cannot run, {error}")
        return verdict("no simulation")
    if not 0 < arguments.subcarriers <= model.SUBCARRIERS:
        fail(f"{arguments.subcarriers} subcarriers is not 1 to {model.SUBCARRIERS}")
        return verdict("no simulation")
    if not 0 < arguments.break_position < COUNT:
        fail(f"position {arguments.break_position} is not a middle or the tail")
        return verdict("no simulation")

    # Model chain, from the unbroken stimulus
    instances = chain_stimulus()
    try:
        blocks, outputs = model_chain(instances, arguments.subcarriers)
    except model.ScriptError as error:
        fail(f"the model cannot run the chain ({error})")
        return verdict("no simulation")
    rotations = blocks[0].current_set.rotations
    turned = all(rotations) and all(block.current_set.rotations == rotations for block in blocks)
    if turned and blocks[0].current_set.valid == 2:
        ok(f"the model's chain: symbol {blocks[0].symbol_number}, two epochs, extrapolation "
           f"{blocks[0].current_set.factor}, rotations {', '.join(f'0x{value:04x}' for value in rotations)} "
           f"in every position")
    else:
        fail(f"the model's chain does not rotate every layer alike from two epochs (rotations {rotations})")
    tail = outputs[-1]
    nonzero = [sum(1 for index, beat in enumerate(tail) if index % model.LANES == layer and beat)
               for layer in range(model.LANES)]
    if all(nonzero):
        ok(f"the model's tail gives {len(tail)} beats, nonzero in every layer ({nonzero})")
    else:
        fail(f"the model's tail gives {len(tail)} beats, with a layer of zeros only ({nonzero})")

    if arguments.broken:
        change = break_stimulus(instances, arguments.broken, arguments.break_position)
        print(f"      broken input: {change}")

    # Simulation
    try:
        folder = work / "run"
        folder.mkdir(parents=True, exist_ok=True)
        write_inputs(folder, instances, arguments.subcarriers, blocks[0].symbol_number)
        sources = list(level.files) + [SRAM_MODEL]
        builds = (arguments.build or work / f"build_{arguments.simulator}").resolve()
        image, build_seconds, version = build(arguments.simulator, sources, builds, level.defines)
        run = simulate(arguments.simulator, image, folder)
    except (ChainError, OSError, ValueError) as error:
        fail(str(error))
        return verdict(f"{arguments.simulator} run did not complete")
    built = f"build {build_seconds:.0f} s" if build_seconds is not None else "earlier build reused"
    print(f"      {version}, {built}, {run['cycles']} cycles in {run['seconds']:.0f} s")

    for line in run["errors"][:LISTED]:
        print(f"      {line}")
    if run["errors"]:
        fail(f"the bench reported {len(run['errors'])} errors, {run['frames']} ring frames returned")
    elif run["frames"] != 3 * COUNT:
        fail(f"{run['frames']} ring frames returned, {3 * COUNT} were sent")
    else:
        ok(f"{run['frames']} ring frames returned through all {COUNT} nodes, ID and CTRL as sent, no bench errors")
    for position in range(COUNT):
        problems = compare(position, run["beats"].get(position, []), outputs[position])
        role = "head" if position == 0 else "tail" if position == COUNT - 1 else "middle"
        if problems:
            fail(f"position {position} ({role}): {'; '.join(problems)}")
        else:
            ok(f"position {position} ({role}): {len(outputs[position])} beats equal the model's, each "
               f"{HEAD_OFFSET + STAGE_EDGES * position} + layer edges after antenna 7")
    tail_equal = not problems

    total = time.monotonic() - started
    summary = (f"tail {'equal to' if tail_equal else 'differs from'} the model's chain output over "
               f"{len(outputs[-1])} beats of {arguments.subcarriers} subcarriers, {arguments.simulator} "
               f"{run['cycles']} cycles in {run['seconds']:.0f} s ({built}), {total:.0f} s in all")
    return verdict(summary)


if __name__ == "__main__":
    sys.exit(main())
