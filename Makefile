# ============================================================================
# Makefile  Build of the sdu level from RTL to placement
# ============================================================================

DESIGN    := sdu
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include tools/scan.mk
include tools/sim.mk

SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_LIB  := $(sort $(wildcard flow/lib/*.tcl))
SETUP     := flow/$(DESIGN)/setup.tcl $(FLOW_LIB)

.PHONY: synth floorplan place cts ci ci-flow equiv clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place:     $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place_func.rpt $(BUILD_DIR)/3_place_mbist.rpt \
           $(BUILD_DIR)/3_place.png
cts:       $(BUILD_DIR)/4_cts.odb

# ================================================================ stamps
# A stage reruns when the hash of its inputs and command line changes, not
# when a checkout gives its files new dates. $(call stamp,FILES,TEXT)
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Runs a stage with its log, and shows the end of the log when it fails
define run_logged
	@echo "$(1) -> $(2)"
	@start=$$(date +%s); \
	if $(1) > $(2) 2>&1; then echo "  done in $$(( $$(date +%s) - start )) s"; \
	else tail -40 $(2); echo "  failed, see $(2)"; exit 1; fi
endef

# ================================================================ synthesis
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SDC_FILES)

$(BUILD_DIR)/1_synth.hash: $(SYNTH_INPUTS) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in design.json"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_CMD) $(SYNTH_VERSION))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.hash
	$(call run_logged,$(SYNTH_CMD),$(BUILD_DIR)/1_synth.log)

# ================================================================ floorplan
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(SETUP) $(SDC_FILES) \
                    flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/scan_swap.tcl flow/$(DESIGN)/pdn.tcl

$(BUILD_DIR)/2_floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(LAYOUT_CMD) $(LAYOUT_VERSION))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.hash
	$(call run_logged,$(LAYOUT_CMD) flow/$(DESIGN)/floorplan.tcl,$(BUILD_DIR)/2_floorplan.log)

# ================================================================ placement
PLACE_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(SETUP) $(SDC_FILES) flow/$(DESIGN)/place.tcl \
                flow/$(DESIGN)/scan_stitch.tcl $(RTL_FILES)

$(BUILD_DIR)/3_place.hash: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(LAYOUT_CMD) $(LAYOUT_VERSION))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.hash
	$(call run_logged,$(LAYOUT_CMD) flow/$(DESIGN)/place.tcl,$(BUILD_DIR)/3_place.log)

# Placed timing of the func and mbist modes, before the clock tree
REPORT_INPUTS := $(BUILD_DIR)/3_place.odb $(SETUP) $(SDC_FILES) flow/$(DESIGN)/report.tcl

$(BUILD_DIR)/3_place_%.hash: $(REPORT_INPUTS) FORCE
	$(call stamp,$(REPORT_INPUTS),$(LAYOUT_CMD) $* $(LAYOUT_VERSION))

$(BUILD_DIR)/3_place_%.rpt: $(BUILD_DIR)/3_place_%.hash
	$(call run_logged,SDU_MODE=$* SDU_STAGE=3_place $(LAYOUT_CMD) flow/$(DESIGN)/report.tcl,$@)

IMAGE_INPUTS := $(BUILD_DIR)/3_place.odb $(SETUP) flow/$(DESIGN)/image.tcl

$(BUILD_DIR)/3_place.png.hash: $(IMAGE_INPUTS) FORCE
	$(call stamp,$(IMAGE_INPUTS),$(OPENROAD_CMD))

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.png.hash
	$(call run_logged,SDU_STAGE=3_place $(OPENROAD_CMD) flow/$(DESIGN)/image.tcl,$(BUILD_DIR)/3_place_image.log)

# ================================================================ clock tree
CTS_INPUTS := $(BUILD_DIR)/3_place.odb $(SETUP) $(SDC_FILES) flow/$(DESIGN)/clock.tcl

$(BUILD_DIR)/4_cts.hash: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(LAYOUT_CMD) $(LAYOUT_VERSION))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.hash
	$(call run_logged,$(LAYOUT_CMD) flow/$(DESIGN)/clock.tcl,$(BUILD_DIR)/4_cts.log)

# ================================================================ CI
CHECK_CMD = FLOORPLAN_DEF=$(BUILD_DIR)/2_1_floorplan.def PLACED_DEF=$(BUILD_DIR)/3_place.def \
            $(OPENROAD_CMD) scripts/check_floorplan.tcl

# Synthesis through global placement, held to the constraints, the macros,
# the supplies and the floorplan targets
ci-flow: place
	@if grep -E "$(SDC_MISS_PATTERN)" $(BUILD_DIR)/1_synth.log $(BUILD_DIR)/2_floorplan.log $(BUILD_DIR)/3_place.log \
	        $(BUILD_DIR)/3_place_func.rpt $(BUILD_DIR)/3_place_mbist.rpt; then \
	    echo "ci-flow: a constraint names nothing"; exit 1; fi
	@if grep -l "constraint check: FAILED" $(BUILD_DIR)/3_place_func.rpt $(BUILD_DIR)/3_place_mbist.rpt; then \
	    echo "ci-flow: unconstrained endpoints or clocks"; exit 1; fi
	$(call run_logged,$(CHECK_CMD),$(BUILD_DIR)/check_floorplan.log)
	@grep -E "^(PASS|FAIL)" $(BUILD_DIR)/check_floorplan.log

# Every landing check, with a tally
ci:
	@mkdir -p build/signoff
	bash scripts/run_ci.sh

# ================================================================ equivalence
equiv: $(BUILD_DIR)/3_place.odb
	$(call run_logged,$(EQCHECK_CMD),$(BUILD_DIR)/equiv.log)

clean:
	rm -rf $(BUILD_DIR)
