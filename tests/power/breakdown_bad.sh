#!/usr/bin/env bash
# ==============================================================================
# breakdown_bad.sh
# Power breakdown run on broken copies of sign-off's output
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

signoff=$(realpath -m "${POWER_SIGNOFF:-build/signoff/scamander}")
odb=${POWER_ODB:-build/flow/results/asap7/scamander/base/6_final.odb}
config=${POWER_CONFIG:-signoff/scamander.toml}
work=$(realpath -m "${POWER_WORK:-build/power/bad}")
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

stop() {
    echo "breakdown_bad: $1"
    exit 1
}

for file in report.json power/instances.tsv power/power.tcl activity/activity.tcl; do
    [ -s "$signoff/$file" ] || stop "no $file in $signoff"
done

# A copy links the sign-off files and holds its own broken one
copy_signoff() {
    local name=$1
    mkdir -p "$work/$name/power" "$work/$name/activity"
    for file in report.json power/instances.tsv power/power.tcl activity/activity.tcl; do
        ln -s "$signoff/$file" "$work/$name/$file"
    done
}

# The breakdown must fail, and with the given message
expect_failure() {
    local name=$1 message=$2 config_file=${3:-$config}
    echo "=== bad input $name"
    if python3 scripts/power/breakdown.py --signoff "$work/$name" --odb "$odb" --config "$config_file" \
           --work "$work/$name.work" > "$work/$name.log" 2>&1; then
        echo "MISSED  breakdown passed, see $work/$name.log"
        missed=$((missed + 1))
    elif grep -q "$message" "$work/$name.log"; then
        grep -E '^FAIL ' "$work/$name.log" | head -n 4
        caught=$((caught + 1))
    else
        echo "MISSED  breakdown failed for another reason, see $work/$name.log"
        tail -n 3 "$work/$name.log"
        missed=$((missed + 1))
    fi
}

# ------------------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------------------

# The standard cell of highest power is left out of the instance table
copy_signoff dropped_instance
rm "$work/dropped_instance/power/instances.tsv"
dropped=$(awk -F'\t' 'NR > 1 && $2 !~ /^fakeram/ && $6 > best { best = $6; name = $1 } END { print name }' \
    "$signoff/power/instances.tsv")
[ -n "$dropped" ] || stop "no instance to drop"
awk -F'\t' -v name="$dropped" '$1 != name' "$signoff/power/instances.tsv" \
    > "$work/dropped_instance/power/instances.tsv"
echo "dropped_instance: $dropped removed from instances.tsv"
expect_failure dropped_instance "$dropped is missing from instances.tsv"

# Sign-off's total is raised by 1 mW
copy_signoff total_off
rm "$work/total_off/report.json"
python3 - "$signoff/report.json" "$work/total_off/report.json" <<'EOF' || stop "cannot write the raised report.json"
import json
import sys

report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] += 1.0
json.dump(report, open(sys.argv[2], "w"), indent=1)
EOF
expect_failure total_off "the groups add up to"

# The SRAM estimate is taken out of the files that the configuration
# includes, so that none of them gives the macro's power
copy_signoff no_estimate
grep -q '^macro_mw\.' signoff/*.toml || stop "no_estimate: no macro_mw line in signoff/*.toml"
mkdir -p "$work/no_estimate.config/signoff"
for file in signoff/*.toml; do
    sed '/^macro_mw\./d' "$file" > "$work/no_estimate.config/$file"
done
expect_failure no_estimate "the configuration gives no power.macro_mw for fakeram_256x64" \
    "$work/no_estimate.config/$config"

echo "breakdown_bad: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
