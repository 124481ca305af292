#!/usr/bin/env python3
# =============================================================================
# random_enable.py
# Workload symbol under a random enable against a steady run
# =============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import icarus  # noqa: E402
from level import Level, LevelError, add_argument  # noqa: E402

BENCH       = Path(__file__).resolve().parent / "random_enable_tb.sv"
TOP         = "random_enable_tb"
BUILD_JOBS  = 2
RUN_TIMEOUT = 2400
CYCLE_LIMIT = 200000
LISTED      = 6
OLDEST      = (5, 46)
RESULT      = re.compile(r"^RESULT beats=(\d+) cycles=(\d+) low=(\d+) longest=(\d+) "
                         r"loads=(\d+) ring=(\d+) errors=(\d+)$", re.M)

# The fast half of the model is built at -O1. At -Os the C++ compile of the
# routed netlist alone takes over 12 minutes on two cores, and at -O0 the
# runs become five times slower.
VERILATOR = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
             "--output-groups", "8", "--top-module", TOP,
             "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

def build(sources, work, defines, jobs):
    """Verilate the bench with the design. A build of the same sources is reused."""
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"missing source {source}")

    try:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    except FileNotFoundError:
        raise CheckError("verilator is not on PATH")
    print(f"      {version}")

    # Release 5.032 loses writes of bench variables made in the clock engine
    number = re.match(r"Verilator (\d+)\.(\d+)", version)
    if not number or tuple(map(int, number.groups())) < OLDEST:
        raise CheckError(f"{version or 'verilator'} is older than {OLDEST[0]}.{OLDEST[1]:03d}")

    folder = work / "build"
    binary = folder / TOP
    command = VERILATOR + ["-j", str(jobs)] + [f"+define+{name}={value}" for name, value in defines.items()]
    command += ["--Mdir", str(folder), "-o", TOP, str(BENCH)] + [str(source) for source in sources]

    digest = hashlib.sha256(" ".join([version] + command).encode())
    for source in [BENCH] + list(sources):
        digest.update(Path(source).read_bytes())
    stamp = folder / "sources.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"      build of the same sources reused from {folder}")
        return binary, None

    started = time.monotonic()
    stamp.unlink(missing_ok=True)
    log = work / "build.log"
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"verilator ran over {RUN_TIMEOUT} s, see {log}")
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in log.read_text().splitlines() if "%Error" in line or "error:" in line]
        raise CheckError(f"verilator failed ({errors[0] if errors else 'no error line'}), see {log}")
    stamp.write_text(digest.hexdigest())

    # Only the binary is kept, because the C++ and objects of a netlist take 600 MB
    for path in folder.iterdir():
        if path.suffix in (".cpp", ".h", ".o", ".a", ".gch", ".d"):
            path.unlink()
    return binary, time.monotonic() - started


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

