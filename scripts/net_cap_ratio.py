#!/usr/bin/env python3
# ==============================================================================
# net_cap_ratio.py
# Extracted against estimated wire capacitance by net class
# ==============================================================================

import argparse
import statistics
import sys


def load(path):
    nets = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 8:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            nets[fields[0]] = [float(value) for value in fields[1:]]
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="net table of the estimated stage")
    parser.add_argument("extracted", help="net table of the extracted stage")
    parser.add_argument("--srams", required=True, help="SRAM x spans as x0:x1,... (um)")
    parser.add_argument("--row-bottom", type=float, required=True, help="south edge of the SRAM row (um)")
    parser.add_argument("--min-length", type=float, default=25.0, help="shortest net counted, half perimeter (um)")
    arguments = parser.parse_args()

    spans = [tuple(float(value) for value in span.split(":")) for span in arguments.srams.split(",")]
    estimate = load(arguments.estimate)
    extracted = load(arguments.extracted)

    classes = {"crosses an SRAM of the row": [], "in the row, crossing none": [], "below the row": []}
    for name, (length, capacitance, _, x_min, _, x_max, y_max) in estimate.items():
        if name not in extracted or length < arguments.min_length or capacitance <= 0.01:
            continue
        ratio = extracted[name][1] / capacitance
        in_row = y_max > arguments.row_bottom + 2.0
        crossing = in_row and any(x_min < west and x_max > east for west, east in spans)
        if crossing:
            classes["crosses an SRAM of the row"].append(ratio)
        elif in_row:
            classes["in the row, crossing none"].append(ratio)
        else:
            classes["below the row"].append(ratio)

    print(f"nets of {arguments.min_length:.0f} um and longer, extracted / estimated wire capacitance")
    print(f"{'class':30s} {'nets':>6s} {'median':>7s} {'p90':>6s} {'over 1.3':>9s}")
    for name, ratios in classes.items():
        if not ratios:
            print(f"{name:30s} {0:6d}")
            continue
        ratios.sort()
        over = sum(ratio > 1.3 for ratio in ratios) / len(ratios)
        print(f"{name:30s} {len(ratios):6d} {statistics.median(ratios):7.3f} "
              f"{ratios[int(0.9 * len(ratios))]:6.3f} {over:9.1%}")


main()
