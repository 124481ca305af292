# ==============================================================================
# chain.mk
# Chain of eight instances, timed and simulated
# ==============================================================================

CHAIN_WORK         ?= $(LEVEL_BUILD)/chain

# ------------------------------------------------------------------------------
# Joint timing from the hand-off views
# ------------------------------------------------------------------------------

# Chain pitch of each level, from the integration notes
CHAIN_PITCH_scamander    := 241.92
CHAIN_PITCH_scamander_l4 := 254.88
CHAIN_OTHER_LEVEL        := $(if $(filter scamander,$(LEVEL)),scamander_l4,scamander)

CHAIN_VIEWS        ?= $(HANDOFF_DIR)
CHAIN_PITCH        ?= $(CHAIN_PITCH_$(LEVEL))
CHAIN_MODE         ?= func

# The SDC's derates go on the models' arcs. Views written since the derates
# were carried (run record "Derated Liberty views") then count them twice,
# which is pessimistic for setup. For hold it offsets part of the views'
# late-only clock-to-output, which is up to 76 ps above the early arrival at
# SS. CHAIN_DERATE=none times the views as they are.
CHAIN_DERATE       ?= sdc

# Clock arrival at each instance in ps, head first. Every second instance
# is late by the neighbour skew that the integration notes allow at the
# cascade and ring joints, so that odd joints see it against hold and even
# joints against setup.
CHAIN_CLK_ARRIVAL  ?= 0 83 0 83 0 83 0 83
CHAIN_RING_ARRIVAL ?= 0 80 0 80 0 80 0 80

.PHONY: chain-eight chain-eight-bad chain-sim chain-sim-bad

chain-eight:
	python3 scripts/chain/chain_eight.py --cell $(LEVEL) --views $(CHAIN_VIEWS) --mode $(CHAIN_MODE) \
	    --pitch $(CHAIN_PITCH) --clk-arrival "$(CHAIN_CLK_ARRIVAL)" --ring-arrival "$(CHAIN_RING_ARRIVAL)" \
	    --derate $(CHAIN_DERATE) --tech-lef $(HANDOFF_TECH_LEF) --work $(CHAIN_WORK)/eight \
	    --figure $(CHAIN_WORK)/chain_eight.txt

# The timing check once on each broken input, which it must fail
chain-eight-bad:
	CHAIN_CELL=$(LEVEL) CHAIN_VIEWS=$(CHAIN_VIEWS) CHAIN_MODE=$(CHAIN_MODE) CHAIN_PITCH=$(CHAIN_PITCH) \
	CHAIN_OTHER_PITCH=$(CHAIN_PITCH_$(CHAIN_OTHER_LEVEL)) CHAIN_CLK_ARRIVAL="$(CHAIN_CLK_ARRIVAL)" \
	CHAIN_RING_ARRIVAL="$(CHAIN_RING_ARRIVAL)" CHAIN_DERATE=$(CHAIN_DERATE) CHAIN_TECH_LEF=$(HANDOFF_TECH_LEF) \
	CHAIN_WORK=$(CHAIN_WORK)/eight_bad \
	    bash tests/own/chain_eight_bad.sh

# ------------------------------------------------------------------------------
# RTL simulation against the model
# ------------------------------------------------------------------------------

# Verilator, because it builds and runs the chain in a fraction of the time
# that Icarus takes (run record "Chain of eight")
CHAIN_SIMULATOR    ?= verilator
CHAIN_SUBCARRIERS  ?= 3276
CHAIN_SIM_BUILD    ?= $(CHAIN_WORK)/build_$(CHAIN_SIMULATOR)

chain-sim:
	python3 scripts/chain/chain_sim.py --level $(LEVEL) --simulator $(CHAIN_SIMULATOR) \
	    --subcarriers $(CHAIN_SUBCARRIERS) --build $(CHAIN_SIM_BUILD) --work $(CHAIN_WORK)/sim \
	    --figure $(CHAIN_WORK)/chain_sim.txt

# The simulation once with a misconfigured instance of each kind, which it
# must fail, on the build of chain-sim
chain-sim-bad:
	CHAIN_LEVEL=$(LEVEL) CHAIN_SIMULATOR=$(CHAIN_SIMULATOR) CHAIN_SUBCARRIERS=$(CHAIN_SUBCARRIERS) \
	CHAIN_BUILD=$(CHAIN_SIM_BUILD) CHAIN_WORK=$(CHAIN_WORK)/sim_bad bash tests/own/chain_sim_bad.sh
