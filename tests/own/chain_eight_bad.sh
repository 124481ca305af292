#!/usr/bin/env bash
# =============================================================================
# chain_eight_bad.sh
# Chain timing on broken views and clock arrivals
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

cell=${CHAIN_CELL:?}
views=$(realpath "${CHAIN_VIEWS:?}")
pitch=${CHAIN_PITCH:?}
other_pitch=${CHAIN_OTHER_PITCH:?}
clk_arrival=${CHAIN_CLK_ARRIVAL:?}
ring_arrival=${CHAIN_RING_ARRIVAL:?}
mode=${CHAIN_MODE:-func}
derate=${CHAIN_DERATE:-sdc}
tech_lef=${CHAIN_TECH_LEF:?}
work=$(realpath -m "${CHAIN_WORK:?}")
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

stop() {
    echo "chain_eight_bad: $1"
    exit 1
}

# A copy links every view and replaces or removes only the broken one
copy_views() {
    local name=$1
    mkdir -p "$work/$name.views"
    for file in "$views"/*; do
        [ -f "$file" ] && ln -s "$file" "$work/$name.views/$(basename "$file")"
    done
}

# Arrivals of the default pattern with one position's value replaced
arrivals_with() {
    local list=$1 position=$2 value=$3
    python3 -c 'import sys; values = sys.argv[1].split(); values[int(sys.argv[2])] = sys.argv[3]; print(" ".join(values))' \
        "$list" "$position" "$value"
}

run_chain() {
    local name=$1 folder=$2 chain_pitch=$3 clk=$4 ring=$5
    python3 scripts/chain/chain_eight.py --cell "$cell" --views "$folder" --mode "$mode" --pitch "$chain_pitch" \
        --clk-arrival "$clk" --ring-arrival "$ring" --derate "$derate" --tech-lef "$tech_lef" --work "$work/$name" \
        > "$work/$name.log" 2>&1
}

# The check must fail, and for the reason given
expect_failure() {
    local name=$1 reason=$2
    shift 2
    echo "=== bad input $name"
    if run_chain "$name" "$@"; then
        echo "MISSED  $name: the chain passed, see $work/$name.log"
        missed=$((missed + 1))
    elif grep -q -E "^FAIL  $reason" "$work/$name.log"; then
        grep -E '^FAIL ' "$work/$name.log" | head -n 3 | cut -c 1-160
        caught=$((caught + 1))
    else
        echo "MISSED  $name: no failure '$reason', see $work/$name.log"
        missed=$((missed + 1))
    fi
}

echo "=== control: the views as they are"
run_chain control "$views" "$pitch" "$clk_arrival" "$ring_arrival" \
    || { tail -n 12 "$work/control.log"; stop "the unbroken chain failed, see $work/control.log"; }
tail -n 1 "$work/control.log"

# Position 4's clk and position 5's ring_clk 250 ps late, well past the
# neighbour skew of the integration notes and each joint's hold margin
expect_failure late_clk "joint 4 csc: min slack -" \
    "$views" "$pitch" "$(arrivals_with "$clk_arrival" 4 250)" "$ring_arrival"
expect_failure late_ring_clk "joint 5 ring: min slack -" \
    "$views" "$pitch" "$clk_arrival" "$(arrivals_with "$ring_arrival" 5 250)"

copy_views missing_view
rm "$work/missing_view.views/${cell}_${mode}_FF.lib"
expect_failure missing_view "$cell: the LEF, netlist .* missing .*${cell}_${mode}_FF.lib" \
    "$work/missing_view.views" "$pitch" "$clk_arrival" "$ring_arrival"

expect_failure other_pitch "${cell}.lef is ${other_pitch} um wide, the chain pitch" \
    "$views" "$other_pitch" "$clk_arrival" "$ring_arrival"

# One east pin moved up by one pin pitch of 0.432 um
copy_views moved_pin
rm "$work/moved_pin.views/$cell.lef"
python3 - "$views/$cell.lef" "$work/moved_pin.views/$cell.lef" <<'PYTHON' || stop "cannot move a pin in the LEF"
import re
import sys
text = open(sys.argv[1]).read()
block = re.search(r"^  PIN csc_out_data\[7\]\n.*?^  END csc_out_data\[7\]\n", text, re.M | re.S)
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
               lambda m: f"RECT  {m[1]} {float(m[2]) + 0.432:.3f} {m[3]} {float(m[4]) + 0.432:.3f} ;", block[0])
if moved == block[0]:
    sys.exit("no RECT in the pin")
open(sys.argv[2], "w").write(text[:block.start()] + moved + text[block.end():])
PYTHON
expect_failure moved_pin "joint 1: the [0-9]+ output pins of u_0 touch .*: 1 apart, csc_out_data\[7\]" \
    "$work/moved_pin.views" "$pitch" "$clk_arrival" "$ring_arrival"

echo "chain_eight_bad: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -eq 5 ]
