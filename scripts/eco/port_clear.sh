#!/usr/bin/env bash
# ==============================================================================
# port_clear.sh
# ECO run on a level's routed database of commit 6fd32a1
# ==============================================================================
#
# Usage: scripts/eco/port_clear.sh THREADS [LEVEL]
#
# LEVEL is scamander (default) or scamander_l4. Runs from a checkout of
# commit 5f1055f or later, whose build folder holds the level's flow results
# of commit 6fd32a1 (whose RTL and flow are those of 1eb3b6b). Not part of
# make or CI; scripts/eco/run_eco.sh says what it keeps and reruns.

set -euo pipefail
exec "$(dirname "$0")/run_eco.sh" port_clear 5_5_port_clear "${1:?usage: $0 THREADS [LEVEL]}" "${2:-scamander}"
