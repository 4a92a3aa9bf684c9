# ============================================================================
# sdu_150.mk  The 150 MHz speed grade, level sdu_150, release 2.1
# ============================================================================

# The grade is built from RTL to GDS by the same flow with its own settings:
# the constraint folder constraints/sdu_150/ and flow/sdu/grades/sdu_150.tcl,
# selected by SDU_GRADE. Its RTL and bench are release 1.0's with ECO 1's
# two patches, applied by name, the grade's IDCODE patch and the RTL mends
# of eco/mends/, in a copy of its own.
GRADE150_DIR     := build/sdu_150
GRADE150_SRC     := $(GRADE150_DIR)/src
GRADE150_PATCHES := eco/rtl.patch eco/tb.patch eco/sdu_150/rtl.patch eco/sdu_150/tb.patch eco/sdu_150/tb_reset.patch \
                    eco/mends/mbist.patch eco/mends/capture.patch eco/mends/apb.patch
GRADE150_DESIGN  := eco/sdu_150/design.json
GRADE150_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE150_DESIGN)"))["files"]))')

.PHONY: sdu150-src sdu150 sdu150-place sdu150-ci

sdu150-src: $(GRADE150_SRC)/patched

$(GRADE150_SRC)/patched.hash: $(GRADE150_PATCHES) $(ECO1_ORIGIN) $(GRADE150_DESIGN) FORCE
	$(call stamp,$(GRADE150_PATCHES) $(ECO1_ORIGIN) $(GRADE150_DESIGN),patch -p1)

