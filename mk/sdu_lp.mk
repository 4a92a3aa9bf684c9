# ============================================================================
# sdu_lp.mk  The low-power revision, level sdu_lp, release 3.2
# ============================================================================

# Release 3.0's function with the RTL mends, its outline and pins, with
# power-only RTL changes, built from RTL to GDS by the same flow with the outline's settings and the
# revision's own (flow/sdu/grades/sdu_lp.tcl). Its sources are release 1.0's
# RTL and bench with ECO 1's two patches by name, the level's IDCODE patch,
# its power patches and the RTL mends of eco/mends/, in a copy of its own.
LP_DIR      := build/sdu_lp
LP_SRC      := $(LP_DIR)/src
LP_POWER    := eco/sdu_lp/power_slice.patch eco/sdu_lp/power_reduce.patch eco/sdu_lp/power_regs.patch \
               eco/sdu_lp/power_store_ctrl.patch eco/sdu_lp/power_capture.patch eco/sdu_lp/power_mbist.patch \
               eco/sdu_lp/power_top.patch
LP_MENDS    := eco/mends/mbist_lp.patch eco/mends/capture.patch eco/mends/apb.patch
LP_PATCHES  := eco/rtl.patch eco/tb.patch eco/sdu_lp/rtl.patch eco/sdu_lp/tb.patch $(LP_POWER) $(LP_MENDS)
LP_DESIGN   := eco/sdu_lp/design.json
LP_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_IDCODE   := 0x3534_B001

.PHONY: lp-src lp lp-place

lp-src: $(LP_SRC)/patched

$(LP_SRC)/patched.hash: $(LP_PATCHES) $(ECO1_ORIGIN) $(LP_DESIGN) FORCE
	$(call stamp,$(LP_PATCHES) $(ECO1_ORIGIN) $(LP_DESIGN),patch -p1)

$(LP_SRC)/patched: $(LP_SRC)/patched.hash
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb
	cp -r rtl tb $(LP_SRC)/
	set -e; for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	@for file in $(LP_RTL); do test -f $$file || { echo "sdu_lp: $$file missing"; exit 1; }; done
	touch $@

# ---------------------------------------------------------------- layout
LP_MAKE = SDU_GRADE=sdu_lp ANTENNA_CHECK_CMD="$(OPENROAD_EXE) -exit -no_init -no_splash" \
          $(MAKE) BUILD_DIR=$(LP_DIR) RTL_FILES="$(LP_RTL)" \
          ECO_ROUNDS=eco_antenna.tcl ECO_ROUNDS_MORE="flow/sdu/eco.tcl flow/lib/eco.tcl"

lp-place: lp-src
	$(LP_MAKE) place

lp: lp-src
	$(LP_MAKE) layout
	$(MAKE) lp-spare-map

# ---------------------------------------------------------------- own checks
LP_FINAL = SCAN_DEF=$(LP_DIR)/6_final.def SCAN_NETLIST=$(LP_DIR)/6_final.v \
           SCAN_CHAINS=$(LP_DIR)/sdu.scan_chains SCAN_DIR=$(LP_DIR)/scan_final \
           SCAN_SPARES=$(LP_DIR)/views/sdu.spares SCAN_IDCODE=$(LP_IDCODE) \
           SCAN_DESIGN=$(LP_DESIGN) SCAN_RTL=$(LP_SRC)/rtl

.PHONY: lp-scan-chains lp-scan-shift lp-scan-capture lp-bench-netlist lp-timing-model lp-views \
        lp-reset-x lp-reset-x-rtl lp-bench-random-state lp-floorplan lp-topmetal2 lp-equiv \
        lp-pins-placed lp-pins-reference

# The spares stay fixed where their legalization put them, so the repair
# after the tree moves other cells further: one flip-flop lies 12.3 um past
# its column's edge. The tolerance is release 1.x's, whose ECOs move cells
# likewise; shift-mode timing at sign-off holds the clocking of every flop.
lp-scan-chains:
	$(MAKE) scan-check $(LP_FINAL) SCAN_TOLERANCE=20

