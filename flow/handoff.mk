# ==============================================================================
# handoff.mk
# Integration views of the signed-off block
# ==============================================================================

# Every view carries the level's name, as do the Liberty library and cell,
# the LEF macro and the GDS top cell, because both levels may sit in one
# chip library.
HANDOFF_CELL     := $(LEVEL)
HANDOFF_DIR      ?= $(LEVEL_BUILD)/handoff
HANDOFF_RESULTS  ?= $(FLOW_RESULTS)
HANDOFF_ODB      ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS      ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
HANDOFF_THREADS  ?= 2

HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_CLOCKS   := clk ring_clk

# Platform names of the corners' NLDM library lists
HANDOFF_LIB_SET_SS := WC
HANDOFF_LIB_SET_TT := TC
HANDOFF_LIB_SET_FF := BC

# Liberty files of one corner, for the threshold-voltage flavors that the
# flow uses, as the platform lists them. Each list is asked of ORFS once, on
# first use, and HANDOFF_LIBS_SS and so on can be given instead.
handoff_libs = $(or $(HANDOFF_LIBS_$(1)),$(eval HANDOFF_LIBS_$(1) := $(shell MAKEFLAGS= \
    $(ORFS) print-$(HANDOFF_LIB_SET_$(1))_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: *//'))$(HANDOFF_LIBS_$(1)))

HANDOFF_OPENROAD  = openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_LOGS     := $(HANDOFF_DIR)/logs

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(HANDOFF_CELL), \
    .gds .v _physical.v .lef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib)))

# A step writes one view, logs it and records its time. A view of a failed
# step is removed, so that make never takes it as up to date.
define handoff_step
	@mkdir -p $(HANDOFF_LOGS)
	@start=$$(date +%s); \
	if { $(1) ; } > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1; then \
	    echo "$(notdir $@): $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_LOGS)/$(notdir $@).seconds; \
	else \
	    rm -f $@; \
	    echo "$(notdir $@): FAIL, see $(HANDOFF_LOGS)/$(notdir $@).log"; \
	    grep -v 'STA-1212' $(HANDOFF_LOGS)/$(notdir $@).log | tail -n 3; \
	    exit 1; \
	fi
endef

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The list of inputs, with their sizes and dates, is rewritten only when it
# changes, so that the views follow a database given by another path as well
# as a newer one.
HANDOFF_INPUTS := $(HANDOFF_LOGS)/inputs.txt

.PHONY: handoff-force
handoff-force:

$(HANDOFF_INPUTS): handoff-force
	@mkdir -p $(HANDOFF_LOGS)
	@stat -L -c '%n %s %Y' $(abspath $(HANDOFF_ODB) $(HANDOFF_GDS)) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(abspath $(HANDOFF_SPEF_DIR)/$(corner).spef)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sign-off's parasitics are taken only when its last run read this very
# database, so that a database closed again after it never meets old ones.
HANDOFF_SAME_LAYOUT := $(HANDOFF_LOGS)/same_layout.ok

$(HANDOFF_SAME_LAYOUT): $(HANDOFF_INPUTS) scripts/handoff/same_layout.sh
	bash scripts/handoff/same_layout.sh $(HANDOFF_ODB) $(HANDOFF_SPEF_DIR) $(HANDOFF_CORNERS)
	@touch $@

# ------------------------------------------------------------------------------
# Layout, netlists and parasitics
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/$(HANDOFF_CELL).gds: $(HANDOFF_INPUTS)
	$(call handoff_step,cp $(HANDOFF_GDS) $@)

$(HANDOFF_DIR)/$(HANDOFF_CELL).v: $(HANDOFF_INPUTS) scripts/handoff/write_netlist.tcl
	$(call handoff_step,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_OUTPUT=$@ HANDOFF_PHYSICAL=0 \
	    $(HANDOFF_OPENROAD) scripts/handoff/write_netlist.tcl)

$(HANDOFF_DIR)/$(HANDOFF_CELL)_physical.v: $(HANDOFF_INPUTS) scripts/handoff/write_netlist.tcl
	$(call handoff_step,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_OUTPUT=$@ HANDOFF_PHYSICAL=1 \
	    $(HANDOFF_OPENROAD) scripts/handoff/write_netlist.tcl)

$(HANDOFF_DIR)/$(HANDOFF_CELL).lef: $(HANDOFF_INPUTS) scripts/handoff/write_lef.tcl
	$(call handoff_step,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_OUTPUT=$@ HANDOFF_CLOCK_PORTS="$(HANDOFF_CLOCKS)" \
	    $(HANDOFF_OPENROAD) scripts/handoff/write_lef.tcl)

$(HANDOFF_DIR)/$(HANDOFF_CELL)_%.spef: $(HANDOFF_SAME_LAYOUT)
	$(call handoff_step,cp $(HANDOFF_SPEF_DIR)/$*.spef $@)

# ------------------------------------------------------------------------------
# Constraints and timing models
# ------------------------------------------------------------------------------

