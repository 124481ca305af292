#!/usr/bin/env bash
# =============================================================================
# chain_sim_bad.sh
# Chain simulation with one instance misconfigured
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

level=${CHAIN_LEVEL:?}
simulator=${CHAIN_SIMULATOR:-verilator}
subcarriers=${CHAIN_SUBCARRIERS:-3276}
work=$(realpath -m "${CHAIN_WORK:?}")
build=$(realpath -m "${CHAIN_BUILD:-$work/build_$simulator}")
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

# The unbroken chain must pass on the same build first, so that a failure
# below can only come from the broken input
echo "=== control: the unbroken chain"
if ! python3 scripts/chain/chain_sim.py --level "$level" --simulator "$simulator" --subcarriers "$subcarriers" \
        --build "$build" --work "$work/control" > "$work/control.log" 2>&1; then
    tail -n 3 "$work/control.log"
    echo "chain_sim_bad: the unbroken chain failed, see $work/control.log"
    exit 1
fi
tail -n 1 "$work/control.log"

# Each broken run must fail at the tail against the model
for broken in role phase; do
    echo "=== bad input $broken"
    if python3 scripts/chain/chain_sim.py --level "$level" --simulator "$simulator" --subcarriers "$subcarriers" \
           --break "$broken" --build "$build" --work "$work/$broken" > "$work/$broken.log" 2>&1; then
        echo "MISSED  $broken: the chain passed, see $work/$broken.log"
        missed=$((missed + 1))
        continue
    fi
    grep -E '^      broken input' "$work/$broken.log"
    if grep -q -E '^FAIL  position 7 \(tail\): [0-9]+ of [0-9]+ beats differ from the model' "$work/$broken.log" \
       && grep -q -E '^chain-sim: FAIL, tail differs' "$work/$broken.log"; then
        grep -E '^FAIL ' "$work/$broken.log" | cut -c 1-160
        caught=$((caught + 1))
    else
        echo "MISSED  $broken: failed without a tail mismatch, see $work/$broken.log"
        missed=$((missed + 1))
    fi
done

echo "chain_sim_bad: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -eq 2 ]
