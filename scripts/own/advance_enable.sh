#!/usr/bin/env bash
# =============================================================================
# advance_enable.sh
# Advance enable slack at SS and FF, then the report
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

odb=${OWN_ODB:?}
work=${OWN_WORK:?}
figure=${OWN_FIGURE:?}
sdc=${OWN_SDC:-sdc/scamander_func.sdc}
spef_dir=${OWN_SPEF_DIR:-build/signoff/scamander/parasitics}
config=${OWN_CONFIG:-flow/config.mk}
threads=${OWN_THREADS:-3}
report_only=${OWN_REPORT_ONLY:-0}
mkdir -p "$work"
rm -f "$work"/advance_enable.rpt "$work"/advance_enable_short.rpt

# OWN_REPORT_ONLY=1 rereads the session files already in OWN_WORK, which the
# bad-input test edits. Otherwise they are always written afresh.
if [ "$report_only" != 1 ]; then
    rm -f "$work"/advance_slow.tsv "$work"/advance_fast.tsv

    # Sign-off's extracted parasitics are used only when its last run read
    # this very database, as its layout export names it, and extracted them
    # after the database was written.
    same_layout=0
    export_script=$spef_dir/../layout/export.tcl
    read_odb=""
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
            echo "advance_enable: $corner reads $spef"
        elif [ "$same_layout" -eq 1 ]; then
            echo "advance_enable: $corner estimates parasitics, $spef_dir/$process.spef is missing or older than $odb"
        else
            echo "advance_enable: $corner estimates parasitics, $export_script names ${read_odb:-no database}, not $odb"
        fi
        # In make signoff the sign-off run has just extracted this database,
        # so an estimate there means the wrong parasitics were found.
        if [ -z "$spef" ] && [ "${OWN_REQUIRE_SPEF:-0}" = 1 ]; then
            echo "FAIL  no extracted parasitics of $odb for the $corner corner"
            echo "advance_enable: FAIL, no extracted parasitics of $odb for the $corner corner" > "$figure"
            exit 1
        fi
        if ! OWN_ODB=$odb OWN_CORNER=$corner OWN_SPEF=$spef OWN_OUTPUT=$work/advance_$corner.tsv \
             OWN_SDC=$sdc OWN_CONFIG=$config \
             openroad -no_init -exit -threads "$threads" scripts/own/advance_paths.tcl > "$work/advance_$corner.log" 2>&1; then
            reason=$(grep -E '^(advance_paths:|\[ERROR|Error)' "$work/advance_$corner.log" | tail -n 1)
            echo "FAIL  the $corner session failed: $reason"
            echo "advance_enable: FAIL, the $corner session failed: $reason" > "$figure"
            exit 1
        fi
        grep '^advance_paths:' "$work/advance_$corner.log"
    done
fi

# Outside share of the clk period for setup and hold, as the port budgets give it
python3 scripts/own/advance_report.py --setup "$work/advance_slow.tsv" --hold "$work/advance_fast.tsv" \
    --report "$work/advance_enable.rpt" --short "$work/advance_enable_short.rpt" --figure "$figure" \
    --database "$odb" --sdc "$sdc" --run "${OWN_RUN:-}" --setup-budget 0.50 --hold-budget 0
