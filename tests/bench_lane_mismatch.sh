#!/usr/bin/env bash
# ==============================================================================
# bench_lane_mismatch.sh
# Four-lane bench must fail on a three-lane top
# ==============================================================================
#
# Usage: tests/bench_lane_mismatch.sh SCRATCH [TOP]
#
# A TOP argument replaces the three-lane copy of the derivative's top, so
# that the real four-lane top can show this script failing.

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 SCRATCH [TOP]"
    exit 2
fi
scratch=$(mkdir -p "$1" && cd "$1" && pwd) || exit 2
design=designs/scamander_l4.json
test=+test=ring

# Top with the derivative's name and three lanes
if [ $# -eq 2 ]; then
    top=$(realpath "$2")
else
    top=$scratch/scamander_l4.sv
    sed 's/^\(    parameter int LANES = \)4$/\13/' rtl/l4/scamander_l4.sv > "$top"
    if ! grep -q '^module scamander_l4 #($' "$top" || ! grep -q '^    parameter int LANES = 3$' "$top"; then
        echo "FAIL: $top is not the derivative's top with LANES = 3"
        exit 1
    fi
fi

# Sources and defines from the design description
mapfile -t sources < <(python3 - "$design" "$top" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print(sys.argv[2] if path == "rtl/l4/scamander_l4.sv" else path)
for path in design["bench"]["files"]:
    print(path)
EOF
)
mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join("-D" + d for d in json.load(open(sys.argv[1]))["bench"]["defines"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if [ ${#sources[@]} -lt 2 ] || [ ${#defines[@]} -ne 3 ] || [ -z "$period" ]; then
    echo "FAIL: could not read the sources, defines and clock of $design"
    exit 1
fi

verilate() {
    local folder=$1
    shift
    rm -rf "$folder"
    verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --top-module scamander_tb --Mdir "$folder" -o bench \
        "$@" tb/models/fakeram_256x64.v "${sources[@]}"
}

# A build without the defines must stop
if verilate "$scratch/obj_plain" > "$scratch/build_plain.log" 2>&1; then
    echo "FAIL: the bench builds without the bench defines, see $scratch/build_plain.log"
    exit 1
fi
for name in SCAMANDER_LANES SCAMANDER_TOP SCAMANDER_CASES; do
    if ! grep -q "Define or directive not defined: '\`$name'" "$scratch/build_plain.log"; then
        echo "FAIL: the build without defines did not stop at $name, see $scratch/build_plain.log"
        exit 1
    fi
done
echo "the bench does not build without the bench defines"

# Build with the defines
if ! verilate "$scratch/obj" "${defines[@]}" > "$scratch/build.log" 2>&1; then
    echo "FAIL: the bench does not build, see $scratch/build.log"
    exit 1
fi

# One run, which must fail at the ID read
log=$scratch/run.log
started=$SECONDS
timeout 300 "$scratch/obj/bench" +verilator+seed+1 "$test" +period_ns="$period" > "$log" 2>&1
status=$?
echo "run $test of the bench on $top: exit $status in $((SECONDS - started)) s, log $log"
grep -m 3 'ID mismatch' "$log"
grep -m 1 "^BENCH" "$log"

if [ "$status" -eq 124 ]; then
    echo "FAIL: the run timed out"
    exit 1
fi
if grep -q '^BENCH PASS$' "$log"; then
    echo "FAIL: the four-lane bench did not fail on this top"
    exit 1
fi
if ! grep -q '^BENCH FAIL$' "$log"; then
    echo "FAIL: the run ended without a verdict"
    exit 1
fi
if ! grep -q 'ID mismatch: ID reads 5c13, the bench is built for 4 lanes (5c14)' "$log"; then
    echo "FAIL: the run failed, but not at the ID read"
    exit 1
fi
echo "PASS: the four-lane bench fails at the ID read of a three-lane top"
