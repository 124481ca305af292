#!/usr/bin/env bash
# ==============================================================================
# port_clear.sh
# ECO run on the block's routed database of commit 6fd32a1
# ==============================================================================
#
# Usage: scripts/eco/port_clear.sh THREADS
#
# Runs from a checkout of the commit that adds it, whose build/flow holds the
# block's flow results of commit 6fd32a1. Keeps the routed database as
# 5_route_before_port_clear.odb, installs the ECO's result as 5_route.odb and
# runs the final stage (metal fill, report, netlist and GDS) again. It is
# not part of make or CI.

set -euo pipefail
cd "$(dirname "$0")/../.."
threads=${1:?usage: $0 THREADS}
results=build/flow/results/asap7/scamander/base

orfs() {
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
        WORK_HOME="$PWD/build/flow" NUM_CORES="$threads" SCAMANDER_RTL="$(ls "$PWD"/rtl/*.sv | tr '\n' ' ')" \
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