# The output port nets' parasitics alone, which the timing sessions read
# again after each new port load
HANDOFF_PORT_NETS  := $(HANDOFF_DIR)/port_nets
HANDOFF_PORT_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT_NETS)/$(HANDOFF_CELL)_$(corner).spef)

$(HANDOFF_PORT_NETS)/$(HANDOFF_CELL)_%.spef: $(HANDOFF_SAME_LAYOUT) scripts/handoff/port_spef.py
	@mkdir -p $(HANDOFF_PORT_NETS)
	$(call handoff_step,python3 scripts/handoff/port_spef.py $(HANDOFF_SPEF_DIR)/$*.spef $@)

$(HANDOFF_DIR)/$(HANDOFF_CELL)_func_%.sdc: $(HANDOFF_SAME_LAYOUT) sdc/scamander_func.sdc scripts/handoff/write_sdc.tcl
	$(call handoff_step,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef HANDOFF_SDC=sdc/scamander_func.sdc \
	    HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_OUTPUT=$@ HANDOFF_LIBS="$(call handoff_libs,$*)" \
	    $(HANDOFF_OPENROAD) scripts/handoff/write_sdc.tcl)

$(HANDOFF_DIR)/$(HANDOFF_CELL)_shift_%.sdc: $(HANDOFF_SAME_LAYOUT) sdc/scamander_shift.sdc scripts/handoff/write_sdc.tcl
	$(call handoff_step,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef HANDOFF_SDC=sdc/scamander_shift.sdc \
	    HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_OUTPUT=$@ HANDOFF_LIBS="$(call handoff_libs,$*)" \
	    $(HANDOFF_OPENROAD) scripts/handoff/write_sdc.tcl)

# Each model is timed with the stand-alone SDC of its mode and corner
$(HANDOFF_DIR)/$(HANDOFF_CELL)_func_%.lib: $(HANDOFF_DIR)/$(HANDOFF_CELL)_func_%.sdc $(HANDOFF_PORT_NETS)/$(HANDOFF_CELL)_%.spef \
        $(HANDOFF_SAME_LAYOUT) scripts/handoff/write_liberty.tcl scripts/handoff/model_sdc.tcl
	$(call handoff_step,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef HANDOFF_SDC=$< \
	    HANDOFF_PORT_SPEF=$(HANDOFF_PORT_NETS)/$(HANDOFF_CELL)_$*.spef \
	    HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_OUTPUT=$@ HANDOFF_LIBS="$(call handoff_libs,$*)" \
	    $(HANDOFF_OPENROAD) scripts/handoff/write_liberty.tcl)

$(HANDOFF_DIR)/$(HANDOFF_CELL)_shift_%.lib: $(HANDOFF_DIR)/$(HANDOFF_CELL)_shift_%.sdc $(HANDOFF_PORT_NETS)/$(HANDOFF_CELL)_%.spef \
        $(HANDOFF_SAME_LAYOUT) scripts/handoff/write_liberty.tcl scripts/handoff/model_sdc.tcl
	$(call handoff_step,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef HANDOFF_SDC=$< \
	    HANDOFF_PORT_SPEF=$(HANDOFF_PORT_NETS)/$(HANDOFF_CELL)_$*.spef \
	    HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_OUTPUT=$@ HANDOFF_LIBS="$(call handoff_libs,$*)" \
	    $(HANDOFF_OPENROAD) scripts/handoff/write_liberty.tcl)

# ------------------------------------------------------------------------------
# Flat timing for the check
# ------------------------------------------------------------------------------

# Flat timing of the database in each mode and corner, with the view's SDC
# and the corner's parasitics, against which the check holds every value of
# the Liberty views. It is timed again whenever a view or its SDC changes.
HANDOFF_FLAT      ?= $(HANDOFF_DIR)/flat
HANDOFF_FLAT_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_FLAT)/$(HANDOFF_CELL)_$(mode)_$(corner).flat))

$(HANDOFF_FLAT)/$(HANDOFF_CELL)_func_%.flat: $(HANDOFF_DIR)/$(HANDOFF_CELL)_func_%.lib $(HANDOFF_DIR)/$(HANDOFF_CELL)_func_%.sdc \
        $(HANDOFF_PORT_NETS)/$(HANDOFF_CELL)_%.spef $(HANDOFF_SAME_LAYOUT) scripts/handoff/flat_arcs.tcl scripts/handoff/model_sdc.tcl
	$(call handoff_step,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef \
	    HANDOFF_PORT_SPEF=$(HANDOFF_PORT_NETS)/$(HANDOFF_CELL)_$*.spef HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_CELL)_func_$*.sdc \
	    HANDOFF_VIEW=$(HANDOFF_DIR)/$(HANDOFF_CELL)_func_$*.lib HANDOFF_LIBS="$(call handoff_libs,$*)" \
	    HANDOFF_REPORTS=$(HANDOFF_FLAT)/$(HANDOFF_CELL)_func_$* HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) scripts/handoff/flat_arcs.tcl)

