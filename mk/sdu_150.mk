# ============================================================================
# sdu_150.mk  The 150 MHz speed grade, level sdu_150, release 2.0
# ============================================================================

# The grade is built from RTL to GDS by the same flow with its own settings:
# the constraint folder constraints/sdu_150/ and flow/sdu/grades/sdu_150.tcl,
# selected by SDU_GRADE. Its RTL and bench are release 1.0's with ECO 1's
# two patches, applied by name, and the grade's IDCODE patch, in a copy of
# its own.
GRADE150_DIR     := build/sdu_150
GRADE150_SRC     := $(GRADE150_DIR)/src
GRADE150_PATCHES := eco/rtl.patch eco/tb.patch eco/sdu_150/rtl.patch eco/sdu_150/tb.patch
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
GRADE150_MAKE = SDU_GRADE=sdu_150 $(MAKE) BUILD_DIR=$(GRADE150_DIR) RTL_FILES="$(GRADE150_RTL)"

# Synthesis through placement, for CI's constraint checks
sdu150-place: sdu150-src
	$(GRADE150_MAKE) place

sdu150: sdu150-src
	$(GRADE150_MAKE) layout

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
