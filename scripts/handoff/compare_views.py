#!/usr/bin/env python3
# ==============================================================================
# compare_views.py
# One level's views against a released set
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES   = ["func", "shift"]

# Lines that carry a date or a tool version and may differ between runs
UNDATED = re.compile(r"^\s*(date|revision)\s*:|^\s*#\s*Created .* \d{2}:\d{2}|^// Generated .* \d{2}:\d{2}", re.I)
NUMBER  = re.compile(r"-?\d+\.\d+(?:[eE][-+]?\d+)?|-?\d+(?:[eE][-+]?\d+)?")


def undated(text):
    return [line for line in text.splitlines() if not UNDATED.search(line)]


# A GDS stream carries the write date in each BGNLIB and BGNSTR record
GDS_DATED = {0x0102, 0x0502}


def undated_gds(data):
    """The stream with every date field zeroed; None where it is no valid stream"""
    out = bytearray(data)
    position = 0
    while position + 4 <= len(out):
        length = int.from_bytes(out[position:position + 2], "big")
        kind = int.from_bytes(out[position + 2:position + 4], "big")
        if length < 4 or position + length > len(out):
            return None
        if kind in GDS_DATED:
            out[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == 0x0400:
            return bytes(out[:position])
    return None


def undated_spef(data):
    return b"\n".join(line for line in data.split(b"\n") if not line.startswith(b"*DATE "))


# Two Liberty texts are taken as equal when they differ only in numbers, and
# each pair of numbers differs by no more than one unit of the last printed
# digit of either.
def liberty_difference(ours, theirs):
    lines_ours, lines_theirs = undated(ours), undated(theirs)
    if len(lines_ours) != len(lines_theirs):
        return f"{len(lines_ours)} lines against {len(lines_theirs)}", 0, 0.0
    changed = 0
    largest = 0.0
    for number, (one, other) in enumerate(zip(lines_ours, lines_theirs), 1):
        if one == other:
            continue
        if NUMBER.sub("#", one) != NUMBER.sub("#", other):
            return f"line {number} differs in more than numbers: {one.strip()[:80]}", changed, largest
        for first, second in zip(NUMBER.findall(one), NUMBER.findall(other)):
            if first == second:
                continue
            digits = max(len(value.split(".")[1].split("e")[0].split("E")[0]) if "." in value else 0
                         for value in (first, second))
            gap = abs(float(first) - float(second))
            if gap > 10 ** -digits * 1.0001:
                return f"line {number}: {first} against {second}", changed, largest
            changed += 1
            largest = max(largest, gap)
    return None, changed, largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--reference", type=Path, required=True)
    arguments = parser.parse_args()
    cell = arguments.cell

    names = [f"{cell}.gds", f"{cell}.v", f"{cell}_physical.v", f"{cell}.lef"] + \
        [f"{cell}_{corner}.spef" for corner in CORNERS] + \
        [f"{cell}_{mode}_{corner}.{kind}" for kind in ("sdc", "lib") for mode in MODES for corner in CORNERS]

    failed = 0
    print(f"{'view':28s} {'bytes':>10s}  result")
    for name in names:
        ours, theirs = arguments.views / name, arguments.reference / name
        if not ours.is_file() or not theirs.is_file():
            print(f"{name:28s} {'-':>10s}  FAIL, missing in {arguments.views if not ours.is_file() else arguments.reference}")
            failed += 1
            continue
        size = ours.stat().st_size
        one, other = ours.read_bytes(), theirs.read_bytes()
        if one == other:
            print(f"{name:28s} {size:10d}  identical")
            continue
        if name.endswith(".gds") or name.endswith(".spef"):
            strip = undated_gds if name.endswith(".gds") else undated_spef
            first, second = strip(one), strip(other)
            if first is not None and first == second:
                print(f"{name:28s} {size:10d}  equal but for dates")
            else:
                print(f"{name:28s} {size:10d}  FAIL, differs ({theirs.stat().st_size} bytes in the reference)")
                failed += 1
            continue
        text, reference = one.decode(errors="replace"), other.decode(errors="replace")
        if name.endswith(".lib"):
            problem, changed, largest = liberty_difference(text, reference)
            if problem:
                print(f"{name:28s} {size:10d}  FAIL, {problem}")
                failed += 1
            else:
                print(f"{name:28s} {size:10d}  equal within print precision, {changed} of its numbers off "
                      f"by at most {largest:g}")
            continue
        if undated(text) == undated(reference):
            print(f"{name:28s} {size:10d}  equal but for dates")
        else:
            print(f"{name:28s} {size:10d}  FAIL, differs")
            failed += 1

    verdict = "pass" if not failed else f"FAIL, {failed} of {len(names)} views differ"
    print(f"compare_views: {verdict}, {arguments.views} against {arguments.reference}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
