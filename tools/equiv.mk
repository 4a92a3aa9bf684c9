# ============================================================================
# equiv.mk  Equivalence of the ECO 1 SRAM wrappers with release 1.0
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