lp-scan-shift:
	$(MAKE) scan-sim $(LP_FINAL)

# Every new gate opens in the shift mode, so capture compares every
# flip-flop; 256 patterns as for the compact outline
lp-scan-capture:
	$(MAKE) scan-capture $(LP_FINAL) CAPTURE_DIR=$(LP_DIR)/capture_final CAPTURE_BYPASS=1 CAPTURE_PATTERNS=256

# TAP registers and the MBIST run on the final netlist
lp-bench-netlist:
	$(MAKE) bench-netlist BENCH_DESIGN=$(LP_DESIGN) BENCH_NETLIST=$(LP_DIR)/6_final.v \
	    BENCH_NETLIST_DIR=$(LP_DIR)/bench_netlist BENCH_NETLIST_RUNS="tap_regs mbist"

lp-timing-model:
	$(LP_MAKE) model-check

# Pin orders equal release 3.0's
lp-views:
	python3 scripts/compare_views.py --orders-only --release $(COMPACT_DIR)/views --eco $(LP_DIR)/views

lp-reset-x:
	$(MAKE) reset-x BUILD_DIR=$(LP_DIR) RESET_NETLIST=$(LP_DIR)/6_final.v RESET_DESIGN=$(LP_DESIGN)

lp-reset-x-rtl: lp-src
	$(MAKE) reset-x-rtl BUILD_DIR=$(LP_DIR) RESET_DESIGN=$(LP_DESIGN)

lp-bench-random-state: lp-src
	$(MAKE) bench-random-state BUILD_DIR=$(LP_DIR) BENCH_DESIGN=$(LP_DESIGN)

# Synthesis through placement held to the constraints and the outline's
# floorplan targets
lp-floorplan: lp-src
	$(LP_MAKE) ci-flow

lp-topmetal2:
	$${PYTHON_EXE:-python3} scripts/check_topmetal2.py $(LP_DIR)/6_final.gds

# The placed netlist against the level's RTL
lp-equiv: lp-place
	$(LP_MAKE) equiv

# Every pin's edge and order, the north and south pins' x positions, layers
# and shapes and the supply taps' x positions against release 3.0's layout,
# on the placed DEF in CI from a committed excerpt of 3.0's pins, which
# make lp-pins-reference holds to 3.0's final DEF. Sign-off's frozen check
# holds every pin of the final DEF.
LP_PINS := eco/sdu_lp/release_3.0.pins

lp-pins-placed:
	python3 scripts/check_pin_positions.py --reference $(LP_PINS) $(LP_DIR)/3_place.def

lp-pins-reference:
	@mkdir -p $(LP_DIR)
	python3 scripts/check_pin_positions.py --reference $(COMPACT_DIR)/6_final.def --write-reference $(LP_DIR)/release_3.0.pins
	diff $(LP_PINS) $(LP_DIR)/release_3.0.pins && echo "pin reference: equal to release 3.0's layout"

# ---------------------------------------------------------------- spare cells
LP_SPARES = SPARE_DEF=$(LP_DIR)/6_final.def SPARE_START= SPARE_CHANGES= SPARE_KEEPOUTS=20,20,5,10 \
            SPARE_MAP=$(LP_DIR)/views/$(DESIGN).spares SPARE_CHAINS=$(LP_DIR)/$(DESIGN).scan_chains \
            SPARE_TEST_DIR=$(LP_DIR)/spare_check_test

.PHONY: lp-spare-map lp-spare-check lp-spare-check-test

lp-spare-map:
	$(MAKE) $(LP_SPARES) spare-map

lp-spare-check:
	$(MAKE) $(LP_SPARES) spare-check

lp-spare-check-test:
	$(MAKE) $(LP_SPARES) spare-check-test

# ---------------------------------------------------------------- picture
doc/images/sdu_lp_layout.png: $(LP_DIR)/6_final.png
	convert $< -resize 1000x -colors 256 $@
