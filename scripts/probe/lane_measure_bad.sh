#!/usr/bin/env bash
# ==============================================================================
# lane_measure_bad.sh
# Broken inputs that the lane measurement must refuse
# ==============================================================================

set -u

l4_results=$1
block_results=$2
work=$3
probe_dir=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"

missed=0

# Each case must fail with its own message
expect() {
    local name=$1 code=$2
    shift 2
    local log=$work/$name.log
    if make --no-print-directory -f Makefile -f "$probe_dir/lanes.mk" probe-lanes \
            LANES_WORK="$work/$name" LANES_REPORT="$work/$name.txt" "$@" > "$log" 2>&1; then
        echo "missed  $name: the measurement passed"
        missed=$((missed + 1))
    elif grep -q "$code" "$log"; then
        echo "caught  $name: $(grep -m1 "$code" "$log")"
    else
        echo "missed  $name: failed without $code (see $log)"
        missed=$((missed + 1))
    fi
}

expect three_lane_block_as_l4 'FLW-0964' LEVEL=scamander_l4 LANES_RESULTS="$block_results"
expect l4_as_three_lane_block 'FLW-0965' LEVEL=scamander LANES_RESULTS="$l4_results"
expect placed_as_global_route 'FLW-0962' LEVEL=scamander_l4 LANES_RESULTS="$l4_results" \
    LANES_STAGE=3_place LANES_PARASITICS=global_route
expect missing_database 'FLW-0961' LEVEL=scamander_l4 LANES_RESULTS="$l4_results" \
    LANES_ODB="$work/none.odb"
expect unknown_parasitics 'FLW-0963' LEVEL=scamander_l4 LANES_RESULTS="$l4_results" \
    LANES_PARASITICS=extracted

if [ "$missed" -ne 0 ]; then
    echo "lane_measure_bad: $missed broken inputs missed"
    exit 1
fi
echo "lane_measure_bad: 5 of 5 broken inputs caught"
