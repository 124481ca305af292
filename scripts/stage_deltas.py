#!/usr/bin/env python3
# ==============================================================================
# stage_deltas.py
# Endpoint slack change between two flow stages
# ==============================================================================

import argparse
import re
import statistics
import sys

LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)")


def slacks(path):
    found = {}
    with open(path) as report:
        for line in report:
            match = LINE.match(line)
            if match:
                found.setdefault(match.group(1), float(match.group(4)))
    if not found:
        sys.exit(f"{path}: no endpoint lines")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("early")
    parser.add_argument("late")
    parser.add_argument("--worst", type=int, default=200, help="endpoints taken from the late stage's worst")
    parser.add_argument("--show", type=int, default=8)
    arguments = parser.parse_args()

    early = slacks(arguments.early)
    late = slacks(arguments.late)
    ranked = sorted(late, key=late.get)[: arguments.worst]
    pairs = [(name, early[name], late[name]) for name in ranked if name in early]
    if not pairs:
        sys.exit("no endpoint is in both reports")
    changes = sorted(late_slack - early_slack for _, early_slack, late_slack in pairs)
    decile = changes[max(0, len(changes) // 10 - 1)]
    print(f"{len(pairs)} of the late stage's {len(ranked)} worst endpoints are in both reports")
    print(f"slack change late - early: worst {changes[0]:+.1f}, 10th percentile {decile:+.1f}, "
          f"median {statistics.median(changes):+.1f}, best {changes[-1]:+.1f} ps")
    for name, early_slack, late_slack in sorted(pairs, key=lambda pair: pair[2] - pair[1])[: arguments.show]:
        print(f"  {late_slack - early_slack:+7.1f}  {early_slack:8.1f} -> {late_slack:8.1f}  {name}")


main()
