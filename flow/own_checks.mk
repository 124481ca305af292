# ==============================================================================
# own_checks.mk
# Project checks beside sign-off, on the final database
# ==============================================================================

# The level comes from flow.mk, and each level keeps its own results
OWN_DIR      ?= $(LEVEL_BUILD)/own
OWN_ODB      ?= $(FLOW_RESULTS)/6_final.odb
OWN_SDC      ?= sdc/scamander_func.sdc
OWN_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
OWN_CONFIG   ?= $(lastword $(LEVEL_CONFIG))
OWN_THREADS  ?= 3
# Verilator build jobs of random_enable, and its runs at once
OWN_SIM_JOBS ?= 2
# The enable's paths are timed on sign-off's extraction of the same database
OWN_REQUIRE_SPEF ?= 1
OWN_RTL      ?=

# The netlist is named after its database, so that a check on another
# database never picks up an older netlist. A netlist given by hand is
# taken as it is.
OWN_WRITTEN  := $(OWN_DIR)/$(basename $(notdir $(OWN_ODB))).v
OWN_NETLIST  ?= $(OWN_WRITTEN)
OWN_MODELS   := $(OWN_DIR)/models

OWN_CHECKS   := utilization slvt_share scan_shift reset_x advance_enable cascade_latency floorplan random_enable \
                sram_clock
# Seed of the random enable pattern in the random_enable and sram_clock checks
OWN_SEED     ?= 1

OWN_OPENROAD  = openroad -no_init -exit -threads $(OWN_THREADS)

# A check passes on exit status 0 with its figure written. Without a figure
# the last line of its log stands in, so that a crash still leaves a line.
define own_check
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/$(1).txt
	@echo "=== own check $(1)"
	@{ $(2) ; } > $(OWN_DIR)/$(1).log 2>&1; status=$$?; \
	    grep -E '^(ok|FAIL) ' $(OWN_DIR)/$(1).log | head -n 20; \
	    if [ ! -s $(OWN_DIR)/$(1).txt ]; then \
	        verdict=$$([ $$status -eq 0 ] && echo pass || echo FAIL); \
	        echo "$(1): $$verdict, $$(tail -n 1 $(OWN_DIR)/$(1).log)" > $(OWN_DIR)/$(1).txt; \
	    fi; \
	    cat $(OWN_DIR)/$(1).txt; \
	    exit $$status
endef

# ------------------------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------------------------

$(OWN_WRITTEN): $(OWN_ODB) scripts/own/write_netlist.tcl
	@mkdir -p $(OWN_DIR)
	OWN_ODB=$(OWN_ODB) OWN_NETLIST=$@ $(OWN_OPENROAD) scripts/own/write_netlist.tcl > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }

$(OWN_MODELS)/built: scripts/own/cell_models.sh
	bash scripts/own/cell_models.sh $(OWN_MODELS)
	@touch $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: own-checks own-bad-inputs own-advance-bad own-sram-clock-bad own-random-enable-bad \
        $(addprefix own-,$(OWN_CHECKS))

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    rm -f $(OWN_DIR)/$$check.txt; \
	    if $(MAKE) --no-print-directory own-$$check; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        [ -s $(OWN_DIR)/$$check.txt ] || echo "$$check: FAIL, did not run, make could not build its inputs" > $(OWN_DIR)/$$check.txt; \
	    fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

own-utilization:
	$(call own_check,utilization,OWN_ODB=$(OWN_ODB) OWN_FIGURE=$(OWN_DIR)/utilization.txt \
	    $(OWN_OPENROAD) scripts/own/utilization.tcl)

own-slvt_share:
	$(call own_check,slvt_share,OWN_ODB=$(OWN_ODB) OWN_FIGURE=$(OWN_DIR)/slvt_share.txt \
	    $(OWN_OPENROAD) scripts/own/slvt_share.tcl)

own-scan_shift: $(OWN_NETLIST) $(OWN_MODELS)/built
	$(call own_check,scan_shift,python3 scripts/own/scan_shift.py $(OWN_NETLIST) --level $(LEVEL) --models $(OWN_MODELS) \
	    --work $(OWN_DIR)/scan_shift --figure $(OWN_DIR)/scan_shift.txt)

own-reset_x: $(OWN_NETLIST) $(OWN_MODELS)/built
	$(call own_check,reset_x,python3 scripts/own/reset_x.py --netlist $(OWN_NETLIST) --level $(LEVEL) --models $(OWN_MODELS) \
	    $(if $(OWN_RTL),--rtl $(OWN_RTL)) --work $(OWN_DIR)/reset_x --figure $(OWN_DIR)/reset_x.txt)

own-advance_enable:
	$(call own_check,advance_enable,OWN_ODB=$(OWN_ODB) OWN_SDC=$(OWN_SDC) OWN_SPEF_DIR=$(OWN_SPEF_DIR) OWN_REQUIRE_SPEF=$(OWN_REQUIRE_SPEF) \
	    OWN_CONFIG=$(OWN_CONFIG) \
	    OWN_THREADS=$(OWN_THREADS) OWN_WORK=$(OWN_DIR)/advance_enable OWN_FIGURE=$(OWN_DIR)/advance_enable.txt \
	    bash scripts/own/advance_enable.sh)

