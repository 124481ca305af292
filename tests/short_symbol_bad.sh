#!/usr/bin/env bash
# ==============================================================================
# short_symbol_bad.sh
# The framing case of the testbench on the RTL and on broken sequencers
# ==============================================================================
#
# Usage: tests/short_symbol_bad.sh LEVEL SCRATCH
#
# Builds the testbench as the level's design description gives it and runs
# +test=framing, which must pass. Then builds it on copies of the RTL, each
# with the short-symbol term of the sequencer broken in one way, and runs
# +test=framing again; each run must fail at a STATUS read.

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
    echo "usage: $0 LEVEL SCRATCH"
    exit 2
fi
level=$1
scratch=$(mkdir -p "$2" && cd "$2" && pwd) || exit 2

case $level in
    scamander)    design=design.json ;;
    scamander_l4) design=designs/scamander_l4.json ;;
    *) echo "FAIL: unknown level '$level'"; exit 2 ;;
esac

# Sources, bench and defines from the design description
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join("-D" + d for d in json.load(open(sys.argv[1]))["bench"]["defines"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if [ ${#sources[@]} -lt 2 ] || [ ${#bench[@]} -ne 1 ] || [ ${#defines[@]} -ne 3 ] || [ -z "$period" ]; then
    echo "FAIL: could not read the sources, bench, defines and clock of $design"
    exit 1
fi

verilate() {
    local folder=$1 sequencer=$2 list=()
    local source
    for source in "${sources[@]}"; do
        [ "$source" = rtl/seq_ctrl.sv ] && list+=("$sequencer") || list+=("$source")
    done
    rm -rf "$folder"
    verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module scamander_tb --Mdir "$folder" -o bench \
        "${defines[@]}" tb/models/fakeram_256x64.v "${list[@]}" "${bench[@]}"
}

# Runs +test=framing once. Returns 0 on BENCH PASS, 1 on BENCH FAIL, 2 otherwise.
run_framing() {
    local binary=$1 log=$2
    timeout 300 "$binary" +verilator+seed+1 +test=framing +period_ns="$period" > "$log" 2>&1
    local status=$?
    if [ "$status" -eq 124 ]; then
        echo "+test=framing timed out, log $log"
        return 2
    fi
    if grep -q '^BENCH FAIL$' "$log"; then
        return 1
    fi
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" \
        && ! grep -q '%Error\|Assertion failed\|^ERROR' "$log"; then
        return 0
    fi
    echo "+test=framing ended without a verdict (exit $status), log $log"
    return 2
}

status=0

# The RTL as it is
if ! verilate "$scratch/obj" rtl/seq_ctrl.sv > "$scratch/build.log" 2>&1; then
    echo "FAIL: the testbench does not build, see $scratch/build.log"
    exit 1
fi
run_framing "$scratch/obj/bench" "$scratch/framing.log"
result=$?
grep -E '^short symbols' "$scratch/framing.log"
if [ "$result" -ne 0 ]; then
    echo "FAIL: $level +test=framing on the RTL, log $scratch/framing.log"
    grep -m 5 '^ERROR' "$scratch/framing.log"
    exit 1
fi
echo "$level +test=framing on the RTL: pass"

# Broken inputs: the line as the RTL has it and each replacement
original='    assign symbol_short = (symbol_start | empty_start) \& in_symbol;'
names=(both_terms_anded start_only empty_only without_in_symbol)
replacements=(
    '    assign symbol_short = (symbol_start \& empty_start) \& in_symbol;'
    '    assign symbol_short = symbol_start \& in_symbol;'
    '    assign symbol_short = empty_start \& in_symbol;'
    '    assign symbol_short = symbol_start | empty_start;'
)
# A STATUS read is the only read with the mask 007f in the framing case
status_miss='\(mask 007f, expected 00[0-7][0-9a-f]\)'

for index in "${!names[@]}"; do
    name=${names[$index]}
    copy=$scratch/seq_ctrl_$name.sv
    sed "s/^$original\$/${replacements[$index]}/" rtl/seq_ctrl.sv > "$copy"
    changed=$(diff rtl/seq_ctrl.sv "$copy" | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
        echo "FAIL: $name changed $changed lines of rtl/seq_ctrl.sv, not one"
        status=1
        continue
    fi
    if ! verilate "$scratch/obj_$name" "$copy" > "$scratch/build_$name.log" 2>&1; then
        echo "FAIL: the testbench does not build on $name, see $scratch/build_$name.log"
        status=1
        continue
    fi
    run_framing "$scratch/obj_$name/bench" "$scratch/$name.log"
    result=$?
    grep -m 3 '^ERROR' "$scratch/$name.log"
    if [ "$result" -eq 0 ]; then
        echo "FAIL: +test=framing passed on $name"
        status=1
    elif [ "$result" -eq 2 ]; then
        echo "FAIL: +test=framing gave no verdict on $name"
        status=1
    elif ! grep -qE "^ERROR .*$status_miss" "$scratch/$name.log"; then
        echo "FAIL: +test=framing failed on $name, but not at a STATUS read"
        status=1
    else
        echo "$level $name: caught"
    fi
done
[ "$status" -eq 0 ] && echo "PASS: +test=framing passes on the RTL and fails on every broken sequencer on $level" \
    || echo "FAIL: the framing case on $level"
exit $status
