#!/usr/bin/env python3
# =============================================================================
# advance_report.py
# Advance enable report from the setup and hold slacks
# =============================================================================

import argparse
import sys
from pathlib import Path


class ReportError(Exception):
    pass


def read_slacks(path):
    """Header line and {(register, endpoint): (kind, slack)} of one corner."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no slack file {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# corner"):
        raise ReportError(f"{path} has no header")
    slacks = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise ReportError(f"{path}: cannot read '{line}'")
        register, endpoint, kind, slack = fields
        slacks[(register, endpoint)] = (kind, None if slack == "none" else float(slack))
    if not slacks:
        raise ReportError(f"{path} lists no endpoint")
    return lines[0][2:], slacks


def plain(name):
    return name.replace("\\", "")


def unit(endpoint):
    return plain(endpoint).split(".")[0].split("/")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--figure", required=True)
    arguments = parser.parse_args()
    figure = Path(arguments.figure)

    try:
        setup_header, setup = read_slacks(arguments.setup)
        hold_header, hold = read_slacks(arguments.hold)
    except ReportError as error:
        figure.write_text(f"advance_enable: FAIL, cannot run, {error}\n")
        print(f"FAIL  {error}")
        return 1

    failures = []
    if set(setup) != set(hold):
        failures.append(f"the corners found different endpoints ({len(setup)} at SS, {len(hold)} at FF)")

    # Per register
    registers = sorted({register for register, _ in setup} | {register for register, _ in hold})
    rows = []
    for register in registers:
        ends = sorted(endpoint for name, endpoint in setup if name == register)
        kinds = [setup[(register, endpoint)][0] for endpoint in ends]
        setup_slacks = [setup[(register, endpoint)][1] for endpoint in ends]
        hold_slacks = [hold.get((register, endpoint), (None, None))[1] for endpoint in ends]
        units = sorted({unit(endpoint) for endpoint in ends if endpoint != "-"})
        worst_setup = min((slack for slack in setup_slacks if slack is not None), default=None)
        worst_hold = min((slack for slack in hold_slacks if slack is not None), default=None)
        rows.append((plain(register), ", ".join(units), len(ends), kinds.count("register"),
                     kinds.count("gate"), kinds.count("sram"), worst_setup, worst_hold))

        for endpoint, setup_slack, hold_slack in zip(ends, setup_slacks, hold_slacks):
            if setup_slack is None or hold_slack is None:
                failures.append(f"{plain(register)} to {plain(endpoint)} is not timed")
            elif setup_slack < 0 or hold_slack < 0:
                failures.append(f"{plain(register)} to {plain(endpoint)}: setup {setup_slack:.1f} ps, hold {hold_slack:.1f} ps")

    def number(value):
        return "-" if value is None else f"{value:.1f}"

    # Report
    lines = ["Advance enable endpoints", "", f"Setup: {setup_header}", f"Hold:  {hold_header}", "",
             f"{'Register':58} {'Unit':26} {'Ends':>5} {'Regs':>5} {'Gates':>5} {'SRAM':>5} {'Setup SS':>9} {'Hold FF':>9}"]
    for name, units, ends, flops, gates, srams, worst_setup, worst_hold in rows:
        lines.append(f"{name:58} {units:26} {ends:5d} {flops:5d} {gates:5d} {srams:5d} "
                     f"{number(worst_setup):>9} {number(worst_hold):>9}")
    lines += ["", f"{'Register':58} {'Endpoint':70} {'Kind':8} {'Setup SS':>9} {'Hold FF':>9}"]
    for register, endpoint in sorted(setup, key=lambda key: (setup[key][1] is not None, setup[key][1] or 0)):
        kind, setup_slack = setup[(register, endpoint)]
        hold_slack = hold.get((register, endpoint), (None, None))[1]
        lines.append(f"{plain(register):58} {plain(endpoint):70} {kind:8} {number(setup_slack):>9} {number(hold_slack):>9}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(rows) + 6]))

    worst_setup = min((row[6] for row in rows if row[6] is not None), default=None)
    worst_hold = min((row[7] for row in rows if row[7] is not None), default=None)
    summary = (f"{len(rows)} registers, {len(setup)} endpoints, worst setup {number(worst_setup)} ps at SS, "
               f"worst hold {number(worst_hold)} ps at FF")
    if failures:
        for failure in failures[:20]:
            print(f"FAIL  {failure}")
        figure.write_text(f"advance_enable: FAIL, {len(failures)} endpoints fail, {summary}\n")
        print(f"advance_report: {len(failures)} failures, report in {arguments.report}")
        return 1
    figure.write_text(f"advance_enable: pass, {summary}\n")
    print(f"advance_report: pass, {summary}, report in {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
