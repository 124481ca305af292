#!/usr/bin/env bash
# ==============================================================================
# handoff_bad.sh
# Hand-off checks run on broken copies of the views
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

# views: one level's check on its broken views; both: the both-level check
# on broken pairs of views; compare: the comparison with a release on
# changed copies of the views
part=${1:-views}
work=$(realpath -m "${HANDOFF_WORK:?}")
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0
controls=0

stop() {
    echo "handoff_bad: $1"
    exit 1
}

# A copy links every view of a folder and replaces only the broken one
copy_views() {
    local name=$1 from=${2:-$views}
    mkdir -p "$work/$name"
    for file in "$from"/*; do
        [ -f "$file" ] && ln -s "$file" "$work/$name/$(basename "$file")"
    done
}

# The GDS of a copy is written again with its top cell renamed
rename_top() {
    local from=$1 to=$2 name=$3
    python3 - "$from" "$to" "$name" <<'PYTHON' || stop "cannot rename the top cell of $from"
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
layout.top_cell().name = sys.argv[3]
layout.write(sys.argv[2])
PYTHON
}

# The broken view is written to NAME.FILE in the work folder first
replace() {
    local name=$1 file=$2
    [ -s "$work/$name.$file" ] || stop "$name: no broken $file was written"
    cmp -s "$(readlink "$work/$name/$file")" "$work/$name.$file" && stop "$name: $file was not changed"
    rm "$work/$name/$file"
    mv "$work/$name.$file" "$work/$name/$file"
}

# The check must fail, and for each reason given
expect_failure() {
    local name=$1 odb_file=$2
    shift 2
    echo "=== bad input $name"
    python3 scripts/handoff/check_views.py --cell "$cell" --views "$work/$name" --odb "$odb_file" \
        --liberty SS "${HANDOFF_LIBS_SS:?}" --liberty TT "${HANDOFF_LIBS_TT:?}" --liberty FF "${HANDOFF_LIBS_FF:?}" \
        --flat "${HANDOFF_FLAT:?}" --work "$work/$name.check" > "$work/$name.log" 2>&1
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

# A writer given another level's cell name must refuse the database
expect_writer_refusal() {
    local name=$1 odb_file=$2 other=$3
    echo "=== bad input $name"
    if HANDOFF_ODB="$odb_file" HANDOFF_CELL="$other" HANDOFF_OUTPUT="$work/$name.v" HANDOFF_PHYSICAL=0 \
           openroad -no_init -exit -threads 1 scripts/handoff/write_netlist.tcl > "$work/$name.log" 2>&1 \
       || ! grep -q "^write_netlist: .* holds the block $cell, not $other$" "$work/$name.log"; then
        echo "MISSED  $name: no refusal of the cell name $other, see $work/$name.log"
        missed=$((missed + 1))
        return
    fi
    grep "^write_netlist:" "$work/$name.log" | cut -c 1-160
    caught=$((caught + 1))
}

# A hand-off step must refuse its input, and for the reason given
expect_step_refusal() {
    local name=$1 reason=$2
    shift 2
    echo "=== bad input $name"
    if "$@" > "$work/$name.log" 2>&1 || ! grep -q -E "$reason" "$work/$name.log"; then
        echo "MISSED  $name: no refusal '$reason', see $work/$name.log"
        missed=$((missed + 1))
        return
    fi
    grep -E "$reason" "$work/$name.log" | head -n 1 | cut -c 1-160
    caught=$((caught + 1))
}

# The both-level check must fail, and for each reason given
expect_both_failure() {
    local name=$1
    shift
    echo "=== bad input $name"
    python3 scripts/handoff/both_levels.py --level scamander "$work/$name.scamander" \
        --level scamander_l4 "$work/$name" --mode "$mode" --corner "$corner" \
        --tech-lef "${HANDOFF_TECH_LEF:?}" --work "$work/$name.check" > "$work/$name.log" 2>&1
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

# ------------------------------------------------------------------------------
# Both levels
# ------------------------------------------------------------------------------

# The four-lane views are broken so that they collide with the three-lane
# ones, as they would with the three-lane names left in the writers.
if [ "$part" = both ]; then
    three=$(realpath -m "${HANDOFF_BOTH_SCAMANDER:?}")
    four=$(realpath -m "${HANDOFF_BOTH_SCAMANDER_L4:?}")
    mode=${HANDOFF_BOTH_MODE:-func}
    corner=${HANDOFF_BOTH_CORNER:-TT}
    [ -d "$three" ] || stop "no views in $three, run make handoff LEVEL=scamander first"
    [ -d "$four" ] || stop "no views in $four, run make handoff LEVEL=scamander_l4 first"

    copy_pair() {
        copy_views "$1" "$four"
        ln -s "$three" "$work/$1.scamander"
    }

    copy_pair same_cell
    sed "s/^library (scamander_l4_${mode}_$corner)/library (scamander_${mode}_$corner)/; s/^  cell (\"scamander_l4\")/  cell (\"scamander\")/" \
        "$four/scamander_l4_${mode}_$corner.lib" > "$work/same_cell.scamander_l4_${mode}_$corner.lib"
    replace same_cell scamander_l4_${mode}_$corner.lib

    copy_pair same_macro
    sed 's/^MACRO scamander_l4$/MACRO scamander/; s/^END scamander_l4$/END scamander/' "$four/scamander_l4.lef" \
        > "$work/same_macro.scamander_l4.lef"
    replace same_macro scamander_l4.lef

    copy_pair same_top
    rename_top "$four/scamander_l4.gds" "$work/same_top.scamander_l4.gds" scamander
    replace same_top scamander_l4.gds

    copy_pair missing_model
    rm "$work/missing_model/scamander_l4_${mode}_$corner.lib"

    # Runs
    expect_both_failure same_cell     "the two levels share no Liberty library names: both have scamander_${mode}_$corner" \
                                      "the two levels share no Liberty cell names: both have scamander$" \
                                      "u_scamander_l4 links to LEF macro scamander_l4 and Liberty cell"
    expect_both_failure same_macro    "the two levels share no LEF macro names: both have scamander$" \
                                      "one LEF macro scamander in the session"
    expect_both_failure same_top      "the two levels share no GDS top cells: both have scamander$"
    expect_both_failure missing_model "scamander_l4: its $mode $corner Liberty, LEF, netlist, GDS and SDC are in"

    echo "handoff_bad: $caught caught, $missed missed"
    [ $missed -eq 0 ]
    exit
fi

# ------------------------------------------------------------------------------
# Comparison with a release
# ------------------------------------------------------------------------------

# The comparison must give its verdict, and for the reason given
expect_comparison() {
    local name=$1 verdict=$2 reason=$3
    echo "=== $([ "$verdict" = pass ] && echo control || echo "bad input") $name"
    python3 scripts/handoff/compare_views.py --cell "$cell" --views "$work/$name" --reference "$views" \
        > "$work/$name.log" 2>&1
    local status=$?
    if { [ "$verdict" = pass ] && [ $status -ne 0 ]; } || { [ "$verdict" = fail ] && [ $status -eq 0 ]; } \
       || ! grep -q -E "$reason" "$work/$name.log"; then
        echo "MISSED  $name: no $verdict with '$reason', see $work/$name.log"
        missed=$((missed + 1))
        return
    fi
    grep -E "$reason" "$work/$name.log" | head -n 2 | cut -c 1-160
    if [ "$verdict" = pass ]; then
        controls=$((controls + 1))
    else
        caught=$((caught + 1))
    fi
}

# The views stand in for the release, and each copy changes one of them
if [ "$part" = compare ]; then
    cell=${HANDOFF_CELL:?}
    views=$(realpath -m "${HANDOFF_DIR:?}")
    [ -d "$views" ] || stop "no views in $views, run make handoff first"

    # The first single-value table of the TT model is moved by one and by
    # two units of its last digit
    for step in 1 2; do
        copy_views lib_step_$step
        awk -v step=$step '!done && /^ *values\("[0-9]+\.[0-9]{5}"\);$/ {
                 split($0, parts, "\"")
                 sub(parts[2], sprintf("%.5f", parts[2] + step * 0.00001))
                 done = 1
             }
             {print}' "$views/${cell}_func_TT.lib" > "$work/lib_step_$step.${cell}_func_TT.lib"
        replace lib_step_$step ${cell}_func_TT.lib
    done

    copy_views lef_shape
    awk '!done && $1 == "RECT" {$2 += 0.001; $0 = "        " $0; done = 1} {print}' "$views/$cell.lef" \
        > "$work/lef_shape.$cell.lef"
    replace lef_shape $cell.lef

    copy_views missing_view
    rm "$work/missing_view/${cell}_shift_FF.sdc"

    # The GDS once with a new date in its library header and once with one
    # coordinate moved, and the SPEF once with a new date and once with one
    # capacitance changed
    gds_edit() {
        python3 - "$1" "$2" "$3" <<'PYTHON'
import sys
source, target, edit = sys.argv[1:]
data = bytearray(open(source, "rb").read())
position = 0
while position < len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    kind = int.from_bytes(data[position + 2:position + 4], "big")
    if edit == "date" and kind == 0x0102:
        data[position + 4] ^= 0x01
        break
    if edit == "shape" and kind == 0x1003:
        data[position + 7] ^= 0x01
        break
    position += length
open(target, "wb").write(data)
PYTHON
    }
    copy_views gds_date
    gds_edit "$views/$cell.gds" "$work/gds_date.$cell.gds" date
    replace gds_date $cell.gds
    copy_views gds_shape
    gds_edit "$views/$cell.gds" "$work/gds_shape.$cell.gds" shape
    replace gds_shape $cell.gds

    copy_views spef_date
    sed '0,/^\*DATE /s/^\*DATE .*/*DATE "00:00:00 Monday January 1, 2001"/' "$views/${cell}_SS.spef" > "$work/spef_date.${cell}_SS.spef"
    replace spef_date ${cell}_SS.spef
    copy_views spef_value
    awk '!done && /^\*CAP/ {capping = 1} capping && !done && $NF ~ /^[0-9.]+$/ {$NF = $NF + 0.001; done = 1} {print}' \
        "$views/${cell}_SS.spef" > "$work/spef_value.${cell}_SS.spef"
    replace spef_value ${cell}_SS.spef

    # Runs
    expect_comparison lib_step_1   pass "^${cell}_func_TT.lib .* equal within print precision, 1 of its numbers off"
    expect_comparison lib_step_2   fail "^${cell}_func_TT.lib .* FAIL, line [0-9]+: "
    expect_comparison lef_shape    fail "^$cell.lef .* FAIL, differs"
    expect_comparison missing_view fail "^${cell}_shift_FF.sdc .* FAIL, missing"
    expect_comparison gds_date     pass "^$cell.gds .* equal but for dates"
    expect_comparison gds_shape    fail "^$cell.gds .* FAIL, differs"
    expect_comparison spef_date    pass "^${cell}_SS.spef .* equal but for dates"
    expect_comparison spef_value   fail "^${cell}_SS.spef .* FAIL, differs"

    echo "handoff_bad: $caught caught, $missed missed, $controls of 3 controls passed"
    [ $missed -eq 0 ]
    exit
fi

[ "$part" = views ] || stop "the part is views, both or compare, not '$part'"

# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

cell=${HANDOFF_CELL:?}
views=$(realpath -m "${HANDOFF_DIR:?}")
odb=${HANDOFF_ODB:?}
other=$([ "$cell" = scamander ] && echo scamander_l4 || echo scamander)
[ -d "$views" ] || stop "no views in $views, run make handoff first"

copy_views missing_view
rm "$work/missing_view/${cell}_shift_TT.sdc"

copy_views lef_pin
sed '/^  PIN csc_out_data\[5\]$/,/^  END csc_out_data\[5\]$/d' "$views/$cell.lef" > "$work/lef_pin.$cell.lef"
replace lef_pin $cell.lef

# ring_out_data[3] is raised by one M4 pitch above ring_in_data[3]
copy_views lef_level
awk '/^  PIN ring_out_data\[3\]$/ {pin = 1}
     pin && $1 == "RECT" {$3 += 0.048; $5 += 0.048; $0 = "        " $0}
     /^  END ring_out_data\[3\]$/ {pin = 0}
     {print}' "$views/$cell.lef" > "$work/lef_level.$cell.lef"
replace lef_level $cell.lef

# ring_clk is marked as a signal pin again
copy_views lef_clock
awk '/^  PIN ring_clk$/ {pin = 1}
     pin && $1 == "USE" {$0 = "    USE SIGNAL ;"}
     /^  END ring_clk$/ {pin = 0}
     {print}' "$views/$cell.lef" > "$work/lef_clock.$cell.lef"
replace lef_clock $cell.lef

copy_views wrong_corner
cp "$views/${cell}_func_SS.lib" "$work/wrong_corner.${cell}_func_FF.lib"
replace wrong_corner ${cell}_func_FF.lib

copy_views wrong_mode
cp "$views/${cell}_shift_TT.lib" "$work/wrong_mode.${cell}_func_TT.lib"
replace wrong_mode ${cell}_func_TT.lib

# The hold arc of csc_in_valid is taken out of the TT model
copy_views lost_arc
python3 - "$views/${cell}_func_TT.lib" > "$work/lost_arc.${cell}_func_TT.lib" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
pin = text.index('pin("csc_in_valid")')
hold = text.index("timing_type : hold_rising;", pin)
start = text.rindex("timing() {", pin, hold)
end = text.index("\n      }\n", hold) + len("\n      }\n")
sys.stdout.write(text[:start] + text[end:].lstrip(" "))
PYTHON
replace lost_arc ${cell}_func_TT.lib

# Chains 0 to 15 lose their port arcs in the SS shift model, as they do when
# the clock gates pass no rising edge
copy_views scan_arcs
python3 - "$views/${cell}_shift_SS.lib" > "$work/scan_arcs.${cell}_shift_SS.lib" <<'PYTHON'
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
replace scan_arcs ${cell}_shift_SS.lib

# scan_in[16] is timed at clk in the FF shift model
copy_views scan_clock
awk '/^    pin\("scan_in\[16\]"\) \{$/ {pin = 1}
     pin && $1 == "related_pin" {$0 = "        related_pin : \"clk\";"}
     /^    \}$/ {pin = 0}
     {print}' "$views/${cell}_shift_FF.lib" > "$work/scan_clock.${cell}_shift_FF.lib"
