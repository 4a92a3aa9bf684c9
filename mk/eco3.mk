# ============================================================================
# eco3.mk  ECO 3: IDCODE version 0x2 in metal only, release 1.3
# ============================================================================

# ECO 1's patches are applied by name and then ECO 3's, in a copy of its own,
# so that releases 1.1 and 1.2 keep their RTL and bench
ECO3_DIR     := build/sdu_eco3
ECO3_SRC     := $(ECO3_DIR)/src
ECO3_PATCHES := eco/rtl.patch eco/tb.patch eco/eco3/rtl.patch eco/eco3/tb.patch
ECO3_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco3/design.json"))["files"]))')

.PHONY: eco3-src

eco3-src: $(ECO3_SRC)/patched

$(ECO3_SRC)/patched.hash: $(ECO3_PATCHES) $(ECO1_ORIGIN) eco/eco3/design.json FORCE
	$(call stamp,$(ECO3_PATCHES) $(ECO1_ORIGIN) eco/eco3/design.json,patch -p1)

$(ECO3_SRC)/patched: $(ECO3_SRC)/patched.hash
	rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/tb
	cp -r rtl tb $(ECO3_SRC)/
	set -e; for patch in $(ECO3_PATCHES); do patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	@for file in $(ECO3_RTL); do test -f $$file || { echo "eco3: $$file missing"; exit 1; }; done
	touch $@

# ---------------------------------------------------------------- layout
# The change list is applied to release 1.2's routed database, its nets are
# routed in a scratch session with every other net held, and their wiring is
# spliced into the patched DEF, from which the routed database is read
ECO3_START   := $(ECO2_DIR)/6_final.odb
ECO3_CHANGES := eco/eco3/changes.txt
ECO3_SPLICED := $(ECO3_DIR)/5_eco3_spliced.def
ECO3_MAKE     = $(MAKE) BUILD_DIR=$(ECO3_DIR) ECO_START=$(ECO3_START) ECO_SCRIPT=eco3_load.tcl \
                ECO_MORE_INPUTS=$(ECO3_SPLICED) ECO_ENV=ECO_SPLICED=$(ECO3_SPLICED) \
                ECO_ROUNDS=eco3_timing.tcl FINISH_SCRIPT=eco3_finish.tcl

ECO3_PATCH_INPUTS := $(ECO3_START) $(ECO3_CHANGES) $(SETUP) flow/$(DESIGN)/eco3.tcl flow/lib/eco.tcl

$(ECO3_DIR)/5_eco3_patched.hash: $(ECO3_PATCH_INPUTS) FORCE
	$(call stamp,$(ECO3_PATCH_INPUTS),$(LAYOUT_CMD) $(LAYOUT_VERSION))

$(ECO3_DIR)/5_eco3_patched.def: $(ECO3_DIR)/5_eco3_patched.hash
	$(call run_logged,ECO_START=$(ECO3_START) ECO_CHANGES=$(ECO3_CHANGES) \
	    $(LAYOUT_CMD) flow/$(DESIGN)/eco3.tcl,$(ECO3_DIR)/5_eco3_patched.log)

ECO3_ROUTE_INPUTS := $(ECO3_DIR)/5_eco3_patched.def $(SETUP) flow/$(DESIGN)/eco3_route.tcl

$(ECO3_DIR)/5_eco3_routed.hash: $(ECO3_ROUTE_INPUTS) FORCE
	$(call stamp,$(ECO3_ROUTE_INPUTS),$(LAYOUT_CMD) $(LAYOUT_VERSION))

$(ECO3_DIR)/5_eco3_routed.def: $(ECO3_DIR)/5_eco3_routed.hash
	$(call run_logged,$(LAYOUT_CMD) flow/$(DESIGN)/eco3_route.tcl,$(ECO3_DIR)/5_eco3_routed.log)

$(ECO3_SPLICED): $(ECO3_DIR)/5_eco3_patched.def $(ECO3_DIR)/5_eco3_routed.def scripts/splice_def_nets.py
	python3 scripts/splice_def_nets.py --def $(ECO3_DIR)/5_eco3_patched.def --routed $(ECO3_DIR)/5_eco3_routed.def \
	    --nets $(ECO3_DIR)/5_eco3_nets.txt --output $@

.PHONY: eco3

ECO3_SPARES = SPARE_DEF=$(ECO3_DIR)/6_final.def SPARE_START=$(ECO2_DIR)/6_final.def SPARE_CHANGES=$(ECO3_CHANGES) \
              SPARE_MAP=$(ECO3_DIR)/views/$(DESIGN).spares SPARE_TEST_DIR=$(ECO3_DIR)/spare_check_test \
              SPARE_CHAINS=$(ECO3_DIR)/$(DESIGN).scan_chains

eco3: eco2 eco3-src eco3-reference
	$(ECO3_MAKE) eco finish views
	$(MAKE) $(ECO3_SPARES) spare-map
	python3 scripts/rerouted_nets.py --start $(ECO2_DIR)/6_final.def --eco $(ECO3_DIR)/6_final.def \
	    > $(ECO3_DIR)/rerouted_nets.txt
	@head -6 $(ECO3_DIR)/rerouted_nets.txt

# ---------------------------------------------------------------- spare cells
.PHONY: eco3-spare-check eco3-spare-check-test

eco3-spare-check:
	$(MAKE) $(ECO3_SPARES) spare-check

eco3-spare-check-test:
	$(MAKE) $(ECO3_SPARES) spare-check-test

# ---------------------------------------------------------------- picture
# The new connections of release 1.3, for the run record
doc/images/sdu_eco3_connections.png: $(ECO3_DIR)/6_final.def $(ECO3_CHANGES) scripts/eco3_picture.py
	python3 scripts/eco3_picture.py --def $(ECO3_DIR)/6_final.def --changes $(ECO3_CHANGES) \
	    $(addprefix --lef ,$(SPARE_LEFS)) --output $(ECO3_DIR)/eco3_connections.svg
	convert $(ECO3_DIR)/eco3_connections.svg -colors 64 -depth 8 -strip $@
