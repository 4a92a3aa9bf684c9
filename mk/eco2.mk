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

# ---------------------------------------------------------------- run record
# The leaves that took spare clock pins, with the timing stage's report
runs/10_eco2_leaves.txt: $(ECO2_DIR)/5_eco.odb
	{ echo "# Leaves of release 1.2 that took spare clock pins, written by flow/sdu/eco2_timing.tcl"; \
	  echo "# (make eco2) from the flow's extraction, and copied here by make $@"; \
	  echo "# at commit $$(git rev-parse --short HEAD). Arrival is the mean clock arrival at the leaf's"; \
	  echo "# registers in ns (late at slow, early at fast) with its change in ps; slack in ns with its change."; \
	  echo "# Sinks are the leaf's clock pins before ECO 2, spares the spare clock pins it took."; \
	  echo; cat $(ECO2_DIR)/5_eco2_leaves.rpt; } > $@