replace scan_clock ${cell}_shift_FF.lib

# The SS model written again by the same writer from its SDC without the
# derates, as the views were before they carried them
copy_views no_derates
grep -v '^set_timing_derate ' "$views/${cell}_func_SS.sdc" > "$work/no_derates.sdc"
HANDOFF_ODB="$odb" HANDOFF_SPEF="${HANDOFF_SPEF_DIR:?}/SS.spef" HANDOFF_SDC="$work/no_derates.sdc" HANDOFF_MODE=func \
HANDOFF_PORT_SPEF="${HANDOFF_PORT_NETS:?}/${cell}_SS.spef" \
HANDOFF_CORNER=SS HANDOFF_CELL="$cell" HANDOFF_OUTPUT="$work/no_derates.${cell}_func_SS.lib" HANDOFF_LIBS="$HANDOFF_LIBS_SS" \
    openroad -no_init -exit -threads 1 scripts/handoff/write_liberty.tcl > "$work/no_derates.write.log" 2>&1 \
    || stop "no_derates: the model without derates was not written, see $work/no_derates.write.log"
replace no_derates ${cell}_func_SS.lib

# The setup arc of csc_in_valid at TT is moved by 3.5 ps, just beyond the
# 3 ps that the comparison allows an arc of its size
copy_views arc_out
python3 - "$views/${cell}_func_TT.lib" > "$work/arc_out.${cell}_func_TT.lib" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
pin = text.index('pin("csc_in_valid")')
setup = text.index("timing_type : setup_rising;", pin)
match = re.compile(r'values\("(-?[0-9.]+)"\);').search(text, setup)
value = float(match.group(1))
if abs(value) * 0.02 > 3.0:
    sys.exit(f"the arc is {value} ps, too large for a 3.5 ps step to leave the limit")
