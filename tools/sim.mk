# ============================================================================
# sim.mk  Four-state reset simulation on the RTL and a netlist
# ============================================================================

SIM_EXE       ?= poppy
RESET_NETLIST ?= $(BUILD_DIR)/3_place.v

# Four states, the kit's cell models without their timing
RESET_SIM_CMD = $(SIM_EXE) sim -nospecify --threads 2 --top reset_x_tb

.PHONY: reset-x reset-x-rtl

reset-x:
	RESET_SIM_CMD="$(RESET_SIM_CMD)" sh scripts/reset_x_sim.sh $(BUILD_DIR)/reset_x $(RESET_NETLIST)

reset-x-rtl:
	RESET_SIM_CMD="$(RESET_SIM_CMD)" sh scripts/reset_x_sim.sh $(BUILD_DIR)/reset_x_rtl $(RTL_FILES)
