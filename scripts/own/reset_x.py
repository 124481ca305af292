#!/usr/bin/env python3
# =============================================================================
# reset_x.py
# Four-state check of the control outputs after reset
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import icarus  # noqa: E402
from level import Level, LevelError, add_argument  # noqa: E402

BENCH  = Path(__file__).resolve().parent / "reset_x_tb.sv"
RESULT = re.compile(r"^RESULT core_checks=(\d+) ring_checks=(\d+) unknown=(\d+)$", re.M)


def run_view(name, sources, work, level):
    """Cycles checked in one view, and what went wrong if anything did."""
    try:
        output = icarus.run(BENCH, "reset_x_tb", sources, Path(work) / name, defines=level.defines)
    except icarus.SimulationError as error:
        return None, f"{name}: simulation did not run ({str(error).splitlines()[0]})"
    for line in output.splitlines():
        if line.startswith("UNKNOWN"):
            print(f"      {name}: {line}")
    result = RESULT.search(output)
    if not result:
        return None, f"{name}: the bench printed no result"
    core_checks, ring_checks, unknown = map(int, result.groups())
    print(f"      {name}: {core_checks} core and {ring_checks} ring cycles checked, {unknown} unknown values")
    if unknown:
        return None, f"{name}: {unknown} unknown control outputs after reset"
    if core_checks == 0 or ring_checks == 0:
        return None, f"{name}: no cycle was checked"
    return (core_checks, ring_checks), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    add_argument(parser)
    parser.add_argument("--models", required=True)
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design description's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--figure", required=True)
    arguments = parser.parse_args()

    figure = Path(arguments.figure)
    try:
        level = Level(arguments.level)
    except LevelError as error:
        print(f"FAIL  {error}")
        figure.write_text(f"reset_x: FAIL, cannot run, {error}\n")
        return 1

    rtl = [Path(name) for name in arguments.rtl] + [icarus.SRAM_MODEL] if arguments.rtl else icarus.rtl_sources(level)
    failures = []

    checked, problem = run_view("rtl", rtl, arguments.work, level)
    if problem:
        failures.append(problem)

    try:
        level.check_netlist(arguments.netlist)
        netlist = icarus.netlist_sources(arguments.netlist, arguments.models)
        checked, problem = run_view("netlist", netlist, arguments.work, level)
    except (LevelError, icarus.SimulationError) as error:
        problem = f"netlist: {error}"
    if problem:
        failures.append(problem)

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        figure.write_text(f"reset_x: FAIL, {'; '.join(failures)}\n")
        print(f"reset_x: {len(failures)} failures")
        return 1
    message = (f"csc_out_valid, wld_ready, ring_out_valid and ring_out_sof known in all {checked[0]} core "
               f"and {checked[1]} ring cycles after reset, in the RTL and the netlist")
    figure.write_text(f"reset_x: pass, {message}\n")
    print(f"reset_x: pass, {message}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
