#!/usr/bin/env bash
# ==============================================================================
# run_eco.sh
# Runs one ECO script on a level's routed database, then the final stage
# ==============================================================================
#
# Usage: scripts/eco/run_eco.sh NAME STEM THREADS [LEVEL]
#
# NAME is the script scripts/eco/NAME.tcl, which reads 5_route.odb and
# writes STEM.odb and STEM.sdc. LEVEL is scamander (default) or
# scamander_l4; its build folder is the one flow/flow.mk gives it. The
# routed database before the ECO is kept as 5_route_before_NAME.odb, and a
# second run starts from it again. The ECO's result becomes 5_route.odb,
# and the final stage (metal fill, report, netlist and GDS) runs again. Not
# part of make or CI.

set -euo pipefail
cd "$(dirname "$0")/../.."
name=${1:?usage: $0 NAME STEM THREADS [LEVEL]}
stem=${2:?usage: $0 NAME STEM THREADS [LEVEL]}
threads=${3:?usage: $0 NAME STEM THREADS [LEVEL]}
level=${4:-scamander}
[ -f "scripts/eco/$name.tcl" ] || { echo "run_eco: no scripts/eco/$name.tcl" >&2; exit 2; }

# The same configuration, work folder and RTL as flow/flow.mk gives the level
case $level in
    scamander)
        config=flow/config.mk
        work=build/flow
        rtl=$(ls "$PWD"/rtl/*.sv | tr '\n' ' ')
        ;;
    scamander_l4)
        config=flow/config_l4.mk
        work=build/scamander_l4/flow
        rtl="$(ls "$PWD"/rtl/*.sv | grep -v '/rtl/scamander\.sv$' | tr '\n' ' ')$PWD/rtl/l4/scamander_l4.sv"
        ;;
    *)
        echo "run_eco: LEVEL must be scamander or scamander_l4, not '$level'" >&2
        exit 2
        ;;
esac
results=$work/results/asap7/$level/base
[ -e "$results/5_route.odb" ] || { echo "run_eco: no routed database in $results" >&2; exit 1; }

orfs() {
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/$config" \
        WORK_HOME="$PWD/$work" NUM_CORES="$threads" SCAMANDER_RTL="$rtl" \
        DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" "$@"
}

[ -e "$results/5_route_before_$name.odb" ] || cp "$results/5_route.odb" "$results/5_route_before_$name.odb"
cp "$results/5_route_before_$name.odb" "$results/5_route.odb"
orfs RUN_SCRIPT="$PWD/scripts/eco/$name.tcl" RUN_LOG_NAME_STEM="$stem" run
cp "$results/$stem.odb" "$results/5_route.odb"
cp "$results/$stem.sdc" "$results/5_route.sdc"
orfs do-finish
orfs do-gds
echo "$name: final stage done"