sys.stdout.write(text[:match.start(1)] + f"{value + 3.5:.5f}" + text[match.end(1):])
PYTHON
replace arc_out ${cell}_func_TT.lib

copy_views bad_sdc
{ cat "$views/${cell}_func_FF.sdc"; echo "set_input_delay 10 -clock [get_clocks {clk}] [get_ports {no_such_port}]"; } \
    > "$work/bad_sdc.${cell}_func_FF.sdc"
replace bad_sdc ${cell}_func_FF.sdc
{ echo "source /opt/signoff/sdc.tcl"; cat "$views/${cell}_shift_SS.sdc"; } > "$work/bad_sdc.${cell}_shift_SS.sdc"
replace bad_sdc ${cell}_shift_SS.sdc

# The other level's names in the views of this one
copy_views other_cell
sed "s/^library (${cell}_func_TT)/library (${other}_func_TT)/; s/^  cell (\"$cell\")/  cell (\"$other\")/" \
    "$views/${cell}_func_TT.lib" > "$work/other_cell.${cell}_func_TT.lib"
replace other_cell ${cell}_func_TT.lib

copy_views other_macro
sed "s/^MACRO $cell\$/MACRO $other/; s/^END $cell\$/END $other/" "$views/$cell.lef" > "$work/other_macro.$cell.lef"
replace other_macro $cell.lef

