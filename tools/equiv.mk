# ============================================================================
# equiv.mk  Equivalence runs of the ECO 1 and ECO 3 changes
# ============================================================================

SYNTH_EXE   ?= gatesyn
EQCHECK_EXE ?= eqcheck

ECO1_EQUIV_RELEASE ?= rtl
ECO1_EQUIV_PATCHED ?= build/sdu_eco1/src/rtl
ECO1_EQUIV_DIR     ?= build/sdu_eco1/equiv_wrappers
ECO1_EQUIV_THREADS ?= 4

.PHONY: eco1-equiv

eco1-equiv:
	$(MAKE) eco1-src
	@ECO1_EQUIV_RELEASE=$(ECO1_EQUIV_RELEASE) ECO1_EQUIV_PATCHED=$(ECO1_EQUIV_PATCHED) ECO1_EQUIV_DIR=$(ECO1_EQUIV_DIR) \
	    SYNTH_EXE=$(SYNTH_EXE) EQCHECK_EXE=$(EQCHECK_EXE) THREADS=$(ECO1_EQUIV_THREADS) sh tools/eco1_equiv.sh

# ---------------------------------------------------------------- ECO 3 reference
# The rules of the reference netlist are in mk/eco3_reference.mk
ECO3_EQUIV_NETLIST ?= $(ECO3_DIR)/1_synth.v
ECO3_EQUIV_TAP     ?= $(ECO3_DIR)/tap/sdu_tap.v
ECO3_EQUIV_HINTS   ?= build/sdu/1_synth.stages
ECO3_EQUIV_DIR     ?= $(ECO3_DIR)/equiv_reference
ECO3_EQUIV_THREADS ?= 4

.PHONY: eco3-reference-equiv

eco3-reference-equiv: eco3-reference
	@ECO3_EQUIV_NETLIST=$(ECO3_EQUIV_NETLIST) ECO3_EQUIV_TAP=$(ECO3_EQUIV_TAP) ECO3_EQUIV_HINTS=$(ECO3_EQUIV_HINTS) \
	    ECO3_EQUIV_DIR=$(ECO3_EQUIV_DIR) RTL_FILES="$(ECO3_RTL)" SYNTH_EXE=$(SYNTH_EXE) EQCHECK_EXE=$(EQCHECK_EXE) \
	    THREADS=$(ECO3_EQUIV_THREADS) sh tools/eco3_equiv.sh
