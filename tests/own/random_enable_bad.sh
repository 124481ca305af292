#!/usr/bin/env bash
# =============================================================================
# random_enable_bad.sh
# Random-enable check on a netlist that ignores stalls
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

level=${OWN_LEVEL:?}
netlist=${OWN_NETLIST:?}
models=${OWN_MODELS:?}
jobs=${OWN_SIM_JOBS:-2}
work=$(realpath -m "${OWN_WORK:?}")
rm -rf "$work"
mkdir -p "$work"

python3 tests/own/random_enable_tie.py "$netlist" "$work/tied_advance.v" \
    || { echo "random_enable_bad: random_enable_tie.py failed"; exit 1; }

# The steady run of the copy still matches, so only the stalls can fail it
echo "=== bad input for random_enable"
if python3 scripts/own/random_enable.py --level "$level" --netlist "$work/tied_advance.v" --models "$models" --jobs "$jobs" \
       --work "$work/random_enable" --figure "$work/random_enable.txt" > "$work/random_enable.log" 2>&1; then
    echo "MISSED  random_enable passed on its bad input, see $work/random_enable.log"
    exit 1
fi
grep -E '^FAIL ' "$work/random_enable.log" | head -n 6
if ! grep -q 'random against steady' "$work/random_enable.log" \
   || grep -q 'steady against model' "$work/random_enable.log"; then
    echo "MISSED  random_enable failed for another reason than the stalls, see $work/random_enable.log"
    exit 1
fi
echo "random_enable_bad: caught"
