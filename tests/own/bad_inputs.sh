#!/usr/bin/env bash
# =============================================================================
# bad_inputs.sh
# Every own check run once on a broken input
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

level=${OWN_LEVEL:?}
odb=${OWN_ODB:?}
netlist=${OWN_NETLIST:?}
models=${OWN_MODELS:?}
jobs=${OWN_SIM_JOBS:-2}
work=$(realpath -m "${OWN_WORK:?}")
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

stop() {
    echo "bad_inputs: $1"
    exit 1
}

# A bad input must make its check fail
expect_failure() {
    local name=$1
    shift
    echo "=== bad input for $name"
    if "$@" > "$work/$name.log" 2>&1; then
        echo "MISSED  $name passed on its bad input, see $work/$name.log"
        missed=$((missed + 1))
    else
        grep -E '^FAIL ' "$work/$name.log" | head -n 6
        caught=$((caught + 1))
    fi
}

own() {
    make --no-print-directory "own-$1" LEVEL="$level" OWN_DIR="$work/$1" "${@:2}"
}

rtl_list() {
    for file in $rtl_files; do
        printf '%s ' "$work/rtl_$1/$(basename "$file")"
    done
}

# ------------------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------------------

OWN_ODB=$odb OWN_BAD_ODB=$work/extra_srams.odb openroad -no_init -exit tests/own/extra_srams.tcl \
    > "$work/extra_srams.log" 2>&1 || stop "extra_srams.tcl failed, see $work/extra_srams.log"
OWN_ODB=$odb OWN_BAD_ODB=$work/wider_outline.odb openroad -no_init -exit tests/own/wider_outline.tcl \
    > "$work/wider_outline.log" 2>&1 || stop "wider_outline.tcl failed, see $work/wider_outline.log"
OWN_ODB=$odb OWN_BAD_ODB=$work/extra_cells.odb openroad -no_init -exit tests/own/extra_cells.tcl \
    > "$work/extra_cells.log" 2>&1 || stop "extra_cells.tcl failed, see $work/extra_cells.log"
OWN_ODB=$odb OWN_BAD_ODB=$work/slvt_swap.odb openroad -no_init -exit tests/own/slvt_swap.tcl \
    > "$work/slvt_swap.log" 2>&1 || stop "slvt_swap.tcl failed, see $work/slvt_swap.log"
python3 tests/own/break_scan.py "$netlist" "$work/broken_scan.v" || stop "break_scan.py failed"
python3 tests/own/remove_reset.py "$netlist" "$work/no_reset.v" || stop "remove_reset.py failed"
python3 tests/own/random_enable_tie.py "$netlist" "$work/tied_advance.v" || stop "random_enable_tie.py failed"
python3 tests/own/sram_gate_break.py advance "$netlist" "$work/sram_gate_advance.v" || stop "sram_gate_break.py failed"

settings=$(python3 scripts/own/level.py "$level") || stop "cannot read the level $level"
eval "$settings"
rtl_files=$level_files
for name in reset latency latency_tail lanes; do
    mkdir -p "$work/rtl_$name"
    cp $rtl_files "$work/rtl_$name/"
done
patch -s -o "$work/rtl_reset/wload.sv" rtl/wload.sv tests/own/wload_count_without_reset.patch \
    || stop "wload_count_without_reset.patch no longer applies to rtl/wload.sv"
patch -s -o "$work/rtl_latency/cascade.sv" rtl/cascade.sv tests/own/cascade_extra_input_stage.patch \
    || stop "cascade_extra_input_stage.patch no longer applies to rtl/cascade.sv"
patch -s -o "$work/rtl_latency_tail/cascade.sv" rtl/cascade.sv tests/own/cascade_tail_round_stage.patch \
    || stop "cascade_tail_round_stage.patch no longer applies to rtl/cascade.sv"

# The level's top at another lane count, so that the ID no longer matches the level
wrong_lanes=$((level_lanes == 4 ? 3 : 4))
top_copy=$work/rtl_lanes/$(basename "$level_top_file")
sed -i -E "0,/(parameter int LANES = )$level_lanes\b/s//\1$wrong_lanes/" "$top_copy"
grep -q "parameter int LANES = $wrong_lanes" "$top_copy" || stop "cannot set LANES = $wrong_lanes in $top_copy"

# A model that keeps a fixed lane count and ignores SCAMANDER_LANES
mkdir -p "$work/fixed_model"
printf 'LANES = %d\nID_VALUE = 0x5C1%d\n' "$wrong_lanes" "$wrong_lanes" > "$work/fixed_model/scamander.py"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

expect_failure utilization     own utilization OWN_ODB="$work/extra_srams.odb"
expect_failure utilization_outline own utilization OWN_ODB="$work/wider_outline.odb"
expect_failure utilization_cells   own utilization OWN_ODB="$work/extra_cells.odb"
expect_failure slvt_share      own slvt_share OWN_ODB="$work/slvt_swap.odb"
expect_failure scan_shift      own scan_shift OWN_ODB="$odb" OWN_NETLIST="$work/broken_scan.v"
expect_failure reset_x_rtl     own reset_x OWN_ODB="$odb" OWN_NETLIST="$netlist" OWN_RTL="$(rtl_list reset)"
expect_failure reset_x_netlist own reset_x OWN_ODB="$odb" OWN_NETLIST="$work/no_reset.v"
expect_failure advance_enable  own advance_enable OWN_ODB="$odb" OWN_SDC=tests/own/tight_setup.sdc
expect_failure advance_input   own advance_enable OWN_ODB="$odb" OWN_SDC=tests/own/advance_late_input.sdc
expect_failure cascade_latency python3 scripts/own/cascade_latency.py --level "$level" --rtl $(rtl_list latency) \
                                   --work "$work/cascade_latency" --figure "$work/cascade_latency.txt"
expect_failure cascade_tail    python3 scripts/own/cascade_latency.py --level "$level" --rtl $(rtl_list latency_tail) \
                                   --work "$work/cascade_tail" --figure "$work/cascade_tail.txt"
expect_failure cascade_lanes   python3 scripts/own/cascade_latency.py --level "$level" --rtl $(rtl_list lanes) \
                                   --work "$work/cascade_lanes" --figure "$work/cascade_lanes.txt"
expect_failure scan_shift_level python3 scripts/own/scan_shift.py "$netlist" --level "$other_level" --models "$models" \
                                   --work "$work/scan_shift_level" --figure "$work/scan_shift_level.txt"
expect_failure model_lanes     python3 -c 'import sys; sys.path.insert(0, "scripts/own"); import level
sys.path.insert(0, sys.argv[2])
try:
    level.Level(sys.argv[1]).model()
except level.LevelError as error:
    sys.exit(f"FAIL  {error}")' "$level" "$work/fixed_model"
expect_failure random_enable   python3 scripts/own/random_enable.py --level "$level" --netlist "$work/tied_advance.v" \
                                   --models "$models" --jobs "$jobs" \
                                   --work "$work/random_enable" --figure "$work/random_enable.txt"
expect_failure random_enable_gate python3 scripts/own/random_enable.py --level "$level" --netlist "$work/sram_gate_advance.v" \
                                   --models "$models" --jobs "$jobs" \
                                   --work "$work/random_enable_gate" --figure "$work/random_enable_gate.txt"
expect_failure floorplan       own floorplan OWN_ODB="$work/extra_srams.odb"
expect_failure floorplan_outline own floorplan OWN_ODB="$work/wider_outline.odb"
expect_failure floorplan_config own floorplan OWN_ODB="$odb" OWN_CONFIG="$other_config"

echo "bad inputs: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
