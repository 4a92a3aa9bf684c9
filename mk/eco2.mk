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