class Run:
    def __init__(self, name, binary, work, seed, interrupted, script):
        self.name = name
        self.beats_file = work / f"{name}.beats"
        self.log = work / f"{name}.log"
        self.beats_file.unlink(missing_ok=True)
        command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                   f"+script={script}", f"+beats={self.beats_file}", f"+seed={seed}",
                   f"+interrupted={int(interrupted)}", f"+cycle_limit={CYCLE_LIMIT}"]
        self.stream = open(self.log, "w")
        self.started = time.monotonic()
        self.process = subprocess.Popen(command, stdout=self.stream, stderr=subprocess.STDOUT)

    def stop(self):
        if self.process.poll() is None:
            self.process.kill()
            self.process.wait()
        self.stream.close()

    def finish(self):
        """Wait for the run. Returns the RESULT fields and the beats in order."""
        try:
            status = self.process.wait(timeout=max(1, RUN_TIMEOUT - (time.monotonic() - self.started)))
        except subprocess.TimeoutExpired:
            self.process.kill()
            self.process.wait()
            raise CheckError(f"{self.name} run over {RUN_TIMEOUT} s, see {self.log}")
        finally:
            self.stream.close()
        self.seconds = time.monotonic() - self.started

        output = self.log.read_text()
        for line in output.splitlines():
            if line.startswith("ERROR"):
                print(f"      {self.name}: {line}")
        result = RESULT.search(output)
        if status != 0 or not result or "BENCH DONE" not in output:
            raise CheckError(f"{self.name} run ended early (exit {status}), see {self.log}")
        fields = dict(zip(("beats", "cycles", "low", "longest", "loads", "ring", "errors"),
                          map(int, result.groups())))
        errors = [line for line in output.splitlines() if line.startswith("ERROR")]
        fields["first_error"] = errors[0] if errors else None
        if not self.beats_file.is_file():
            raise CheckError(f"{self.name} run wrote no beats file")
        beats = [line.strip().lower() for line in self.beats_file.read_text().splitlines()]
        if len(beats) != fields["beats"]:
            raise CheckError(f"{self.name} run counted {fields['beats']} beats and wrote {len(beats)}")
        return fields, beats


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def compare(name, beats, reference, lanes):
    """Beat by beat in order. Returns the number of differing, missing and extra beats."""
    differing = 0
    for index, (got, wanted) in enumerate(zip(beats, reference)):
        if got != wanted:
            differing += 1
            if differing <= LISTED:
                subcarrier, layer = divmod(index, lanes)
                print(f"      {name}: beat {index} (subcarrier {subcarrier}, layer {layer}) {got}, expected {wanted}")
    missing = max(0, len(reference) - len(beats))
    extra = max(0, len(beats) - len(reference))
    if differing or missing or extra:
        print(f"      {name}: {differing} differing, {missing} missing, {extra} extra of {len(reference)} beats")
    return differing + missing + extra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="simulate this netlist; without it, the RTL")
    add_argument(parser)
    parser.add_argument("--models")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design description's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--figure", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, choices=(1, 2), default=BUILD_JOBS,
                        help="build jobs, and runs at once")
    arguments = parser.parse_args()

    figure = Path(arguments.figure)
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    view = "netlist" if arguments.netlist else "RTL"

    def fail(message):
        print(f"FAIL  {message}")
        figure.write_text(f"random_enable: FAIL, {message}\n")
        print("random_enable: FAIL")
        return 1

    if arguments.seed < 1:
        return fail(f"seed {arguments.seed} is not a positive integer")

    try:
        level = Level(arguments.level)
        model = level.model()
        if arguments.netlist:
            level.check_netlist(arguments.netlist)
    except LevelError as error:
        return fail(f"cannot run, {error}")
    script = level.workload

    # Reference beats
    try:
        expected, mismatches = model.run_script(script)
    except (OSError, ValueError, model.ScriptError) as error:
        return fail(f"the model cannot run {script} ({error})")
    if mismatches or not expected:
        return fail(f"the model does not replay {script} ({mismatches[:2]})")
    expected = [f"{beat:016x}" for beat in expected]

    runs = []
    try:
        if arguments.netlist:
            sources = icarus.netlist_sources(arguments.netlist, arguments.models)
        elif arguments.rtl:
            sources = [Path(name) for name in arguments.rtl] + [icarus.SRAM_MODEL]
        else:
            sources = icarus.rtl_sources(level)
        binary, build_seconds = build(sources, work, level.defines, arguments.jobs)
        if build_seconds is not None:
            print(f"      verilator build of the {view} in {build_seconds:.0f} s")

        # Both runs at once, one core each, unless one job is allowed
        runs.append(Run("steady", binary, work, arguments.seed, interrupted=False, script=script))
        steady = runs[0]
        if arguments.jobs == 1:
            steady_fields, steady_beats = steady.finish()
        runs.append(Run("random", binary, work, arguments.seed, interrupted=True, script=script))
        interrupted = runs[1]
        if arguments.jobs > 1:
            steady_fields, steady_beats = steady.finish()
        random_fields, random_beats = interrupted.finish()
    except (icarus.SimulationError, CheckError) as error:
        return fail(f"{view}: {error}")
    finally:
        for run in runs:
            run.stop()

    for run, fields in ((steady, steady_fields), (interrupted, random_fields)):
        print(f"      {run.name}: {fields['cycles']} cycles, enable low in {fields['low']}, "
              f"longest low run {fields['longest']}, {fields['beats']} beats, {fields['loads']} load beats, "
              f"{fields['ring']} ring accesses, {run.seconds:.0f} s")

    # Beats first, so that a bench error never hides them
    problems = []
    differences = compare("random against steady", random_beats, steady_beats, level.lanes)
    differences += compare("steady against model", steady_beats, expected, level.lanes)
    differences += compare("random against model", random_beats, expected, level.lanes)
    if differences:
        problems.append(f"{differences} csc_out beats differ, are missing or extra")
    for run, fields in ((steady, steady_fields), (interrupted, random_fields)):
        if fields["errors"]:
            problems.append(f"{fields['errors']} bench errors in the {run.name} run, first: {fields['first_error']}")
    if steady_fields["low"] != 0:
        problems.append(f"the steady run had the enable low in {steady_fields['low']} cycles")
    if random_fields["low"] == 0:
        problems.append("the random run never deasserted the enable")

    fraction = random_fields["low"] / max(1, random_fields["cycles"])
    stalls = (f"seed {arguments.seed}, enable low in {fraction:.1%} of {random_fields['cycles']} cycles, "
              f"longest low run {random_fields['longest']} cycles")
    built = f"build {build_seconds:.0f} s" if build_seconds is not None else "earlier build reused"
    together = "in parallel" if arguments.jobs > 1 else "one after the other"
    timing = f"Verilator, {built}, runs {steady.seconds:.0f} s and {interrupted.seconds:.0f} s {together}"
    if problems:
        return fail(f"{view}: {'; '.join(problems)} ({stalls}, {timing})")

    message = (f"{len(expected)} csc_out beats of the {view} bit-identical to the uninterrupted run "
               f"and the model, {stalls}, {timing}")
    figure.write_text(f"random_enable: pass, {message}\n")
    print(f"ok    {message}")
    print("random_enable: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
