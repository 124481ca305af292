#!/usr/bin/env python3
# ==============================================================================
# unit_area.py
# Cells and area by unit from a hierarchical synthesis
# ==============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^=== (\S+) ===$", re.M)
AREA   = re.compile(r"Chip area for module '\\?([^']+)': ([0-9.]+)")
CELLS  = re.compile(r"^\s+(\d+)\s+\S+\s+cells$", re.M)


def unit_of(path):
    """Top-level instance of a module path, with the lanes and predictors folded together"""
    parts = path.split(".")
    if len(parts) < 2:
        return "top"
    unit = parts[1]
    if unit.startswith("u_lane["):
        return "u_lane[k]"
    if unit == "u_epoch_ctrl" and len(parts) > 2 and parts[2].startswith("u_dpred["):
        return "u_epoch_ctrl.u_dpred[k]"
    return unit


def units(report):
    text = report.read_text()
    starts = [match.start() for match in MODULE.finditer(text)] + [len(text)]
    area = collections.Counter()
    cells = collections.Counter()
    for start, end in zip(starts, starts[1:]):
        block = text[start:end]
        name = MODULE.match(block).group(1)
        found_area = AREA.search(block)
        found_cells = CELLS.search(block)
        if not found_area or not found_cells:
            sys.exit(f"{report}: module {name} has no cell count or area")
        path = name.split("$", 1)[1] if "$" in name else name
        unit = unit_of(path)
        area[unit] += float(found_area.group(2))
        cells[unit] += int(found_cells.group(1))
    if not area:
        sys.exit(f"{report}: no module statistics")
    return cells, area


def main():
    parser = argparse.ArgumentParser(description="Cells and area by unit of one or more synthesis reports")
    parser.add_argument("reports", nargs="+", type=Path, help="synth_stat.txt of a hierarchical synthesis, one per level")
    parser.add_argument("--names", nargs="+", help="column names, one per report")
    arguments = parser.parse_args()
    names = arguments.names or [report.parent.name for report in arguments.reports]
    if len(names) != len(arguments.reports):
        sys.exit("unit_area: one name per report")

    results = [units(report) for report in arguments.reports]
    every_unit = sorted({unit for cells, _ in results for unit in cells}, key=lambda unit: -results[-1][1].get(unit, 0.0))
    header = f"{'unit':26s}" + "".join(f"{name + ' cells':>20s}{'um2':>10s}" for name in names)
    print(header)
    for unit in every_unit:
        print(f"{unit:26s}" + "".join(f"{cells.get(unit, 0):20d}{area.get(unit, 0.0):10.1f}" for cells, area in results))
    print(f"{'total':26s}" + "".join(f"{sum(cells.values()):20d}{sum(area.values()):10.1f}" for cells, area in results))


if __name__ == "__main__":
    main()
