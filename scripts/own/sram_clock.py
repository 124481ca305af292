#!/usr/bin/env python3
# =============================================================================
# sram_clock.py
# Gated SRAM clock edges and decoder loads in simulation
# =============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import icarus  # noqa: E402
from level import Level, LevelError, add_argument  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

BENCH        = Path(__file__).resolve().parent / "sram_clock_tb.sv"
WORKLOAD     = Path(__file__).resolve().parent / "random_enable_tb.sv"
TOP          = "sram_clock_tb"
SRAMS        = 8
CYCLE_LIMIT  = 200000
RUN_TIMEOUT  = 5400
LISTED       = 8
PASS_MASTERS = ("BUF", "HB", "INV", "CKINV")

MACRO        = "u_wstore.g_sram[{}].u_sram.u_macro"
RESULT       = re.compile(r"^RESULT beats=(\d+) cycles=(\d+) low=(\d+) longest=(\d+) "
                          r"loads=(\d+) ring=(\d+) errors=(\d+)$", re.M)
SRAM_LINE    = re.compile(r"^SRAM (\d+)((?: \w+=\d+)+)$", re.M)
SCAN_LINE    = re.compile(r"^SCAN edges=(\d+) done=(\d) armed=(\d)$", re.M)

# Any of these above zero is a miss
MISSES = {
    "idle":           "idle edges",
    "missed":         "accesses without an edge",
    "extra":          "cycles with two edges",
    "unknown":        "unknown chip enables, write enables or addresses",
    "unknown_clocks": "cycles with the macro clock at X",
    "stray":          "loads with no read before",
    "lost":           "reads never loaded",
    "words":          "words loaded or read wrong",
    "test_missed":    "shift cycles without one edge",
}
# Each of these must be above zero
COUNTS = ("access", "reads", "writes", "loads", "test")


