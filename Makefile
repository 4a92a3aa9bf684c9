# ============================================================================
# Makefile  Build of the sdu level from RTL to GDS and views
# ============================================================================

DESIGN    := sdu
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include tools/scan.mk
include tools/sim.mk
include tools/bench.mk
include mk/model.mk
include mk/eco1.mk
include mk/eco2.mk
include mk/eco3.mk
include mk/eco3_reference.mk
include mk/spares.mk
include mk/sdu_150.mk
include mk/sdu_compact.mk
include mk/sdu_lp.mk
include tools/equiv.mk
include mk/lockstep.mk
include mk/mends.mk
include mk/power.mk

# A speed grade (SDU_GRADE, mk/sdu_150.mk) adds its own constraint folder
# and flow settings
SDC_FILES := $(sort $(wildcard constraints/*.sdc)) $(if $(SDU_GRADE),$(sort $(wildcard constraints/$(SDU_GRADE)/*.sdc)))
FLOW_LIB  := $(sort $(wildcard flow/lib/*.tcl))
GRADE_FILE := $(if $(SDU_GRADE),flow/$(DESIGN)/grades/$(SDU_GRADE).tcl)
# The low-power revision reads the compact outline's settings first
GRADE_FILE += $(if $(filter sdu_lp,$(SDU_GRADE)),flow/$(DESIGN)/grades/sdu_compact.tcl)
SETUP     := flow/$(DESIGN)/setup.tcl $(FLOW_LIB) $(GRADE_FILE)
CORNERS   := slow typ fast
VIEWS_DIR := $(BUILD_DIR)/views

# Kit views for the GDS: cells and technology from the flow platform, as for
# layout, and the SRAMs from the kit itself
PLATFORM_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LEFS        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                   $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
KIT_GDS         := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                   $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
KIT_LAYER_MAP   := $(PLATFORM_DIR)/sg13g2.map
KIT_EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: synth floorplan place cts route eco finish views layout signoff signoff-record release ci ci-flow equiv clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place:     $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place_func.rpt $(BUILD_DIR)/3_place_mbist.rpt \
           $(BUILD_DIR)/3_place.png
cts:       $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/4_cts.png
route:     $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.png
eco:       $(BUILD_DIR)/5_eco.odb
finish:    $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.png \
           $(foreach corner,$(CORNERS),$(BUILD_DIR)/6_final_$(corner).figures)
views:     $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) $(VIEWS_DIR)/$(DESIGN).gds
layout:    cts route eco finish views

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
# An ECO build takes its reference netlist from mk/eco1.mk
ifeq ($(ECO_START)$(filter $(ECO1_DIR) $(ECO3_DIR),$(BUILD_DIR)),)
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SDC_FILES)

$(BUILD_DIR)/1_synth.hash: $(SYNTH_INPUTS) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in design.json"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_CMD) $(SYNTH_VERSION))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.hash
	$(call run_logged,$(SYNTH_CMD),$(BUILD_DIR)/1_synth.log)
endif

# ================================================================ floorplan
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(SETUP) $(SDC_FILES) \
                    flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/scan_swap.tcl flow/$(DESIGN)/pdn.tcl

$(BUILD_DIR)/2_floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(LAYOUT_CMD) $(LAYOUT_VERSION))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.hash
	$(call run_logged,$(LAYOUT_CMD) flow/$(DESIGN)/floorplan.tcl,$(BUILD_DIR)/2_floorplan.log)

# ================================================================ placement
PLACE_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(SETUP) $(SDC_FILES) flow/$(DESIGN)/place.tcl \
                flow/$(DESIGN)/scan_stitch.tcl flow/$(DESIGN)/scan_enable.tcl flow/$(DESIGN)/spares.tcl $(RTL_FILES)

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

# ================================================================ routing
# With ECO_START, an ECO script edits that routed database in place of the
# clock tree and routing stages (mk/eco1.mk)
ifeq ($(ECO_START),)
ROUTE_INPUTS := $(BUILD_DIR)/4_cts.odb $(SETUP) $(SDC_FILES) flow/$(DESIGN)/route.tcl

$(BUILD_DIR)/5_route.hash: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(LAYOUT_CMD) $(LAYOUT_VERSION))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.hash
	$(call run_logged,$(LAYOUT_CMD) flow/$(DESIGN)/route.tcl,$(BUILD_DIR)/5_route.log)
else
# An ECO whose script reads more than the start names those files in
# ECO_MORE_INPUTS and passes them in ECO_ENV
ROUTE_INPUTS := $(ECO_START) $(SETUP) $(SDC_FILES) flow/$(DESIGN)/$(ECO_SCRIPT) $(ECO_MORE_INPUTS)

$(BUILD_DIR)/5_route.hash: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(LAYOUT_CMD) $(LAYOUT_VERSION))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.hash
	$(call run_logged,ECO_START=$(ECO_START) $(ECO_ENV) $(LAYOUT_CMD) flow/$(DESIGN)/$(ECO_SCRIPT),$(BUILD_DIR)/5_route.log)

$(BUILD_DIR)/$(DESIGN).scan_chains: $(dir $(ECO_START))$(DESIGN).scan_chains
	cp $< $@
endif

# Repair rounds on the extracted routes, for the last violations. An ECO
# that may add no other cells names a script that only times the result.
ECO_ROUNDS ?= eco.tcl
ECO_INPUTS := $(BUILD_DIR)/5_route.odb $(SETUP) $(SDC_FILES) flow/$(DESIGN)/$(ECO_ROUNDS) $(ECO_ROUNDS_MORE)

$(BUILD_DIR)/5_eco.hash: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(LAYOUT_CMD) $(LAYOUT_VERSION))

$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/5_eco.hash
	$(call run_logged,$(LAYOUT_CMD) flow/$(DESIGN)/$(ECO_ROUNDS),$(BUILD_DIR)/5_eco.log)

# ================================================================ finish
# A metal-only ECO keeps its start's fill and names a finish of its own
FINISH_SCRIPT ?= finish.tcl
FINISH_INPUTS := $(BUILD_DIR)/5_eco.odb $(SETUP) $(SDC_FILES) flow/$(DESIGN)/$(FINISH_SCRIPT)

$(BUILD_DIR)/6_final.hash: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS),$(LAYOUT_CMD) $(LAYOUT_VERSION))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.hash
	$(call run_logged,$(LAYOUT_CMD) flow/$(DESIGN)/$(FINISH_SCRIPT),$(BUILD_DIR)/6_final.log)

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(foreach corner,$(CORNERS),$(BUILD_DIR)/6_final_$(corner).spef): \
    $(BUILD_DIR)/6_final.odb
	@test -f $@

# Each corner is timed in a session of its own, every mode at once
CORNER_INPUTS := $(BUILD_DIR)/6_final.odb $(FLOW_LIB) $(GRADE_FILE) $(SDC_FILES)

$(BUILD_DIR)/6_final_%.figures.hash: $(CORNER_INPUTS) $(BUILD_DIR)/6_final_%.spef FORCE
	$(call stamp,$(CORNER_INPUTS) $(BUILD_DIR)/6_final_$*.spef,$(LAYOUT_CMD) $* $(LAYOUT_VERSION))

$(BUILD_DIR)/6_final_%.figures: $(BUILD_DIR)/6_final_%.figures.hash
	$(call run_logged,SDU_STAGE=6_final SDU_CORNER=$* $(LAYOUT_CMD) flow/lib/corner_report.tcl,$(BUILD_DIR)/6_final_$*.rpt)

# GDS of the final DEF with the kit's cell and SRAM layouts
GDS_INPUTS := $(BUILD_DIR)/6_final.def flow/lib/stream_gds.py $(KIT_LEFS) $(KIT_GDS) $(KIT_LAYER_MAP)

$(BUILD_DIR)/6_final.gds.hash: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS),$(KLAYOUT_CMD) $(KLAYOUT_VERSION))

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.gds.hash
	$(call run_logged,$(KLAYOUT_CMD) flow/lib/stream_gds.py -rd def_file=$(BUILD_DIR)/6_final.def -rd gds_file=$@ \
	    -rd top=$(DESIGN) -rd layer_map=$(KIT_LAYER_MAP) -rd lef_files="$(KIT_LEFS)" -rd cell_gds="$(KIT_GDS)" \
	    -rd empty_cells='$(KIT_EMPTY_CELLS)',$(BUILD_DIR)/6_final_gds.log)

# ================================================================ hand-off views
# One session a corner. The slow one also writes the abstract, the netlist,
# the chain description, the constraints and the pin orders.
VIEWS_INPUTS := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/$(DESIGN).scan_chains $(FLOW_LIB) $(GRADE_FILE) $(SDC_FILES) flow/$(DESIGN)/views.tcl

$(VIEWS_DIR)/$(DESIGN)_%.lib.hash: $(VIEWS_INPUTS) $(BUILD_DIR)/6_final_%.spef FORCE
	$(call stamp,$(VIEWS_INPUTS) $(BUILD_DIR)/6_final_$*.spef,$(LAYOUT_CMD) $* $(LAYOUT_VERSION))

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib.hash
	$(call run_logged,SDU_CORNER=$* $(LAYOUT_CMD) flow/$(DESIGN)/views.tcl,$(BUILD_DIR)/views_$*.log)

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# ================================================================ pictures
# A picture of each stage from its DEF, for a look at placement and wiring
$(BUILD_DIR)/%.png.hash: $(BUILD_DIR)/%.odb $(SETUP) flow/$(DESIGN)/image.tcl FORCE
	$(call stamp,$(BUILD_DIR)/$*.odb $(SETUP) flow/$(DESIGN)/image.tcl,$(OPENROAD_CMD))

$(BUILD_DIR)/4_cts.png $(BUILD_DIR)/5_route.png $(BUILD_DIR)/6_final.png: $(BUILD_DIR)/%.png: $(BUILD_DIR)/%.png.hash
	$(call run_logged,SDU_STAGE=$* $(OPENROAD_CMD) flow/$(DESIGN)/image.tcl,$(BUILD_DIR)/$*_image.log)

# The README's picture of the final layout, reduced from the final stage's
doc/images/sdu_layout.png: $(BUILD_DIR)/6_final.png
	convert $< -resize 1000x -colors 256 $@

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

# ================================================================ sign-off
# Release 1.0 from RTL to GDS and views, ECO 1 on its routed database, ECO 2
# on ECO 1's and ECO 3 on ECO 2's, the 150 MHz grade, the compact outline and
# the low-power revision from RTL to GDS, then the sign-off command on all
# seven with both power loads and the project's own checks of each layout
SIGNOFF_LAYOUTS := layout eco1 eco2 eco3 sdu150 compact lp

signoff: $(SIGNOFF_LAYOUTS)
	bash scripts/run_signoff.sh

# The same, writing the figures of the two levels with the RTL mends (the
# 150 MHz grade and the low-power revision) into runs/signoff.csv
signoff-record: $(SIGNOFF_LAYOUTS)
	SIGNOFF_RUN=record bash scripts/run_signoff.sh

# The same with the release bars, on a commit that holds the recorded figures
release: $(SIGNOFF_LAYOUTS)
	SIGNOFF_RUN=release bash scripts/run_signoff.sh

# Every landing check, with a tally
ci:
	@mkdir -p build/signoff
	bash scripts/run_ci.sh

# ================================================================ equivalence
equiv: $(BUILD_DIR)/3_place.odb
	$(call run_logged,$(EQUIV_CMD),$(BUILD_DIR)/equiv.log)

clean:
	rm -rf $(BUILD_DIR)