own-cascade_latency: $(OWN_NETLIST) $(OWN_MODELS)/built
	$(call own_check,cascade_latency,python3 scripts/own/cascade_latency.py --netlist $(OWN_NETLIST) --level $(LEVEL) --models $(OWN_MODELS) \
	    --work $(OWN_DIR)/cascade_latency --figure $(OWN_DIR)/cascade_latency.txt)

own-random_enable: $(OWN_NETLIST) $(OWN_MODELS)/built
	$(call own_check,random_enable,python3 scripts/own/random_enable.py --netlist $(OWN_NETLIST) --level $(LEVEL) --models $(OWN_MODELS) \
	    --seed $(OWN_SEED) --jobs $(OWN_SIM_JOBS) --work $(OWN_DIR)/random_enable --figure $(OWN_DIR)/random_enable.txt)

own-sram_clock: $(OWN_NETLIST) $(OWN_MODELS)/built
	$(call own_check,sram_clock,python3 scripts/own/sram_clock.py --netlist $(OWN_NETLIST) --level $(LEVEL) --models $(OWN_MODELS) \
	    --seed $(OWN_SEED) --work $(OWN_DIR)/sram_clock --figure $(OWN_DIR)/sram_clock.txt)

own-floorplan:
	$(call own_check,floorplan,SCAMANDER_ODB=$(OWN_ODB) SCAMANDER_CONFIG=$(OWN_CONFIG) \
	    $(OWN_OPENROAD) scripts/check_floorplan.tcl)

# Each check once on a broken input, which it must fail
own-bad-inputs: $(OWN_NETLIST) $(OWN_MODELS)/built
	OWN_LEVEL=$(LEVEL) OWN_ODB=$(OWN_ODB) OWN_NETLIST=$(OWN_NETLIST) OWN_MODELS=$(OWN_MODELS) \
	    OWN_SIM_JOBS=$(OWN_SIM_JOBS) OWN_WORK=$(OWN_DIR)/bad bash tests/own/bad_inputs.sh

# The SRAM clock check on broken macro clock gates
own-sram-clock-bad: $(OWN_NETLIST) $(OWN_MODELS)/built
	OWN_LEVEL=$(LEVEL) OWN_NETLIST=$(OWN_NETLIST) OWN_MODELS=$(OWN_MODELS) OWN_WORK=$(OWN_DIR)/sram_clock_bad \
	    bash tests/own/sram_clock_bad.sh

# The random enable check on a netlist that ignores stalls
own-random-enable-bad: $(OWN_NETLIST) $(OWN_MODELS)/built
	OWN_LEVEL=$(LEVEL) OWN_NETLIST=$(OWN_NETLIST) OWN_MODELS=$(OWN_MODELS) OWN_SIM_JOBS=$(OWN_SIM_JOBS) \
	    OWN_WORK=$(OWN_DIR)/random_enable_bad bash tests/own/random_enable_bad.sh

# The enable's check on its own broken inputs
own-advance-bad:
	OWN_ODB=$(OWN_ODB) OWN_SPEF_DIR=$(OWN_SPEF_DIR) OWN_CONFIG=$(OWN_CONFIG) OWN_THREADS=$(OWN_THREADS) \
	    OWN_WORK=$(OWN_DIR)/advance_bad bash tests/own/advance_bad.sh

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------

# Sign-off's power run of the level, and the level's workload. The lane
# count, top and test cases of the bench come from the bench defines of the
# level's design description, which its sign-off configuration names.
POWER_DIR     ?= $(LEVEL_BUILD)/power
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_CONFIG  ?= $(SIGNOFF_CONFIG)
POWER_ODB     ?= $(OWN_ODB)
POWER_DESIGN  := $(shell sed -n 's/^design *= *"\(.*\)"/\1/p' $(POWER_CONFIG))

.PHONY: power-breakdown power-bad

$(POWER_DIR)/sram_accesses.tsv: $(SCAMANDER_RTL) tb/scamander_tb.sv $(POWER_CONFIG) $(POWER_DESIGN) \
                                scripts/power/sram_accesses.py scripts/power/sram_accesses.sv
	python3 scripts/power/sram_accesses.py --config $(POWER_CONFIG) --work $(POWER_DIR)/sram_accesses --out $@

power-breakdown: $(POWER_DIR)/sram_accesses.tsv
	python3 scripts/power/breakdown.py --signoff $(POWER_SIGNOFF) --odb $(POWER_ODB) --config $(POWER_CONFIG) \
	    --accesses $(POWER_DIR)/sram_accesses.tsv --work $(POWER_DIR) --out $(POWER_DIR)/breakdown.txt

power-bad:
	POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_ODB=$(POWER_ODB) POWER_CONFIG=$(POWER_CONFIG) POWER_WORK=$(POWER_DIR)/bad \
	    bash tests/power/breakdown_bad.sh
