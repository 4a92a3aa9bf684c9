# ============================================================================
# eco2.mk  ECO 2: spare-cell clusters, release 1.2
# ============================================================================

# Release 1.1's routed database takes the spare cells; the RTL and bench are
# release 1.1's patched copies, since the spare cells have no function
ECO2_DIR   := build/sdu_eco2
ECO2_START := $(ECO1_DIR)/6_final.odb
ECO2_MAKE   = $(MAKE) BUILD_DIR=$(ECO2_DIR) ECO_START=$(ECO2_START) ECO_SCRIPT=eco2.tcl ECO_ROUNDS=eco2_timing.tcl

.PHONY: eco2

eco2: eco1
	$(ECO2_MAKE) eco finish views spare-map
	python3 scripts/rerouted_nets.py --start $(ECO1_DIR)/6_final.def --eco $(ECO2_DIR)/6_final.def \
	    > $(ECO2_DIR)/rerouted_nets.txt
	@head -6 $(ECO2_DIR)/rerouted_nets.txt

# ---------------------------------------------------------------- picture
# Where the spare cells went, for the run record and the README
doc/images/sdu_eco2_spares.png: $(ECO1_DIR)/6_final.def $(ECO2_DIR)/6_final.def scripts/spare_cells_picture.py
	python3 scripts/spare_cells_picture.py --start $(ECO1_DIR)/6_final.def --eco $(ECO2_DIR)/6_final.def \
	    --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	    --output $(ECO2_DIR)/eco2_spares.svg
	convert $(ECO2_DIR)/eco2_spares.svg -resize 1000x -colors 64 $@
