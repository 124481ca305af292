#!/usr/bin/env bash
# ==============================================================================
# port_clear.sh
# ECO run on a level's routed database of commit 6fd32a1
# ==============================================================================
#
# Usage: scripts/eco/port_clear.sh THREADS [LEVEL]
#
# LEVEL is scamander (default) or scamander_l4. Runs from a checkout of the
# commit that adds it, whose build folder holds the level's flow results of
# commit 6fd32a1 (whose RTL and flow are those of 1eb3b6b): build/flow for
# the block, build/scamander_l4/flow for the derivative, as flow/flow.mk
# places them. Keeps the routed database as 5_route_before_port_clear.odb,
# installs the ECO's result as 5_route.odb and runs the final stage (metal
# fill, report, netlist and GDS) again. It is not part of make or CI.

set -euo pipefail
cd "$(dirname "$0")/../.."
threads=${1:?usage: $0 THREADS [LEVEL]}
level=${2:-scamander}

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
        echo "port_clear: LEVEL must be scamander or scamander_l4, not '$level'" >&2
        exit 2
        ;;
esac
results=$work/results/asap7/$level/base
[ -e "$results/5_route.odb" ] || { echo "port_clear: no routed database in $results" >&2; exit 1; }

orfs() {
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/$config" \
        WORK_HOME="$PWD/$work" NUM_CORES="$threads" SCAMANDER_RTL="$rtl" \
        DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" "$@"
}

[ -e "$results/5_route_before_port_clear.odb" ] || cp "$results/5_route.odb" "$results/5_route_before_port_clear.odb"
cp "$results/5_route_before_port_clear.odb" "$results/5_route.odb"
orfs RUN_SCRIPT="$PWD/scripts/eco/port_clear.tcl" RUN_LOG_NAME_STEM=5_5_port_clear run
cp "$results/5_5_port_clear.odb" "$results/5_route.odb"
cp "$results/5_5_port_clear.sdc" "$results/5_route.sdc"
orfs do-finish
orfs do-gds
echo "port_clear: final stage done"
