#!/usr/bin/env bash
# =============================================================================
# advance_enable.sh
# Advance enable slack at SS and FF, then the report
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

odb=${OWN_ODB:?}
work=${OWN_WORK:?}
spef_dir=${OWN_SPEF_DIR:-build/signoff/scamander/parasitics}
threads=${OWN_THREADS:-3}
mkdir -p "$work"

# Sign-off's extracted parasitics are used only when its last run read this
# very database, as its layout export names it, and extracted them after the
# database was written.
same_layout=0
export_script=$spef_dir/../layout/export.tcl
if [ -f "$odb" ] && [ -f "$export_script" ]; then
    read_odb=$(sed -n 's/^set ::so::odb "\(.*\)"$/\1/p' "$export_script")
    if [ -n "$read_odb" ] && [ "$(realpath -m "$read_odb")" = "$(realpath -m "$odb")" ]; then
        same_layout=1
    fi
fi

for corner in slow fast; do
    case $corner in
        slow) process=SS ;;
        fast) process=FF ;;
    esac
    spef=""
    if [ "$same_layout" -eq 1 ] && [ -f "$spef_dir/$process.spef" ] && [ "$spef_dir/$process.spef" -nt "$odb" ]; then
        spef=$spef_dir/$process.spef
    fi
    rm -f "$work/advance_$corner.tsv"
    if ! OWN_CORNER=$corner OWN_SPEF=$spef OWN_OUTPUT=$work/advance_$corner.tsv \
         OWN_SDC=${OWN_SDC:-sdc/scamander_func.sdc} OWN_CONFIG=flow/config.mk \
         openroad -no_init -exit -threads "$threads" scripts/own/advance_paths.tcl > "$work/advance_$corner.log" 2>&1; then
        reason=$(grep -E '^(advance_paths:|\[ERROR|Error)' "$work/advance_$corner.log" | tail -n 1)
        echo "FAIL  the $corner session failed: $reason"
        echo "advance_enable: FAIL, the $corner session failed: $reason" > "${OWN_FIGURE:?}"
        exit 1
    fi
    grep '^advance_paths:' "$work/advance_$corner.log"
done

python3 scripts/own/advance_report.py --setup "$work/advance_slow.tsv" --hold "$work/advance_fast.tsv" \
    --report "$work/advance_enable.rpt" --figure "${OWN_FIGURE:?}"
