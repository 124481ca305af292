#!/usr/bin/env bash
# =============================================================================
# advance_bad.sh
# Advance enable check run on broken inputs
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

# The paths are the level's and come from make own-advance-bad
odb=${OWN_ODB:?}
spef_dir=${OWN_SPEF_DIR:?}
config=${OWN_CONFIG:?}
threads=${OWN_THREADS:-3}
work=$(realpath -m "${OWN_WORK:?}")
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

check() {
    local name=$1
    shift
    env OWN_ODB="$odb" OWN_SPEF_DIR="$spef_dir" OWN_CONFIG="$config" OWN_THREADS="$threads" OWN_WORK="$work/$name" \
        OWN_FIGURE="$work/$name.txt" "$@" bash scripts/own/advance_enable.sh > "$work/$name.log" 2>&1
}

# A bad input must fail, and with the message expected of it
expect_failure() {
    local name=$1
    local message=$2
    shift 2
    echo "=== bad input $name"
    if check "$name" "$@"; then
        echo "MISSED  $name passed, see $work/$name.log"
        missed=$((missed + 1))
    elif ! grep -q -- "$message" "$work/$name.log"; then
        echo "MISSED  $name failed without '$message', see $work/$name.log"
        missed=$((missed + 1))
    else
        grep -E '^FAIL ' "$work/$name.log" | head -n 3
        caught=$((caught + 1))
    fi
}

# A copy of the good session files, edited by an awk program on each corner
edited() {
    local name=$1
    local program=$2
    mkdir -p "$work/$name"
    for corner in slow fast; do
        awk -F '\t' -v OFS='\t' "$program" "$work/good/advance_$corner.tsv" > "$work/$name/advance_$corner.tsv"
    done
}

# ------------------------------------------------------------------------------
# Good input
# ------------------------------------------------------------------------------

echo "=== good input"
if ! check good; then
    grep -E '^FAIL ' "$work/good.log" | head -n 5
    echo "advance_bad: the check fails on the good input, see $work/good.log"
    exit 1
fi
cat "$work/good.txt"

# ------------------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------------------

expect_failure late_input "FAIL  seq_adv_en to .*: setup -" OWN_SDC=tests/own/advance_late_input.sdc

edited no_gate_section '/^\[gate\]$/ { skip = 1; next } /^\[register\]$/ { skip = 0 } !skip'
expect_failure no_gate_section "has no section \[gate\]" OWN_REPORT_ONLY=1

# One flop fewer in both corners, against unchanged totals
edited lost_register 'drop { drop = 0; next } /^\[register\]$/ { drop = 1 } { print }'
expect_failure lost_register "the classes hold [0-9]* registers, the database" OWN_REPORT_ONLY=1

# A lane flop taken off its clock gate is frozen by nothing
edited ungated_register '/^\[/ { section = $0 }
    section == "[register]" && !done && $1 ~ /^u_lane/ && $3 ~ /^gate:/ { $3 = "port:clk"; done = 1 }
    { print }'
expect_failure ungated_register "is neither frozen nor in a class" OWN_REPORT_ONLY=1

# Zero slack is not positive
edited zero_slack 'section == "[endpoint]" && !done { $4 = "0.0"; done = 1 } /^\[/ { section = $0 } { print }'
expect_failure zero_slack "setup 0.0 ps" OWN_REPORT_ONLY=1

# A macro gate enabled straight from the port, which no advance register reaches
edited macro_gate_port '/^\[/ { section = $0 }
    section == "[gate]" && !done && $1 ~ /u_macro_gate/ { $3 = "port:seq_adv_en"; done = 1 }
    { print }'
expect_failure macro_gate_port "SRAM clock gate .* is enabled from port:seq_adv_en" OWN_REPORT_ONLY=1

# Every macro gate's enable ANDed with the advance, in a database copy. The
# copy keeps the original's file name, from which the check takes the stage.
broken_odb=$work/macro_gate_advance_odb/$(basename "$odb")
mkdir -p "$(dirname "$broken_odb")"
if OWN_ODB=$odb OWN_BAD_ODB=$broken_odb openroad -no_init -exit -threads "$threads" tests/own/macro_gate_advance.tcl \
    > "$work/macro_gate_advance_odb.log" 2>&1; then
    expect_failure macro_gate_advance "SRAM clock gate .* has its enable reached from seq_adv_en" OWN_ODB="$broken_odb"
else
    echo "=== bad input macro_gate_advance"
    echo "MISSED  macro_gate_advance could not be built: $(grep -E '^(macro_gate_advance:|\[ERROR|Error)' \
        "$work/macro_gate_advance_odb.log" | tail -n 1)"
    missed=$((missed + 1))
fi

echo "advance bad inputs: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
