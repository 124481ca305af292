# ==============================================================================
# Makefile
# Top-level build of the Scamander-ULC block
# ==============================================================================

include flow/flow.mk
include flow/own_checks.mk
include flow/handoff.mk
include flow/chain.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh
