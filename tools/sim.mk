# ============================================================================
# sim.mk  Four-state reset simulation on the RTL and a netlist
# ============================================================================

SIM_EXE       ?= poppy
RESET_NETLIST ?= $(BUILD_DIR)/3_place.v

# Design description that gives the clk period, and the RTL of reset-x-rtl
# (eco/sdu_150/design.json for the 150 MHz grade)
RESET_DESIGN  ?= design.json
RESET_RTL      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RESET_DESIGN))

# Plusargs of a fault case, ahead of the script's own so that the bench
# takes these
RESET_PLUSARGS ?=

# Four states, the kit's cell models without their timing
RESET_SIM_CMD = $(SIM_EXE) sim -nospecify --threads 2 --top reset_x_tb $(RESET_PLUSARGS)

.PHONY: reset-x reset-x-rtl

reset-x:
	RESET_SIM_CMD="$(RESET_SIM_CMD)" RESET_DESIGN=$(RESET_DESIGN) \
	    sh scripts/reset_x_sim.sh $(BUILD_DIR)/reset_x $(RESET_NETLIST)

reset-x-rtl:
	@test -n "$(RESET_RTL)" || { echo "reset x: FAIL no RTL in $(RESET_DESIGN)"; exit 1; }
	RESET_SIM_CMD="$(RESET_SIM_CMD)" RESET_DESIGN=$(RESET_DESIGN) \
	    sh scripts/reset_x_sim.sh $(BUILD_DIR)/reset_x_rtl $(RESET_RTL)
