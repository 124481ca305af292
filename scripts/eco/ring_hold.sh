#!/usr/bin/env bash
# ==============================================================================
# ring_hold.sh
# Hold ECO on the derivative's routed database after the port clear ECO
# ==============================================================================
#
# Usage: scripts/eco/ring_hold.sh THREADS
#
# Runs after scripts/eco/port_clear.sh THREADS scamander_l4, in the same
# checkout. Not part of make or CI; scripts/eco/run_eco.sh says what it
# keeps and reruns.

set -euo pipefail
exec "$(dirname "$0")/run_eco.sh" ring_hold 5_6_ring_hold "${1:?usage: $0 THREADS}" scamander_l4
