#!/usr/bin/env bash
# =============================================================================
# sram_clock_bad.sh
# SRAM clock check run on broken macro clock gates
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

level=${OWN_LEVEL:?}
netlist=${OWN_NETLIST:?}
models=${OWN_MODELS:?}
work=$(realpath -m "${OWN_WORK:?}")
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

# A bad input must fail, and with the message expected of it
expect_failure() {
    local mode=$1
    local message=$2
    echo "=== bad input $mode"
    if ! python3 tests/own/sram_gate_break.py "$mode" "$netlist" "$work/$mode.v" > "$work/$mode.log" 2>&1; then
        echo "MISSED  $mode could not be built: $(tail -n 1 "$work/$mode.log")"
        missed=$((missed + 1))
        return
    fi
    if python3 scripts/own/sram_clock.py --level "$level" --netlist "$work/$mode.v" --models "$models" \
           --work "$work/$mode" --figure "$work/$mode.txt" >> "$work/$mode.log" 2>&1; then
        echo "MISSED  $mode passed, see $work/$mode.log"
        missed=$((missed + 1))
    elif ! grep -q -E -- "$message" "$work/$mode.log"; then
        echo "MISSED  $mode failed without '$message', see $work/$mode.log"
        missed=$((missed + 1))
    else
        grep -E '^FAIL ' "$work/$mode.log" | head -n 3
        caught=$((caught + 1))
    fi
    rm -f "$work/$mode.v"
}

expect_failure writes  "^FAIL  .*[1-9][0-9]* accesses without an edge"
expect_failure advance "^FAIL  .*[1-9][0-9]* accesses without an edge"
expect_failure open    "^FAIL  [1-9][0-9]* idle edges"

echo "sram_clock bad inputs: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
