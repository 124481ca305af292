#!/usr/bin/env python3
# =============================================================================
# sram_accesses.py
# SRAM reads and writes on the workload, by simulation
# =============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

MONITOR     = Path(__file__).resolve().parent / "sram_accesses.sv"
BUILD_JOBS  = 2
RUN_TIMEOUT = 600
LINE        = re.compile(r"^SRAM (\S+) cycles (\d+) reads (\d+) writes (\d+) unknown (\d+)$", re.M)

# As sign-off builds the bench, with the monitor as a second top module
VERILATOR = ["verilator", "--binary", "--timing",
             "--x-initial", "unique", "--x-assign", "unique", "-j", str(BUILD_JOBS),
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-UNOPTFLAT",
             "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--output-groups", "4", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


def stop(message):
    print(f"sram_accesses: {message}")
    sys.exit(1)


# Included files are named from the checkout's root, as sign-off reads them.
# The include is one file or a list of them.
def read_config(root, path):
    settings = tomllib.loads((root / path).read_text())
    included = settings.get("include", [])
    if isinstance(included, str):
        included = [included]
    return settings, [settings] + [tomllib.loads((root / name).read_text()) for name in included]


# The bench's defines are given as a table of names and values or as a list
# of NAME=VALUE strings.
def define_flags(defines):
    if isinstance(defines, dict):
        return [f"-D{name}" if value is True else f"-D{name}={value}" for name, value in defines.items()]
    if isinstance(defines, list) and all(isinstance(define, str) for define in defines):
        return [f"-D{define}" for define in defines]
    stop(f"bench defines in an unknown form: {defines!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="checkout holding the sign-off configuration, rtl, tb and tests")
    parser.add_argument("--config", default="signoff/scamander.toml", help="the level's sign-off configuration")
    parser.add_argument("--work", default="build/power/sram_accesses")
    parser.add_argument("--out", default="build/power/sram_accesses.tsv")
    parser.add_argument("--test", default="workload")
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    work = Path(arguments.work).resolve()
    out = Path(arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Sources
    try:
        settings, tables = read_config(root, arguments.config)
        design_file = settings["design"]
        design = json.loads((root / design_file).read_text())
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"cannot read the design's settings from {arguments.config}: {error}")
    models = [model for table in tables for macro in table.get("macro", []) for model in macro.get("model", [])]
    if not models:
        stop(f"{arguments.config} and its includes give no SRAM model")
    sources = [root / name for name in models + design["files"] + design["bench"]["files"]]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        stop(f"missing sources: {' '.join(missing)}")
    includes = [f"-I{root / folder}" for folder in design.get("inc", []) + design["bench"].get("inc", [])]
    period = design["clocks"][0]["period_ns"]
    if f"+test={arguments.test}" not in design["bench"]["plusargs"]:
        stop(f"{design_file} runs no bench case +test={arguments.test}")
    bench = design["bench"]
    defines = define_flags(bench.get("defines") or [])
    flags = ["--timescale", bench.get("timescale") or "1ns/1ps", f"-DSRAM_ACCESSES_BENCH={bench['top']}"] + defines

    # Build
    started = time.monotonic()
    command = VERILATOR + flags + ["--Mdir", str(work / "obj"), "-o", "bench"] + includes \
        + [str(source) for source in sources] + [str(MONITOR)]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    except FileNotFoundError:
        stop("verilator is not on PATH")
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        stop(f"build failed, see {work / 'build.log'}")
    built = time.monotonic() - started

    # Run
    started = time.monotonic()
    command = [str(work / "obj" / "bench"), "+verilator+seed+1", f"+test={arguments.test}",
               f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        stop(f"the run took longer than {RUN_TIMEOUT} s")
    log = result.stdout + result.stderr
    (work / "run.log").write_text(log)
    ran = time.monotonic() - started
    if result.returncode != 0 or "BENCH PASS" not in log:
        stop(f"the bench did not pass, see {work / 'run.log'}")

    counts = LINE.findall(log)
    if not counts:
        stop(f"no SRAM counts in {work / 'run.log'}")
    with open(out, "w") as table:
        print(f"# +test={arguments.test} +period_ns={period} on the RTL of {root}, {design_file}"
              + (f", defines {' '.join(defines)}" if defines else ""), file=table)
        print("wrapper\tcycles\treads\twrites\tunknown", file=table)
        for fields in counts:
            print("\t".join(fields), file=table)
    for wrapper, cycles, reads, writes, unknown in counts:
        print(f"{wrapper:28s} cycles {cycles:>6s} reads {reads:>5s} writes {writes:>5s} unknown {unknown}")
    print(f"sram_accesses: {len(counts)} SRAMs written to {out}, build {built:.0f} s, run {ran:.1f} s")


main()
