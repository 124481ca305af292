# ==============================================================================
# config.mk
# ORFS design configuration of the scamander level
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ASAP7_DIR   := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME            = scamander
export DESIGN_NICKNAME        = scamander
export PLATFORM               = asap7

# SDC_FILE is gone by the clock tree stage, so the hooks read this one.
export SCAMANDER_SDC          = $(PROJECT_DIR)/sdc/scamander_func.sdc
export SDC_FILE               = $(SCAMANDER_SDC)

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast

export ADDITIONAL_LEFS        = $(ASAP7_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The latch in rtl/clock_gate.sv is replaced by the ICG cell.
SCAMANDER_RTL                ?= $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export VERILOG_FILES          = $(filter-out %/clock_gate.sv,$(SCAMANDER_RTL)) \
                                $(PROJECT_DIR)/flow/clock_gate_icg.v

export SYNTH_HDL_FRONTEND     = slang

# Yosys would recode the epoch controller's state register to one-hot, whose
# bits the sign-off comparison with the RTL then matches to the binary ones.
export SYNTH_ARGS             = -noabc -nofsm
export ADDER_MAP_FILE        :=
export ABC_AREA               = 0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Fixed at RTL freeze: a 2:1 die that holds the cells, taps and SRAMs of the
# first full pass at 52% of the core, with the core height on the 2.16 um
# step that puts the north SRAM row's M4 pins on their tracks.
export DIE_AREA               = 0 0 241.92 120.96
export CORE_AREA              = 2.16 2.16 239.76 118.80

export FOOTPRINT_TCL          = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL     = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2
export PDN_TCL                = $(PROJECT_DIR)/flow/pdn.tcl

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/supplies.tcl

# ------------------------------------------------------------------------------
# Clock tree to GDS
# ------------------------------------------------------------------------------

# These stages read their settings from a file of their own, so that a change
# there reruns the flow from the clock tree and not from synthesis.
include $(PROJECT_DIR)/flow/config_route.mk