$(GRADE150_SRC)/patched: $(GRADE150_SRC)/patched.hash
	rm -rf $(GRADE150_SRC)/rtl $(GRADE150_SRC)/tb
	cp -r rtl tb $(GRADE150_SRC)/
	set -e; for patch in $(GRADE150_PATCHES); do patch -d $(GRADE150_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	@for file in $(GRADE150_RTL); do test -f $$file || { echo "sdu_150: $$file missing"; exit 1; }; done
	touch $@

# ---------------------------------------------------------------- layout
# The repair rounds after routing end with the grade's antenna stage, which
# asks OpenROAD's antenna check where diodes are needed
GRADE150_MAKE = SDU_GRADE=sdu_150 ANTENNA_CHECK_CMD="$(OPENROAD_EXE) -exit -no_init -no_splash" \
                $(MAKE) BUILD_DIR=$(GRADE150_DIR) RTL_FILES="$(GRADE150_RTL)" \
                ECO_ROUNDS=eco_antenna.tcl ECO_ROUNDS_MORE="flow/sdu/eco.tcl flow/lib/eco.tcl"

# Synthesis through placement, for CI's constraint checks
sdu150-place: sdu150-src
	$(GRADE150_MAKE) place

sdu150: sdu150-src
	$(GRADE150_MAKE) layout
	$(MAKE) sdu150-spare-map

# ---------------------------------------------------------------- own checks
# The grade's final netlist with its own chains, IDCODE and design
# description, whose clk period every simulation takes and states
GRADE150_IDCODE := 0x2534_A001
GRADE150_FINAL   = SCAN_DEF=$(GRADE150_DIR)/6_final.def SCAN_NETLIST=$(GRADE150_DIR)/6_final.v \
                   SCAN_CHAINS=$(GRADE150_DIR)/sdu.scan_chains SCAN_DIR=$(GRADE150_DIR)/scan_final \
                   SCAN_SPARES=$(GRADE150_DIR)/views/sdu.spares SCAN_IDCODE=$(GRADE150_IDCODE) \
                   SCAN_DESIGN=$(GRADE150_DESIGN) SCAN_RTL=$(GRADE150_SRC)/rtl

.PHONY: sdu150-scan-chains sdu150-scan-shift sdu150-scan-capture sdu150-bench-netlist sdu150-timing-model \
        sdu150-views sdu150-reset-x sdu150-reset-x-rtl sdu150-bench-random-state sdu150-floorplan \
        sdu150-topmetal2 sdu150-macro-lead sdu150-sdc-faults sdu150-equiv

sdu150-scan-chains:
	$(MAKE) scan-check $(GRADE150_FINAL)

sdu150-scan-shift:
	$(MAKE) scan-sim $(GRADE150_FINAL)

# 256 patterns, as for the compact outline: at the default 64 the grade's
# chain order of release 2.1 reaches 17 of the 18 read ports
sdu150-scan-capture:
	$(MAKE) scan-capture $(GRADE150_FINAL) CAPTURE_DIR=$(GRADE150_DIR)/capture_final CAPTURE_BYPASS=1 CAPTURE_PATTERNS=256

# TAP registers and the MBIST run at 150 MHz on the final netlist
sdu150-bench-netlist:
	$(MAKE) bench-netlist BENCH_DESIGN=$(GRADE150_DESIGN) BENCH_NETLIST=$(GRADE150_DIR)/6_final.v \
	    BENCH_NETLIST_DIR=$(GRADE150_DIR)/bench_netlist BENCH_NETLIST_RUNS="tap_regs mbist"

sdu150-timing-model:
	$(GRADE150_MAKE) model-check

# Pin orders and LEF pins equal release 1.3's, so that the chip takes
# either macro in the same place
sdu150-views:
	python3 scripts/compare_views.py --pins-only --release $(ECO3_DIR)/views --eco $(GRADE150_DIR)/views

sdu150-reset-x:
	$(MAKE) reset-x BUILD_DIR=$(GRADE150_DIR) RESET_NETLIST=$(GRADE150_DIR)/6_final.v RESET_DESIGN=$(GRADE150_DESIGN)

sdu150-reset-x-rtl: sdu150-src
	$(MAKE) reset-x-rtl BUILD_DIR=$(GRADE150_DIR) RESET_DESIGN=$(GRADE150_DESIGN)

sdu150-bench-random-state: sdu150-src
	$(MAKE) bench-random-state BUILD_DIR=$(GRADE150_DIR) BENCH_DESIGN=$(GRADE150_DESIGN)

# Synthesis through placement held to the constraints and the floorplan
sdu150-floorplan: sdu150-src
	$(GRADE150_MAKE) ci-flow

sdu150-topmetal2:
	$${PYTHON_EXE:-python3} scripts/check_topmetal2.py $(GRADE150_DIR)/6_final.gds

# Least clock lead of the SRAMs over their read registers at the slow
# corner, from the final layout's report, against the 1.0 ns of the
# interface specification, section 11.1
sdu150-macro-lead:
	python3 scripts/check_macro_lead.py --least 1.0 --registers 672 $(GRADE150_DIR)/6_final_slow_macro_lead.rpt

# The mode register patterns stop the grade's constraints when they match
# nothing
sdu150-sdc-faults:
	sh tools/sdc_fault_cases.sh $(GRADE150_DIR) sdu_150 $(GRADE150_DIR)/sdc_fault_cases

# The placed netlist against the grade's RTL
sdu150-equiv: sdu150-place
	$(GRADE150_MAKE) equiv

# ---------------------------------------------------------------- spare cells
# The grade's spare clusters are placed with its cells, so the check has no
# start release
GRADE150_SPARES = SPARE_DEF=$(GRADE150_DIR)/6_final.def SPARE_START= SPARE_CHANGES= \
                  SPARE_MAP=$(GRADE150_DIR)/views/$(DESIGN).spares SPARE_CHAINS=$(GRADE150_DIR)/$(DESIGN).scan_chains \
                  SPARE_TEST_DIR=$(GRADE150_DIR)/spare_check_test

.PHONY: sdu150-spare-map sdu150-spare-check sdu150-spare-check-test

sdu150-spare-map:
	$(MAKE) $(GRADE150_SPARES) spare-map

sdu150-spare-check:
	$(MAKE) $(GRADE150_SPARES) spare-check

sdu150-spare-check-test:
	$(MAKE) $(GRADE150_SPARES) spare-check-test

.PHONY: sdu150-macro-lead-faults

sdu150-macro-lead-faults:
	sh tests/macro_lead/fail_cases.sh $(GRADE150_DIR)/6_final_slow_macro_lead.rpt $(GRADE150_DIR)/macro_lead_faults

# Each simulation of the grade states the clk period that its bench printed
# and fails on a run started at release 1.x's 8.333 ns
.PHONY: sdu150-clock-period-faults

sdu150-clock-period-faults: sdu150-src
	CAPTURE_PATTERNS=256 sh tests/clock_period/period_cases.sh $(GRADE150_DESIGN) $(GRADE150_DIR)/6_final.v $(GRADE150_DIR)/sdu.scan_chains \
	    $(GRADE150_IDCODE) $(GRADE150_DIR)/period_cases $(GRADE150_DIR)/views/sdu.spares

# ---------------------------------------------------------------- picture
# The README's picture of the grade's final layout
doc/images/sdu_150_layout.png: $(GRADE150_DIR)/6_final.png
	convert $< -resize 1000x -colors 256 $@