copy_views other_module
sed "s/^module $cell (/module $other (/" "$views/$cell.v" > "$work/other_module.$cell.v"
replace other_module $cell.v

copy_views other_top
rename_top "$views/$cell.gds" "$work/other_top.$cell.gds" "$other"
replace other_top $cell.gds

# The SS parasitics are cut short, and the TT ones name the other level
copy_views bad_spef
head -c $(( $(stat -c %s "$views/${cell}_SS.spef") / 2 )) "$views/${cell}_SS.spef" > "$work/bad_spef.${cell}_SS.spef"
replace bad_spef ${cell}_SS.spef
sed "1,20s/^\*DESIGN \"$cell\"$/*DESIGN \"$other\"/" "$views/${cell}_TT.spef" > "$work/bad_spef.${cell}_TT.spef"
replace bad_spef ${cell}_TT.spef

copy_views no_database

# SS parasitics in which csc_out_valid is no output, and a func TT SDC
# without the reset ports' bounds that the model sessions drop
sed 's/^\*P csc_out_valid O$/*P csc_out_valid I/' "${HANDOFF_SPEF_DIR:?}/SS.spef" > "$work/port_direction.spef"
cmp -s "$HANDOFF_SPEF_DIR/SS.spef" "$work/port_direction.spef" && stop "port_direction: the SPEF was not changed"
grep -v '^set_max_delay -ignore_clock_latency -from \(\[list \)\?\[get_ports ' "$views/${cell}_func_TT.sdc" > "$work/no_bounds.sdc"
cmp -s "$views/${cell}_func_TT.sdc" "$work/no_bounds.sdc" && stop "no_bounds: the SDC was not changed"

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

