#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py
# Supply feed points under the assumed bumps
# ==============================================================================
"""Writes the [power] block at the end of a level's sign-off configuration:
the points at which each assumed bump feeds the M9 straps of its rail, on
the die and core of the level's flow configuration."""

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Die and M9 straps (um), as flow/pdn.tcl and the level's outline give them
# ------------------------------------------------------------------------------

# The straps end 0.009 um outside the core rows
STRAP_OVERHANG = 0.009
STRAP_WIDTH  = 1.6
STRAP_PITCH  = 10.0
STRAP_FIRST  = {"VSS": 6.16, "VDD": 8.96}

# ------------------------------------------------------------------------------
# Bump lattice (um)
# ------------------------------------------------------------------------------

BUMP_PITCH = 50.0
PAD_SIZE   = 16.0
FEED_STEP  = 4.0
BUMPS = {
    "VDD": {"first_x": 14.96, "rows": [35.0, 85.0]},
    "VSS": {"first_x": 39.96, "rows": [10.0, 60.0, 110.0]},
}

HEADER = """[power]
# Written by scripts/bump_sources.py; edit the script, not this block.
"""


def outline(config):
    """Die and core boxes, from the last DIE_AREA and CORE_AREA of a flow configuration"""
    boxes = {}
    for name in ("DIE_AREA", "CORE_AREA"):
        found = re.findall(rf"^export\s+{name}\s*=\s*([0-9. ]+)$", config.read_text(), re.M)
        if not found:
            sys.exit(f"{config}: no {name}")
        boxes[name] = [float(value) for value in found[-1].split()]
        if len(boxes[name]) != 4:
            sys.exit(f"{config}: {name} is not a box")
    return boxes["DIE_AREA"], boxes["CORE_AREA"]


def set_outline(config):
    global DIE_WIDTH, DIE_HEIGHT, STRAP_BOTTOM, STRAP_TOP
    die, core = outline(config)
    DIE_WIDTH    = die[2] - die[0]
    DIE_HEIGHT   = die[3] - die[1]
    STRAP_BOTTOM = round(core[1] - STRAP_OVERHANG, 3)
    STRAP_TOP    = round(core[3] + STRAP_OVERHANG, 3)


def straps(rail):
    centres = []
    centre = STRAP_FIRST[rail]
    while centre + STRAP_WIDTH / 2 <= DIE_WIDTH:
        centres.append(round(centre, 3))
        centre += STRAP_PITCH
    return centres


def bumps(rail):
    lattice = BUMPS[rail]
    half = PAD_SIZE / 2
    centres = []
    for y in lattice["rows"]:
        x = lattice["first_x"]
        while x + half <= DIE_WIDTH:
            if x - half >= 0 and y - half >= 0 and y + half <= DIE_HEIGHT:
                centres.append((x, y))
            x += BUMP_PITCH
    return centres


def feed_rows(rail):
    half = PAD_SIZE / 2
    rows = []
    for x, y in bumps(rail):
        for centre in straps(rail):
            if centre - STRAP_WIDTH / 2 < x - half or centre + STRAP_WIDTH / 2 > x + half:
                continue
            along = [y - half + FEED_STEP * step for step in range(int(PAD_SIZE / FEED_STEP) + 1)]
            rows.append([(centre, point) for point in along if STRAP_BOTTOM <= point <= STRAP_TOP])
    return rows


def block():
    lines = [HEADER.rstrip("\n")]
    for rail in ("VDD", "VSS"):
        rows = feed_rows(rail)
        print(f"{rail}: {len(bumps(rail))} bumps, {len(rows)} straps under pads, "
              f"{sum(len(row) for row in rows)} points", file=sys.stderr)
        lines.append(f"sources.{rail} = [")
        for row in rows:
            lines.append("    " + ", ".join(f'["M9", {x:7.2f}, {y:7.2f}]' for x, y in row) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=Path, help="sign-off configuration whose [power] block ends the file")
    parser.add_argument("--check", action="store_true", help="fail if the block differs instead of writing it")
    parser.add_argument("--flow-config", type=Path, default=Path("flow/config.mk"),
                        help="flow configuration that gives the level's die and core")
    args = parser.parse_args()
    set_outline(args.flow_config)

    text = args.config.read_text()
    start = text.find("\n[power]\n")
    if start < 0:
        sys.exit(f"{args.config}: no [power] block")
    updated = text[:start + 1] + block()
    if args.check:
        if updated != text:
            sys.exit(f"{args.config}: [power] block differs from scripts/bump_sources.py")
        return
    args.config.write_text(updated)


if __name__ == "__main__":
    main()
