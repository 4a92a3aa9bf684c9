# ============================================================================
# eco1.mk  Sources of ECO 1 (scan-mode read bypass, release 1.1)
# ============================================================================

# The frozen RTL and bench are copied into the build folder and patched
# there, so that the tree itself still rebuilds release 1.0
ECO1_DIR     := build/sdu_eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_ORIGIN  := $(sort $(wildcard rtl/*.sv tb/*.sv))
ECO1_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/patched

$(ECO1_SRC)/patched.hash: $(ECO1_PATCHES) $(ECO1_ORIGIN) eco/design.json FORCE
	$(call stamp,$(ECO1_PATCHES) $(ECO1_ORIGIN) eco/design.json,patch -p1)

$(ECO1_SRC)/patched: $(ECO1_SRC)/patched.hash
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	cp -r rtl tb $(ECO1_SRC)/
	set -e; for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	@for file in $(ECO1_RTL); do test -f $$file || { echo "eco1: $$file missing"; exit 1; }; done
	touch $@

# ---------------------------------------------------------------- reference netlist
# The patched wrappers are synthesized on their own and take the place of
# their macros and enable gates in release 1.0's synthesized netlist. A flat
# synthesis of the whole patched RTL draws the slices' fail-count adders
# anew, and equivalence with the layout's adders, which are release 1.0's,
# then stays undecided.
ECO1_WRAPPERS  := sdu_sram_sp512x64 sdu_sram_tp512x32
ECO1_LIBERTY    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

$(ECO1_DIR)/wrappers/%.hash: $(ECO1_SRC)/patched tools/synth_wrapper.tcl FORCE
	$(call stamp,$(ECO1_SRC)/rtl/$*.sv tools/synth_wrapper.tcl,$(WRAPPER_SYNTH_CMD) $(SYNTH_VERSION))

$(ECO1_DIR)/wrappers/%.v: $(ECO1_DIR)/wrappers/%.hash
	$(call run_logged,WRAPPER=$* WRAPPER_FILE=$(ECO1_SRC)/rtl/$*.sv BUILD_DIR=$(@D) $(WRAPPER_SYNTH_CMD),$(@D)/$*.log)

ECO1_REFERENCE_INPUTS := build/sdu/1_synth.v $(ECO1_WRAPPERS:%=$(ECO1_DIR)/wrappers/%.v) scripts/eco1_reference.py

$(ECO1_DIR)/1_synth.hash: $(ECO1_REFERENCE_INPUTS) FORCE
	$(call stamp,$(ECO1_REFERENCE_INPUTS),python3)

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/1_synth.hash
	$(call run_logged,python3 scripts/eco1_reference.py --release build/sdu/1_synth.v \
	    $(ECO1_WRAPPERS:%=--wrapper $(ECO1_DIR)/wrappers/%.v) $(ECO1_LIBERTY:%=--liberty %) --output $@,$(ECO1_DIR)/1_synth.log)

# ---------------------------------------------------------------- layout
# Release 1.0's routed database is edited in place by the ECO stage, then
# finished and given its views as release 1.1
ECO1_START := build/sdu/6_final.odb
ECO1_MAKE   = $(MAKE) BUILD_DIR=$(ECO1_DIR) ECO_START=$(ECO1_START) ECO_SCRIPT=eco1.tcl

.PHONY: eco1 eco1-reference

eco1-reference: $(ECO1_DIR)/1_synth.v

eco1: eco1-src $(ECO1_DIR)/1_synth.v finish
	$(ECO1_MAKE) eco finish views

# ---------------------------------------------------------------- picture
# Where the ECO's cells went, for the run record and the README
doc/images/sdu_eco1_cells.png: build/sdu/6_final.def $(ECO1_DIR)/6_final.def scripts/eco_cells_picture.py
	python3 scripts/eco_cells_picture.py --start build/sdu/6_final.def --eco $(ECO1_DIR)/6_final.def \
	    --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	    --output $(ECO1_DIR)/eco1_cells.svg
	convert $(ECO1_DIR)/eco1_cells.svg -resize 1000x -colors 64 $@