expect_failure missing_view "$odb" "all 19 views are in .*${cell}_shift_TT.sdc"
expect_failure lef_pin      "$odb" "LEF signal pins equal .*csc_out_data\[5\]"
expect_failure lef_level    "$odb" "every east pin has the y of its west counterpart: ring_in_data\[3\]"
expect_failure lef_clock    "$odb" "LEF clock pins are the clock ports clk, ring_clk: USE CLOCK on clk$"
expect_failure wrong_corner "$odb" "${cell}_func_FF.lib is library ${cell}_func_FF" \
                                   "${cell}_func_FF.lib is at 0.77 V" "func FF clock-to-output is below SS"
expect_failure wrong_mode   "$odb" "${cell}_func_TT.lib is library ${cell}_func_TT"
expect_failure lost_arc     "$odb" "${cell}_func_TT.lib has the arcs .*csc_in_valid" "the three func models have the same arcs"
expect_failure scan_arcs    "$odb" "${cell}_shift_SS.lib times all 34 scan ports .*: scan_in\[0\], .* and 26 more" \
                                   "${cell}_shift_SS.lib has the arcs .*scan_in\[0\]"
expect_failure scan_clock   "$odb" "${cell}_shift_FF.lib times all 34 scan ports .*: scan_in\[16\]$" \
                                   "the three shift models have the same arcs"
