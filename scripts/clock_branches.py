#!/usr/bin/env python3
# ==============================================================================
# clock_branches.py
# Clock insertion delay by branch and corner
# ==============================================================================

import argparse
import csv
import statistics
import sys

BRANCHES = ["ungated", "gated", "gate", "sram_gate", "sram", "ring"]
WATCHED = {
    "role register": "u_csr.head$",
    "cascade adder": "u_cascade.add_data\\[0\\]$",
}


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"clock_branches: {path} holds no sinks")
    for row in rows:
        for key in ("late_ps", "early_ps"):
            try:
                row[key] = float(row[key])
            except ValueError:
                sys.exit(f"clock_branches: {path}: no {key} arrival for {row['sink']}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "TSV"), required=True)
    args = parser.parse_args()

    tables = {name: read(path) for name, path in args.corner}
    print("Late clock arrival at each clock pin (ps, derated), by branch")
    print()
    header = f"{'branch':<10} {'sinks':>6}" + "".join(f" {name + ' mean':>9} {'min':>6} {'max':>6}" for name in tables)
    print(header)
    print("-" * len(header))
    for branch in BRANCHES:
        line = None
        for name, rows in tables.items():
            values = [row["late_ps"] for row in rows if row["branch"] == branch]
            if not values:
                continue
            if line is None:
                line = f"{branch:<10} {len(values):>6}"
            line += f" {statistics.mean(values):>9.1f} {min(values):>6.1f} {max(values):>6.1f}"
        if line:
            print(line)
    print()
    for label, prefix in WATCHED.items():
        cells = []
        for name, rows in tables.items():
            match = [row for row in rows if row["sink"].startswith(prefix)]
            if len(match) != 1:
                sys.exit(f"clock_branches: {label} ({prefix}) found {len(match)} times")
            cells.append(f"{name} late {match[0]['late_ps']:.1f} early {match[0]['early_ps']:.1f}")
        print(f"{label:<14} " + ", ".join(cells))
    delays = {row["delay_buffers"] for row in next(iter(tables.values())) if row["branch"] == "ungated"}
    print(f"delay buffers ahead of the ungated registers: {', '.join(sorted(delays))}")


if __name__ == "__main__":
    main()
