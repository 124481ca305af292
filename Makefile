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

# ------------------------------------------------------------------------------
# Framing case on broken sequencers
# ------------------------------------------------------------------------------

# +test=framing must pass on the RTL and fail on each copy of the sequencer
# with its short-symbol term broken
.PHONY: short-symbol-bad
short-symbol-bad:
	bash tests/short_symbol_bad.sh $(LEVEL) $(LEVEL_BUILD)/short_symbol_bad