expect_failure no_derates   "$odb" "${cell}_func_SS.lib: [0-9]+ values of [0-9]+ tables agree with flat timing .*: [0-9]+ out"
expect_failure arc_out      "$odb" "${cell}_func_TT.lib: [0-9]+ values .*: 1 out, first csc_in_valid clk setup_rising rise_constraint"
expect_failure bad_sdc      "$odb" "${cell}_func_FF.sdc reads back" "${cell}_shift_SS.sdc stands alone"
expect_failure other_cell   "$odb" "${cell}_func_TT.lib is library ${cell}_func_TT: named \\['${other}_func_TT'\\]" \
                                   "${cell}_func_TT.lib holds the one cell $cell"
expect_failure other_macro  "$odb" "LEF holds the one macro $cell: found $other"
expect_failure other_module "$odb" "$cell.v holds the one module $cell: modules $other"
expect_failure other_top    "$odb" "$cell.gds has the one top cell $cell: top cells $other"
expect_failure bad_spef     "$odb" "${cell}_SS.spef is a complete SPEF of $cell" \
                                   "${cell}_TT.spef is a complete SPEF of $cell, [0-9]+ nets: design $other$"
expect_failure no_database  "$work/none.odb" "no database"
expect_writer_refusal writer_cell "$odb" "$other"
expect_step_refusal port_direction "^port_spef: [0-9]+ of [0-9]+ output ports have a net" \
    python3 scripts/handoff/port_spef.py "$work/port_direction.spef" "$work/port_direction.ports.spef"
expect_step_refusal no_bounds "^write_liberty: no set_max_delay on the reset ports" \
    env HANDOFF_ODB="$odb" HANDOFF_SPEF="$HANDOFF_SPEF_DIR/TT.spef" HANDOFF_PORT_SPEF="$HANDOFF_PORT_NETS/${cell}_TT.spef" \
    HANDOFF_SDC="$work/no_bounds.sdc" HANDOFF_MODE=func HANDOFF_CORNER=TT HANDOFF_CELL="$cell" \
    HANDOFF_OUTPUT="$work/no_bounds.lib" HANDOFF_LIBS="$HANDOFF_LIBS_TT" \
    openroad -no_init -exit -threads 1 scripts/handoff/write_liberty.tcl
expect_refusal other_database  "$work/other.odb" "${HANDOFF_SPEF_DIR:?}" "sign-off's last run read .*, not $work/other.odb"
expect_refusal old_parasitics  "$work/stale/6_final.odb" "$work/stale/parasitics" ".*SS.spef is missing or older"

echo "handoff_bad: $caught caught, $missed missed"
[ $missed -eq 0 ]
