#!/usr/bin/env bash
# ==============================================================================
# lane_fences_bad.sh
# Broken inputs that the lane fence scripts must refuse
# ==============================================================================

set -u

odb=$1
work=$2
probe_dir=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"

missed=0

# Each case is a short OpenROAD session that must fail with its own message
expect() {
    local name=$1 code=$2 body=$3
    local script=$work/$name.tcl log=$work/$name.log
    printf 'read_db %s\n%s\n' "$odb" "$body" > "$script"
    if openroad -no_init -threads 1 -exit "$script" > "$log" 2>&1 && ! grep -q "$code" "$log"; then
        echo "missed  $name: the scripts passed"
        missed=$((missed + 1))
    elif grep -q "$code" "$log"; then
        echo "caught  $name: $(grep -m1 "$code" "$log")"
    else
        echo "missed  $name: failed without $code (see $log)"
        missed=$((missed + 1))
    fi
}

# Fences that global placement never saw, as with the plain regions that
# this OpenROAD's placer ignores
expect fences_not_placed 'FLW-0985' "
source $probe_dir/lane_fences.tcl
source $probe_dir/lane_fences_end.tcl"

expect end_without_fences 'FLW-0983' "
source $probe_dir/lane_fences_end.tcl"

expect fences_twice 'FLW-0981' "
source $probe_dir/lane_fences.tcl
source $probe_dir/lane_fences.tcl"

if [ "$missed" -ne 0 ]; then
    echo "lane_fences_bad: $missed broken inputs missed"
    exit 1
fi
echo "lane_fences_bad: 3 of 3 broken inputs caught"