$(HANDOFF_FLAT)/$(HANDOFF_CELL)_shift_%.flat: $(HANDOFF_DIR)/$(HANDOFF_CELL)_shift_%.lib $(HANDOFF_DIR)/$(HANDOFF_CELL)_shift_%.sdc \
        $(HANDOFF_PORT_NETS)/$(HANDOFF_CELL)_%.spef $(HANDOFF_SAME_LAYOUT) scripts/handoff/flat_arcs.tcl scripts/handoff/model_sdc.tcl
	$(call handoff_step,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef \
	    HANDOFF_PORT_SPEF=$(HANDOFF_PORT_NETS)/$(HANDOFF_CELL)_$*.spef HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_CELL)_shift_$*.sdc \
	    HANDOFF_VIEW=$(HANDOFF_DIR)/$(HANDOFF_CELL)_shift_$*.lib HANDOFF_LIBS="$(call handoff_libs,$*)" \
	    HANDOFF_REPORTS=$(HANDOFF_FLAT)/$(HANDOFF_CELL)_shift_$* HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) scripts/handoff/flat_arcs.tcl)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: handoff handoff-check handoff-bad-inputs handoff-both handoff-both-bad handoff-compare \
        handoff-compare-bad clean-handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_PORT_SPEFS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

handoff-check: $(HANDOFF_FLAT_RUNS)
	python3 scripts/handoff/check_views.py --cell $(HANDOFF_CELL) --views $(HANDOFF_DIR) --odb $(HANDOFF_ODB) \
	    --liberty SS "$(call handoff_libs,SS)" --liberty TT "$(call handoff_libs,TT)" \
	    --liberty FF "$(call handoff_libs,FF)" --flat $(HANDOFF_FLAT) --work $(HANDOFF_DIR)/check

# The check once on each broken copy of the views, which it must fail. The
# copies are held to the flat timing of the views that they were made from.
handoff-bad-inputs: $(HANDOFF_FLAT_RUNS)
	HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_ODB) \
	HANDOFF_SPEF_DIR=$(HANDOFF_SPEF_DIR) HANDOFF_PORT_NETS=$(HANDOFF_PORT_NETS) HANDOFF_FLAT=$(HANDOFF_FLAT) \
	HANDOFF_WORK=$(HANDOFF_DIR)/bad \
	HANDOFF_LIBS_SS="$(call handoff_libs,SS)" HANDOFF_LIBS_TT="$(call handoff_libs,TT)" \
	HANDOFF_LIBS_FF="$(call handoff_libs,FF)" bash tests/own/handoff_bad.sh views

# ------------------------------------------------------------------------------
# Both levels in one library
# ------------------------------------------------------------------------------

# Each level's views where its own make handoff writes them. The targets
# read the views and build none, whatever LEVEL is.
HANDOFF_BOTH_SCAMANDER    ?= build/handoff
HANDOFF_BOTH_SCAMANDER_L4 ?= build/scamander_l4/handoff
HANDOFF_BOTH_MODE         ?= func
HANDOFF_BOTH_CORNER       ?= TT
HANDOFF_BOTH_WORK         ?= build/handoff_both
HANDOFF_TECH_LEF          ?= $(shell MAKEFLAGS= $(ORFS) print-TECH_LEF | sed 's/^[A-Z_]*: *//')

handoff-both:
	python3 scripts/handoff/both_levels.py --level scamander $(HANDOFF_BOTH_SCAMANDER) \
	    --level scamander_l4 $(HANDOFF_BOTH_SCAMANDER_L4) --mode $(HANDOFF_BOTH_MODE) \
	    --corner $(HANDOFF_BOTH_CORNER) --tech-lef $(HANDOFF_TECH_LEF) --work $(HANDOFF_BOTH_WORK)

# The both-level check once on each broken pair of views, which it must fail
handoff-both-bad:
	HANDOFF_BOTH_SCAMANDER=$(HANDOFF_BOTH_SCAMANDER) HANDOFF_BOTH_SCAMANDER_L4=$(HANDOFF_BOTH_SCAMANDER_L4) \
	HANDOFF_BOTH_MODE=$(HANDOFF_BOTH_MODE) HANDOFF_BOTH_CORNER=$(HANDOFF_BOTH_CORNER) \
	HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_WORK=$(HANDOFF_BOTH_WORK)/bad \
	    bash tests/own/handoff_bad.sh both

# ------------------------------------------------------------------------------
# Comparison with a release
# ------------------------------------------------------------------------------

# The views against a released set of the same level, for example
# HANDOFF_REFERENCE=<release build>/handoff
HANDOFF_REFERENCE ?=

handoff-compare:
	$(if $(HANDOFF_REFERENCE),,$(error handoff-compare needs HANDOFF_REFERENCE, the folder of the released views))
	python3 scripts/handoff/compare_views.py --cell $(HANDOFF_CELL) --views $(HANDOFF_DIR) --reference $(HANDOFF_REFERENCE)

# The comparison once on broken copies of the views, which it must fail
handoff-compare-bad:
	HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_DIR)/compare_bad \
	    bash tests/own/handoff_bad.sh compare

clean-handoff:
	rm -rf $(HANDOFF_DIR)
