# ==============================================================================
# lanes.mk
# Lane placement measurement and the lane fence trial
# ==============================================================================

# Read after the project's Makefile, whose level, results and ORFS call it
# uses: make -f Makefile -f scripts/probe/lanes.mk LEVEL=... probe-lanes
LANES_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

LANES_RESULTS    ?= $(FLOW_RESULTS)
LANES_STAGE      ?= 5_1_grt
LANES_ODB        ?= $(LANES_RESULTS)/$(LANES_STAGE).odb
LANES_SDC        ?= $(LANES_RESULTS)/$(LANES_STAGE).sdc
LANES_PARASITICS ?= $(if $(filter 3_%,$(LANES_STAGE)),placement,global_route)
LANES_WORK       ?= $(LEVEL_BUILD)/lanes
LANES_REPORT     ?= $(LANES_WORK)/$(LEVEL)_$(LANES_STAGE).txt
LANES_THREADS    ?= 2
LANES_COUNT      := $(if $(filter scamander_l4,$(LEVEL)),4,3)

.PHONY: probe-lanes probe-lanes-bad

probe-lanes:
	@mkdir -p $(dir $(abspath $(LANES_REPORT)))
	$(call ORFS_IN,$(LANES_WORK)) NUM_CORES=$(LANES_THREADS) \
	    LANES_ODB=$(abspath $(LANES_ODB)) LANES_SDC=$(abspath $(LANES_SDC)) \
	    LANES_COUNT=$(LANES_COUNT) LANES_PARASITICS=$(LANES_PARASITICS) \
	    LANES_REPORT=$(abspath $(LANES_REPORT)) \
	    RUN_SCRIPT=$(LANES_DIR)/lane_measure.tcl RUN_LOG_NAME_STEM=lanes_$(LEVEL)_$(LANES_STAGE) run
	@grep -q '^design worst setup' $(LANES_REPORT) || { echo "lanes: $(LANES_REPORT) is incomplete"; exit 1; }

# Broken inputs, each of which the measurement must refuse
LANES_BAD_L4     ?= build/scamander_l4/flow/results/asap7/scamander_l4/base
LANES_BAD_BLOCK  ?= build/flow/results/asap7/scamander/base

probe-lanes-bad:
	bash $(LANES_DIR)/lane_measure_bad.sh $(abspath $(LANES_BAD_L4)) $(abspath $(LANES_BAD_BLOCK)) $(abspath $(LANES_WORK))/bad

# ------------------------------------------------------------------------------
# Lane fence trial
# ------------------------------------------------------------------------------

# Placement from a copy of a floorplan database, with the level's flow
# settings and one fence per lane and bank during global placement only
LANE_FENCE_FLOOR   ?= $(FLOW_RESULTS)
LANE_FENCE_WORK    ?= $(LEVEL_BUILD)/lane_fences
LANE_FENCE_THREADS ?= 4
LANE_FENCE_RESULTS := $(LANE_FENCE_WORK)/results/asap7/$(LEVEL)/base

LANE_FENCE_ORFS = $(call ORFS_IN,$(LANE_FENCE_WORK)) NUM_CORES=$(LANE_FENCE_THREADS) \
    PRE_GLOBAL_PLACE_TCL=$(LANES_DIR)/lane_fences.tcl \
    POST_GLOBAL_PLACE_TCL=$(LANES_DIR)/lane_fences_end.tcl \
    LANE_FENCE_NEXT_TCL=$(CURDIR)/flow/scan_stitch.tcl

.PHONY: probe-lane-fences probe-lane-fences-cts probe-lane-fences-grt

probe-lane-fences:
	mkdir -p $(LANE_FENCE_RESULTS)
	cp $(LANE_FENCE_FLOOR)/2_floorplan.odb $(LANE_FENCE_FLOOR)/2_floorplan.sdc $(LANE_FENCE_RESULTS)/
	$(LANE_FENCE_ORFS) do-place

probe-lane-fences-cts:
	$(LANE_FENCE_ORFS) do-cts

probe-lane-fences-grt:
	$(LANE_FENCE_ORFS) do-grt

# Broken inputs, each of which the fence scripts must refuse
LANE_FENCE_BAD_ODB ?= $(FLOW_RESULTS)/3_2_place_iop.odb

.PHONY: probe-lane-fences-bad

probe-lane-fences-bad:
	bash $(LANES_DIR)/lane_fences_bad.sh $(abspath $(LANE_FENCE_BAD_ODB)) $(abspath $(LANE_FENCE_WORK))/bad
