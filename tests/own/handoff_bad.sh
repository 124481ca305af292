#!/usr/bin/env bash
# ==============================================================================
# handoff_bad.sh
# Hand-off check run on broken copies of the views
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

views=$(realpath -m "${HANDOFF_DIR:?}")
odb=${HANDOFF_ODB:?}
work=$(realpath -m "${HANDOFF_WORK:?}")
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

stop() {
    echo "handoff_bad: $1"
    exit 1
}

[ -d "$views" ] || stop "no views in $views, run make handoff first"

# A copy links every view and replaces only the broken one
copy_views() {
    local name=$1
    mkdir -p "$work/$name"
    for file in "$views"/*; do
        [ -f "$file" ] && ln -s "$file" "$work/$name/$(basename "$file")"
    done
}

# The broken view is written to NAME.FILE in the work folder first
replace() {
    local name=$1 file=$2
    [ -s "$work/$name.$file" ] || stop "$name: no broken $file was written"
    cmp -s "$views/$file" "$work/$name.$file" && stop "$name: $file was not changed"
    rm "$work/$name/$file"
    mv "$work/$name.$file" "$work/$name/$file"
}

# The check must fail, and for each reason given
expect_failure() {
    local name=$1 odb_file=$2
    shift 2
    echo "=== bad input $name"
    python3 scripts/handoff/check_views.py --views "$work/$name" --odb "$odb_file" \
        --liberty SS "${HANDOFF_LIBS_SS:?}" --liberty TT "${HANDOFF_LIBS_TT:?}" --liberty FF "${HANDOFF_LIBS_FF:?}" \
        --work "$work/$name.check" > "$work/$name.log" 2>&1
    local status=$?
    local reason
    for reason in "$@"; do
        if [ $status -eq 0 ] || ! grep -q -E "^FAIL  $reason" "$work/$name.log"; then
            echo "MISSED  $name: no failure '$reason', see $work/$name.log"
            missed=$((missed + 1))
            return
        fi
    done
    grep -E '^FAIL ' "$work/$name.log" | head -n 4 | cut -c 1-160
    caught=$((caught + 1))
}

# The parasitics guard must refuse, and for the reason given
expect_refusal() {
    local name=$1 odb_file=$2 spef_dir=$3 reason=$4
    echo "=== bad input $name"
    if bash scripts/handoff/same_layout.sh "$odb_file" "$spef_dir" SS TT FF > "$work/$name.log" 2>&1 \
       || ! grep -q -E "^same_layout: $reason" "$work/$name.log"; then
        echo "MISSED  $name: no refusal '$reason', see $work/$name.log"
        missed=$((missed + 1))
        return
    fi
    cut -c 1-160 "$work/$name.log"
    caught=$((caught + 1))
}

# ------------------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------------------

copy_views missing_view
rm "$work/missing_view/scamander_shift_TT.sdc"

copy_views lef_pin
sed '/^  PIN csc_out_data\[5\]$/,/^  END csc_out_data\[5\]$/d' "$views/scamander.lef" > "$work/lef_pin.scamander.lef"
replace lef_pin scamander.lef

# ring_out_data[3] is raised by one M4 pitch above ring_in_data[3]
copy_views lef_level
awk '/^  PIN ring_out_data\[3\]$/ {pin = 1}
     pin && $1 == "RECT" {$3 += 0.048; $5 += 0.048; $0 = "        " $0}
     /^  END ring_out_data\[3\]$/ {pin = 0}
     {print}' "$views/scamander.lef" > "$work/lef_level.scamander.lef"
replace lef_level scamander.lef

# ring_clk is marked as a signal pin again
copy_views lef_clock
awk '/^  PIN ring_clk$/ {pin = 1}
     pin && $1 == "USE" {$0 = "    USE SIGNAL ;"}
     /^  END ring_clk$/ {pin = 0}
     {print}' "$views/scamander.lef" > "$work/lef_clock.scamander.lef"
replace lef_clock scamander.lef

copy_views wrong_corner
cp "$views/scamander_func_SS.lib" "$work/wrong_corner.scamander_func_FF.lib"
replace wrong_corner scamander_func_FF.lib

copy_views wrong_mode
cp "$views/scamander_shift_TT.lib" "$work/wrong_mode.scamander_func_TT.lib"
replace wrong_mode scamander_func_TT.lib

# The hold arc of csc_in_valid is taken out of the TT model
copy_views lost_arc
python3 - "$views/scamander_func_TT.lib" > "$work/lost_arc.scamander_func_TT.lib" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
pin = text.index('pin("csc_in_valid")')
hold = text.index("timing_type : hold_rising;", pin)
start = text.rindex("timing() {", pin, hold)
end = text.index("\n      }\n", hold) + len("\n      }\n")
sys.stdout.write(text[:start] + text[end:].lstrip(" "))
PYTHON
replace lost_arc scamander_func_TT.lib

# Chains 0 to 15 lose their port arcs in the SS shift model, as they do when
# the clock gates pass no rising edge
copy_views scan_arcs
python3 - "$views/scamander_shift_SS.lib" > "$work/scan_arcs.scamander_shift_SS.lib" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
for chain in range(16):
    for port in ("scan_in", "scan_out"):
        start = text.index(f'pin("{port}[{chain}]") {{')
        end = text.index("\n    }\n", start) + 1
        body = re.sub(r"\n      timing\(\) \{.*?\n      \}(?=\n)", "", text[start:end], flags=re.S)
        text = text[:start] + body + text[end:]
sys.stdout.write(text)
PYTHON
replace scan_arcs scamander_shift_SS.lib

# scan_in[16] is timed at clk in the FF shift model
copy_views scan_clock
awk '/^    pin\("scan_in\[16\]"\) \{$/ {pin = 1}
     pin && $1 == "related_pin" {$0 = "        related_pin : \"clk\";"}
     /^    \}$/ {pin = 0}
     {print}' "$views/scamander_shift_FF.lib" > "$work/scan_clock.scamander_shift_FF.lib"
replace scan_clock scamander_shift_FF.lib

copy_views bad_sdc
{ cat "$views/scamander_func_FF.sdc"; echo "set_input_delay 10 -clock [get_clocks {clk}] [get_ports {no_such_port}]"; } \
    > "$work/bad_sdc.scamander_func_FF.sdc"
replace bad_sdc scamander_func_FF.sdc
{ echo "source /opt/signoff/sdc.tcl"; cat "$views/scamander_shift_SS.sdc"; } > "$work/bad_sdc.scamander_shift_SS.sdc"
replace bad_sdc scamander_shift_SS.sdc

copy_views no_database

# A database that sign-off did not read, and parasitics older than theirs
touch "$work/other.odb"
mkdir -p "$work/stale/layout" "$work/stale/parasitics"
echo "set ::so::odb \"$work/stale/6_final.odb\"" > "$work/stale/layout/export.tcl"
for corner in SS TT FF; do
    echo "*SPEF" > "$work/stale/parasitics/$corner.spef"
    touch -d "1 hour ago" "$work/stale/parasitics/$corner.spef"
done
touch "$work/stale/6_final.odb"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

expect_failure missing_view "$odb" "all 19 views are in .*scamander_shift_TT.sdc"
expect_failure lef_pin      "$odb" "LEF signal pins equal .*csc_out_data\[5\]"
expect_failure lef_level    "$odb" "every east pin has the y of its west counterpart: ring_in_data\[3\]"
expect_failure lef_clock    "$odb" "LEF clock pins are the clock ports clk, ring_clk: USE CLOCK on clk$"
expect_failure wrong_corner "$odb" "scamander_func_FF.lib is library scamander_func_FF" \
                                   "scamander_func_FF.lib is at 0.77 V" "func FF clock-to-output is below SS"
expect_failure wrong_mode   "$odb" "scamander_func_TT.lib is library scamander_func_TT"
expect_failure lost_arc     "$odb" "scamander_func_TT.lib has the arcs .*csc_in_valid" "the three func models have the same arcs"
expect_failure scan_arcs    "$odb" "scamander_shift_SS.lib times all 34 scan ports .*: scan_in\[0\], .* and 26 more" \
                                   "scamander_shift_SS.lib has the arcs .*scan_in\[0\]"
expect_failure scan_clock   "$odb" "scamander_shift_FF.lib times all 34 scan ports .*: scan_in\[16\]$" \
                                   "the three shift models have the same arcs"
expect_failure bad_sdc      "$odb" "scamander_func_FF.sdc reads back" "scamander_shift_SS.sdc stands alone"
expect_failure no_database  "$work/none.odb" "no database"
expect_refusal other_database  "$work/other.odb" "${HANDOFF_SPEF_DIR:?}" "sign-off's last run read .*, not $work/other.odb"
expect_refusal old_parasitics  "$work/stale/6_final.odb" "$work/stale/parasitics" ".*SS.spef is missing or older"

echo "handoff_bad: $caught caught, $missed missed"
[ $missed -eq 0 ]
