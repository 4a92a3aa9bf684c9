# ============================================================================
# eco3_reference.mk  Reference netlist of ECO 3 (release 1.3)
# ============================================================================

# The patched TAP is synthesized on its own and takes the place of the TAP's
# registers and their fan-in cones in release 1.1's reference netlist. The
# TAP is flat in that netlist, and a flat synthesis of the whole patched RTL
# would draw the fail-count adders anew, so that equivalence with the
# layout's adders stays undecided.
ECO3_TAP_DIR   := $(ECO3_DIR)/tap
ECO3_TAP_FILES := $(addprefix $(ECO3_SRC)/rtl/,sdu_pkg.sv sdu_sync.sv sdu_tap.sv)

# ---------------------------------------------------------------- patched TAP
$(ECO3_TAP_DIR)/sdu_tap.hash: $(ECO3_SRC)/patched tools/synth_module.tcl FORCE
	$(call stamp,$(ECO3_TAP_FILES) tools/synth_module.tcl,$(MODULE_SYNTH_CMD) $(SYNTH_VERSION))

$(ECO3_TAP_DIR)/sdu_tap.v: $(ECO3_TAP_DIR)/sdu_tap.hash
	$(call run_logged,MODULE=sdu_tap MODULE_FILES="$(ECO3_TAP_FILES)" BUILD_DIR=$(@D) $(MODULE_SYNTH_CMD),$(@D)/sdu_tap.log)

# ---------------------------------------------------------------- reference netlist
ECO3_REFERENCE_INPUTS := $(ECO1_DIR)/1_synth.v $(ECO3_TAP_DIR)/sdu_tap.v scripts/eco3_reference.py scripts/eco1_reference.py

$(ECO3_DIR)/1_synth.hash: $(ECO3_REFERENCE_INPUTS) $(ECO3_SRC)/patched FORCE
	$(call stamp,$(ECO3_REFERENCE_INPUTS) $(ECO3_SRC)/rtl/sdu.sv,python3)

$(ECO3_DIR)/1_synth.v: $(ECO3_DIR)/1_synth.hash
	$(call run_logged,python3 scripts/eco3_reference.py --release $(ECO1_DIR)/1_synth.v --tap $(ECO3_TAP_DIR)/sdu_tap.v \
	    --rtl $(ECO3_SRC)/rtl/sdu.sv $(ECO1_LIBERTY:%=--liberty %) --output $@,$(ECO3_DIR)/1_synth.log)

.PHONY: eco3-reference

eco3-reference: $(ECO3_DIR)/1_synth.v
