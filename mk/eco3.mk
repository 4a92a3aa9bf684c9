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
