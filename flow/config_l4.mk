# ==============================================================================
# config_l4.mk
# ORFS design configuration of the scamander_l4 level, the four-lane derivative
# ==============================================================================

# The derivative is the block at LANES = 4: every setting of the block holds
# but for those below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME            = scamander_l4
export DESIGN_NICKNAME        = scamander_l4

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Fixed at the derivative's RTL freeze: a 2:1 die that holds the cells, taps
# and SRAMs of its first full pass at 52.3% of the core, with the core height
# on the 2.16 um step of the block (run record "Four-lane first full pass").
# The SRAM row keeps the block's pairs and channels, so the extra width goes
# to the row's end margins.
export DIE_AREA               = 0 0 254.88 127.44
export CORE_AREA              = 2.16 2.16 252.72 125.28