class CheckFailure(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def plain_netlist(path, copy):
    """The netlist, or a copy without comments and attributes where it has any.

    The reader takes the netlists that OpenROAD writes, and Yosys adds both.
    """
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"no netlist at {path}")
    text = path.read_text()
    if "(*" not in text and "/*" not in text and "//" not in text:
        return Netlist(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    Path(copy).write_text(text)
    netlist = Netlist(copy)
    Path(copy).unlink()
    return netlist


def macro_gates(netlist):
    """The clock gate in front of each macro, or the reason there is none."""
    found = {}
    for index in range(SRAMS):
        macro = netlist.instances.get("\\" + MACRO.format(index))
        if macro is None:
            raise CheckFailure(f"no instance {MACRO.format(index)} in {netlist.path}")
        net = macro.pins.get("clk")
        for _ in range(64):
            driver, _ = netlist.driver(net)
            if driver is None:
                found[index] = (None, f"clk pin driven from {netlist.net(net)} with no clock gate")
                break
            if driver.master.startswith("ICG"):
                found[index] = (driver, None)
                break
            if not driver.master.startswith(PASS_MASTERS):
                found[index] = (None, f"clk pin driven by {driver.name} ({driver.master})")
                break
            net = driver.pins.get("A")
        else:
            found[index] = (None, "clk pin traced through 64 cells without an end")
    return found


# -----------------------------------------------------------------------------
# Bench output
# -----------------------------------------------------------------------------

def judge(output):
    """Per-SRAM counts and the workload's RESULT fields, or the first problem."""
    if "BENCH DONE" not in output:
        raise CheckFailure("the workload ended early")
    result = RESULT.search(output)
    scan = SCAN_LINE.search(output)
    if not result or not scan:
        raise CheckFailure("the bench printed no RESULT or SCAN line")
    workload = dict(zip(("beats", "cycles", "low", "longest", "loads", "ring", "errors"),
                        map(int, result.groups())))
    if scan.group(2) != "1" or scan.group(3) != "1":
        raise CheckFailure("the shift phase or the judging never started")

    srams = {}
    for match in SRAM_LINE.finditer(output):
        fields = dict(item.split("=") for item in match.group(2).split())
        srams[int(match.group(1))] = {name: int(value) for name, value in fields.items()}
    if sorted(srams) != list(range(SRAMS)):
        raise CheckFailure(f"the bench reported SRAMs {sorted(srams)}, expected 0 to {SRAMS - 1}")
    for index, counts in srams.items():
        missing = [name for name in (*MISSES, *COUNTS, "cycles", "gated", "unwritten", "errors") if name not in counts]
        if missing:
            raise CheckFailure(f"the line of SRAM {index} has no {', '.join(missing)}")
    return srams, workload


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    add_argument(parser)
    parser.add_argument("--models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--figure", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    figure = Path(arguments.figure)
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    def fail(message):
        print(f"FAIL  {message}")
        figure.write_text(f"sram_clock: FAIL, {message}\n")
        print("sram_clock: FAIL")
        return 1

    if arguments.seed < 1:
        return fail(f"seed {arguments.seed} is not a positive integer")
    try:
        level = Level(arguments.level)
        level.check_netlist(arguments.netlist)
    except LevelError as error:
        return fail(f"cannot run, {error}")

    # Clock gates in the netlist
    problems = []
    try:
        gates = macro_gates(plain_netlist(arguments.netlist, work / "plain.v"))
    except (NetlistError, CheckFailure) as error:
        return fail(str(error))
    for index, (gate, reason) in gates.items():
        if gate is None:
            print(f"      SRAM {index}: {reason}")
            continue
        name = gate.name.lstrip("\\")
        print(f"      SRAM {index}: clock gate {name} ({gate.master}), enable {gate.pins.get('ENA')}")
    ungated = [index for index, (gate, _) in gates.items() if gate is None]
    if ungated:
        problems.append(f"no clock gate in front of {len(ungated)} of {SRAMS} macros")

    # Workload
    beats = work / "beats.txt"
    plusargs = [f"+script={level.workload}", f"+beats={beats}", f"+seed={arguments.seed}",
                "+interrupted=1", f"+cycle_limit={CYCLE_LIMIT}"]
    started = time.monotonic()
    try:
        sources = [WORKLOAD] + icarus.netlist_sources(arguments.netlist, arguments.models)
        output = icarus.run(BENCH, TOP, sources, work, plusargs, timeout=RUN_TIMEOUT, defines=level.defines)
    except icarus.SimulationError as error:
        lines = [line.strip() for line in str(error).splitlines() if line.strip()]
        return fail(f"simulation of the netlist did not run ({' '.join(lines[:2])})")
    seconds = time.monotonic() - started
    (work / f"{TOP}.vvp").unlink(missing_ok=True)

    try:
        srams, workload = judge(output)
    except CheckFailure as error:
        return fail(f"{error}, see {work / (TOP + '.log')}")
    except ValueError as error:
        return fail(f"unparsed bench line ({error})")

    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    for line in errors[:LISTED]:
        print(f"      {line}")
    for index in range(SRAMS):
        counts = srams[index]
        print(f"      SRAM {index}: {counts['access']} access edges ({counts['reads']} reads, {counts['writes']} writes) "
              f"in {counts['cycles']} cycles, {counts['idle']} idle edges, {counts['loads']} loads, "
              f"{counts['unwritten']} reads of unwritten words, {counts['test']} shift cycles")

    total = {name: sum(counts[name] for counts in srams.values()) for name in srams[0]}
    for name, text in MISSES.items():
        if total[name]:
            problems.append(f"{total[name]} {text}")
    if total["errors"] and not any(total[name] for name in MISSES):
        problems.append(f"{total['errors']} monitor errors")
    for name in COUNTS:
        empty = [index for index, counts in srams.items() if counts[name] == 0]
        if empty:
            problems.append(f"no {name} counted at SRAMs {', '.join(map(str, empty))}")
    if workload["errors"]:
        problems.append(f"{workload['errors']} workload errors")
    if workload["low"] == 0:
        problems.append("the enable was never low")
    other = [line for line in errors if " SRAM " not in line]
    if other and not workload["errors"]:
        problems.append(f"bench error: {other[0]}")

    fraction = workload["low"] / max(1, workload["cycles"])
    message = (f"{total['access']} of {total['reads'] + total['writes']} accesses clocked "
               f"({total['reads']} reads, {total['writes']} writes) and {total['idle']} idle edges "
               f"at the {SRAMS} macros, {total['gated']} idle cycles gated, "
               f"{total['loads']} decoder loads, {total['test']} shift cycles, "
               f"seed {arguments.seed} with the enable low in {fraction:.1%} of {workload['cycles']} cycles, "
               f"Icarus {seconds:.0f} s")
    if problems:
        return fail(f"{'; '.join(problems)} ({message})")

    figure.write_text(f"sram_clock: pass, {message}\n")
    print(f"ok    {message}")
    print("sram_clock: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
