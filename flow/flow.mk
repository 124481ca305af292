# ==============================================================================
# flow.mk
# ORFS stages from synthesis to GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

# The level selects the flow configuration, RTL, build folders and sign-off
# configuration: the three-lane block scamander (default) or the four-lane
# derivative scamander_l4. The two levels never share a build folder, so
# they never share stage results. The derivative's die and its other
# settings are in its flow configuration, which reads the block's.
LEVEL          ?= scamander

ifeq ($(LEVEL),scamander)
LEVEL_BUILD    ?= build
LEVEL_CONFIG   := flow/config.mk
SCAMANDER_RTL  ?= $(wildcard rtl/*.sv)
else ifeq ($(LEVEL),scamander_l4)
LEVEL_BUILD    ?= build/scamander_l4
LEVEL_CONFIG   := flow/config.mk flow/config_l4.mk
SCAMANDER_RTL  ?= $(filter-out rtl/scamander.sv,$(wildcard rtl/*.sv)) rtl/l4/scamander_l4.sv
else
$(error LEVEL must be scamander or scamander_l4, not '$(LEVEL)')
endif

FLOW_BUILD     ?= $(LEVEL_BUILD)/flow
FLOW_THREADS   ?= 8

FLOW_STAGES    := $(FLOW_BUILD)/stages
FLOW_RESULTS   := $(FLOW_BUILD)/results/asap7/$(LEVEL)/base
FLOW_LOGS      := $(FLOW_BUILD)/logs/asap7/$(LEVEL)/base

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin and is kept out so that flops map to DFFHQN.
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_IN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=$(CURDIR)/$(lastword $(LEVEL_CONFIG)) \
          WORK_HOME=$(abspath $(1)) \
          NUM_CORES=$(FLOW_THREADS) \
          SCAMANDER_RTL="$(abspath $(SCAMANDER_RTL))" \
          DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS    = $(call ORFS_IN,$(FLOW_BUILD))

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

SYNTH_INPUTS     = $(SCAMANDER_RTL) flow/clock_gate_icg.v $(LEVEL_CONFIG) \
                   sdc/scamander_func.sdc
FLOORPLAN_INPUTS = $(FLOW_STAGES)/synth.hash flow/setup.tcl \
                   flow/pins.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pdn.tcl
PLACE_INPUTS     = $(FLOW_STAGES)/floorplan.hash flow/scan_stitch.tcl flow/supplies.tcl
CTS_INPUTS       = $(FLOW_STAGES)/place.hash flow/config_route.mk flow/clock_prepare.tcl \
                   flow/clock.tcl flow/clock_leaves.tcl flow/clock_balance.tcl flow/scan_ends.tcl
GRT_INPUTS       = $(FLOW_STAGES)/cts.hash
ROUTE_INPUTS     = $(FLOW_STAGES)/grt.hash
ECO_INPUTS       = $(FLOW_STAGES)/route.hash flow/extract.tcl flow/eco.tcl
FINAL_INPUTS     = $(FLOW_STAGES)/eco.hash flow/final_prepare.tcl

# A stage's hash file is rewritten only when the content of its inputs
# changes, so make reruns a stage on content and never on dates alone.
define flow_hash
	@mkdir -p $(FLOW_STAGES)
	@(cat $(1); echo '$(2)') | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define flow_timed
	@echo "$(1): $$(( $$(date +%s) - $$(cat $(FLOW_STAGES)/$(1).start) )) s" | tee $(FLOW_STAGES)/$(1).seconds
endef

.PHONY: flow-force
flow-force:

$(FLOW_STAGES)/synth.hash: flow-force
	$(call flow_hash,$(SYNTH_INPUTS),$(FLOW_DONT_USE))

$(FLOW_STAGES)/floorplan.hash: $(FLOW_STAGES)/synth.done flow-force
	$(call flow_hash,$(FLOORPLAN_INPUTS))

$(FLOW_STAGES)/place.hash: $(FLOW_STAGES)/floorplan.done flow-force
	$(call flow_hash,$(PLACE_INPUTS))

$(FLOW_STAGES)/cts.hash: $(FLOW_STAGES)/place.done flow-force
	$(call flow_hash,$(CTS_INPUTS))

$(FLOW_STAGES)/grt.hash: $(FLOW_STAGES)/cts.done flow-force
	$(call flow_hash,$(GRT_INPUTS))

$(FLOW_STAGES)/route.hash: $(FLOW_STAGES)/grt.done flow-force
	$(call flow_hash,$(ROUTE_INPUTS))

$(FLOW_STAGES)/eco.hash: $(FLOW_STAGES)/route.done flow-force
	$(call flow_hash,$(ECO_INPUTS))

$(FLOW_STAGES)/final.hash: $(FLOW_STAGES)/eco.done flow-force
	$(call flow_hash,$(FINAL_INPUTS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(FLOW_STAGES)/synth.done: $(FLOW_STAGES)/synth.hash
	@date +%s > $(FLOW_STAGES)/synth.start
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call flow_timed,synth)
	@touch $@

$(FLOW_STAGES)/floorplan.done: $(FLOW_STAGES)/floorplan.hash
	@date +%s > $(FLOW_STAGES)/floorplan.start
	$(ORFS) do-floorplan
	$(call flow_timed,floorplan)
	@touch $@

$(FLOW_STAGES)/place.done: $(FLOW_STAGES)/place.hash
	@date +%s > $(FLOW_STAGES)/place.start
	$(ORFS) do-place
	$(call flow_timed,place)
	@touch $@

$(FLOW_STAGES)/cts.done: $(FLOW_STAGES)/cts.hash
	@date +%s > $(FLOW_STAGES)/cts.start
	$(ORFS) do-cts
	$(call flow_timed,cts)
	@touch $@

$(FLOW_STAGES)/grt.done: $(FLOW_STAGES)/grt.hash
	@date +%s > $(FLOW_STAGES)/grt.start
	$(ORFS) do-grt
	$(call flow_timed,grt)
	@touch $@

# Two levels built side by side on one machine take turns in detailed
# routing, which needs about 25 GB at either size, when FLOW_ROUTE_LOCK
# names a lock file that both runs share.
FLOW_ROUTE_LOCK ?=
ROUTE_TURN       = $(if $(FLOW_ROUTE_LOCK),flock $(FLOW_ROUTE_LOCK))

# Detailed routing and filler cells
$(FLOW_STAGES)/route.done: $(FLOW_STAGES)/route.hash
	@date +%s > $(FLOW_STAGES)/route.start
	$(ROUTE_TURN) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_timed,route)
	@touch $@

# A rerouting round that does not converge must stop, never hang
ECO_TIME_LIMIT ?= 3h

# Repair from extracted parasitics on the routed block, and reroute of the
# nets that it changed. The result replaces 5_route.odb, which is otherwise
# the router's own; the stage reads only 5_3_fillcell.odb, so it can rerun.
$(FLOW_STAGES)/eco.done: $(FLOW_STAGES)/eco.hash
	@date +%s > $(FLOW_STAGES)/eco.start
	rm -f $(FLOW_RESULTS)/5_4_eco*
	$(ORFS) SCAMANDER_EXTRACT_ODB=5_3_fillcell.odb SCAMANDER_EXTRACT_SPEF=5_4_eco_before.spef \
	        RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract run
	$(ROUTE_TURN) timeout -s TERM $(ECO_TIME_LIMIT) $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run \
	    || { echo "eco: the repair stage failed or ran over $(ECO_TIME_LIMIT)"; exit 1; }
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc
	$(call flow_timed,eco)
	@touch $@

# Metal fill, final report, netlist and GDS
$(FLOW_STAGES)/final.done: $(FLOW_STAGES)/final.hash
	@date +%s > $(FLOW_STAGES)/final.start
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(call flow_timed,final)
	@touch $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place cts grt route eco final check-floorplan check-place report-place place-image route-image clock-branches \
        unit-area clean-flow

synth: $(FLOW_STAGES)/synth.done

floorplan: $(FLOW_STAGES)/floorplan.done

place: $(FLOW_STAGES)/place.done

cts: $(FLOW_STAGES)/cts.done

grt: $(FLOW_STAGES)/grt.done

route: $(FLOW_STAGES)/route.done

eco: $(FLOW_STAGES)/eco.done

final: $(FLOW_STAGES)/final.done

check-floorplan: $(FLOW_STAGES)/place.done
	SCAMANDER_ODB=$(FLOW_RESULTS)/3_place.odb SCAMANDER_CONFIG=$(lastword $(LEVEL_CONFIG)) \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# The SDC's names must all match, as its warnings in the placement logs show
check-place: $(FLOW_STAGES)/place.done
	$(ORFS) SCAMANDER_STAGE=3_place SCAMANDER_SDC=$(CURDIR)/sdc/scamander_func.sdc \
	        RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_check_place run
	! grep -h -E 'WARNING STA-0[0-9]+\].* not found' $(FLOW_LOGS)/[23]_*.log

report-place: $(FLOW_STAGES)/place.done
	$(ORFS) SCAMANDER_STAGE=3_place RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl \
	        RUN_LOG_NAME_STEM=3_report_timing run

place-image: $(FLOW_STAGES)/place.done
	SCAMANDER_ODB=$(FLOW_RESULTS)/3_place.odb SCAMANDER_IMAGE=$(abspath $(FLOW_STAGES))/place.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl
	convert $(FLOW_STAGES)/place.png -colors 32 PNG8:runs/$(LEVEL)_place.png

route-image: $(FLOW_STAGES)/final.done
	SCAMANDER_ODB=$(FLOW_RESULTS)/6_final.odb SCAMANDER_IMAGE=$(abspath $(FLOW_STAGES))/route.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl
	convert $(FLOW_STAGES)/route.png -colors 32 PNG8:runs/$(LEVEL)_route.png

# Clock arrival by branch at SS, TT and FF, on sign-off's parasitics of the
# final database
BRANCH_DIR ?= $(LEVEL_BUILD)/clock_branches

clock-branches:
	@mkdir -p $(BRANCH_DIR)
	for corner in SS TT FF; do \
	    BRANCH_CORNER=$$corner BRANCH_ODB=$(FLOW_RESULTS)/6_final.odb BRANCH_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	    BRANCH_OUT=$(BRANCH_DIR)/$$corner.tsv openroad -no_init -exit -threads 2 scripts/clock_branches.tcl \
	        > $(BRANCH_DIR)/$$corner.log 2>&1 & \
	done; wait
	python3 scripts/clock_branches.py --corner SS $(BRANCH_DIR)/SS.tsv --corner TT $(BRANCH_DIR)/TT.tsv \
	    --corner FF $(BRANCH_DIR)/FF.tsv | tee $(BRANCH_DIR)/clock_branches.txt

# Area by unit from a synthesis that keeps the module boundaries, in a build
# folder of its own. It has more cells than the flow's flat synthesis, since
# nothing is optimized across the boundaries.
UNIT_AREA_BUILD ?= $(LEVEL_BUILD)/unit_area

unit-area:
	$(call ORFS_IN,$(UNIT_AREA_BUILD)) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	    do-yosys-canonicalize do-yosys do-1_synth
	python3 scripts/unit_area.py $(UNIT_AREA_BUILD)/reports/asap7/$(LEVEL)/base/synth_stat.txt --names $(LEVEL)

clean-flow:
	rm -rf $(FLOW_BUILD)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT   ?= build/signoff/$(LEVEL)
# --record on a run whose figures are to become runs/signoff.csv
SIGNOFF_FLAGS ?=

# The project's own checks and the hand-off views follow the sign-off run
# whatever its verdict, and the target fails if any of them fails.
.PHONY: signoff
signoff: $(FLOW_STAGES)/final.done
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --out $(SIGNOFF_OUT) -D flow=$(FLOW_BUILD) $(SIGNOFF_FLAGS) || status=$$?; \
	if grep -qs '^own-checks:' $(MAKEFILE_LIST); then \
	    $(MAKE) own-checks || status=1; \
	else \
	    echo "signoff: no own-checks target, the project's own checks were not run"; \
	fi; \
	if grep -qs '^handoff:' $(MAKEFILE_LIST); then \
	    { $(MAKE) handoff && $(MAKE) handoff-check; } || status=1; \
	else \
	    echo "signoff: no handoff target, the hand-off views were not built"; \
	fi; \
	exit $$status
