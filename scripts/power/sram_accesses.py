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
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
             "--x-initial", "unique", "--x-assign", "unique", "-j", str(BUILD_JOBS),
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-UNOPTFLAT",
             "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--output-groups", "4", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


def stop(message):
    print(f"sram_accesses: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="checkout holding design.json, rtl, tb and tests")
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
        design = json.loads((root / "design.json").read_text())
        config = tomllib.loads((root / "signoff" / "scamander.toml").read_text())
    except (OSError, ValueError) as error:
        stop(f"cannot read the design's settings: {error}")
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    sources = [root / name for name in models + design["files"] + design["bench"]["files"]]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        stop(f"missing sources: {' '.join(missing)}")
    includes = [f"-I{root / folder}" for folder in design.get("inc", []) + design["bench"].get("inc", [])]
    period = design["clocks"][0]["period_ns"]
    if f"+test={arguments.test}" not in design["bench"]["plusargs"]:
        stop(f"design.json runs no bench case +test={arguments.test}")

    # Build
    started = time.monotonic()
    command = VERILATOR + ["--Mdir", str(work / "obj"), "-o", "bench"] + includes \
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
        print(f"# +test={arguments.test} +period_ns={period} on the RTL of {root}", file=table)
        print("wrapper\tcycles\treads\twrites\tunknown", file=table)
        for fields in counts:
            print("\t".join(fields), file=table)
    for wrapper, cycles, reads, writes, unknown in counts:
        print(f"{wrapper:28s} cycles {cycles:>6s} reads {reads:>5s} writes {writes:>5s} unknown {unknown}")
    print(f"sram_accesses: {len(counts)} SRAMs written to {out}, build {built:.0f} s, run {ran:.1f} s")


main()
