# ============================================================================
# lockstep.mk  Release 3.0 and 3.2 RTL compared in lock step
# ============================================================================

include tools/lockstep.mk

# Release 3.0's RTL with the RTL mends is the reference and release 3.2's
# the device, so that the comparison holds the power patches alone. Both run
# side by side under the top-level testbench and the lock-step random test,
# and every output of sdu is compared at every edge of clk, pclk and tck and
# after every change (architecture plan, section 13.4).
LOCKSTEP_DIR ?= build/lockstep
REF_SRC      ?= $(LOCKSTEP_DIR)/reference
DUT_SRC      ?= build/sdu_lp/src
REF_MENDS    := eco/mends/mbist.patch eco/mends/capture.patch eco/mends/apb.patch

# File names and bench of each side; the bench, its runs and the clk period
# are the reference's
LOCKSTEP_DESIGN     ?= eco/sdu_compact/design.json
LOCKSTEP_DUT_DESIGN ?= $(if $(filter build/sdu_lp/src,$(DUT_SRC)),eco/sdu_lp/design.json,$(LOCKSTEP_DESIGN))

LOCKSTEP_BENCH_RUNS ?= workload bubbles mbist mbist_exit log locator underrun tap_regs rst_core rst_apb rst_min random
LOCKSTEP_SEEDS      ?= 2 3
LOCKSTEP_OWN_SEEDS  ?= 1 2 3 4 5 6
LOCKSTEP_BUILDS     ?= compiled event
LOCKSTEP_JOBS       ?= 4
LOCKSTEP_TIMEOUT    ?= 300

LOCKSTEP_ENV = LOCKSTEP_BUILD_CMD='$(LOCKSTEP_BUILD_CMD)' LOCKSTEP_COMPILED_RUN='$(LOCKSTEP_COMPILED_RUN)' \
               LOCKSTEP_EVENT_RUN='$(LOCKSTEP_EVENT_RUN)'
LOCKSTEP_RUN = $(LOCKSTEP_ENV) python3 scripts/lockstep_run.py --reference $(REF_SRC) --device $(DUT_SRC) \
               --design $(LOCKSTEP_DESIGN) --device-design $(LOCKSTEP_DUT_DESIGN) --jobs $(LOCKSTEP_JOBS) \
               --timeout $(LOCKSTEP_TIMEOUT)

# The default sources are made by their own targets first
LOCKSTEP_SOURCES = $(if $(filter $(LOCKSTEP_DIR)/reference,$(REF_SRC)),lockstep-reference) \
                   $(if $(filter build/sdu_lp/src,$(DUT_SRC)),lp-src)

.PHONY: lockstep lockstep-self lockstep-faults lockstep-reference

lockstep-reference: compact-src
	rm -rf $(LOCKSTEP_DIR)/reference && mkdir -p $(LOCKSTEP_DIR)/reference
	cp -r build/sdu_compact/src/rtl build/sdu_compact/src/tb $(LOCKSTEP_DIR)/reference/
	set -e; for patch in $(REF_MENDS); do patch -d $(LOCKSTEP_DIR)/reference -p1 --no-backup-if-mismatch < $$patch; done

lockstep: $(LOCKSTEP_SOURCES)
	$(LOCKSTEP_RUN) --work $(LOCKSTEP_DIR)/runs --builds '$(LOCKSTEP_BUILDS)' \
	    --bench-runs '$(LOCKSTEP_BENCH_RUNS)' --bench-seeds '$(LOCKSTEP_SEEDS)' --own-seeds '$(LOCKSTEP_OWN_SEEDS)'

# The reference against a plain copy of itself, which must pass
lockstep-self: $(filter lockstep-reference,$(LOCKSTEP_SOURCES))
	rm -rf $(LOCKSTEP_DIR)/plain && mkdir -p $(LOCKSTEP_DIR)/plain && cp -r $(REF_SRC)/rtl $(LOCKSTEP_DIR)/plain/
	$(MAKE) lockstep DUT_SRC=$(LOCKSTEP_DIR)/plain LOCKSTEP_DIR=$(LOCKSTEP_DIR)/self

# ---------------------------------------------------------------- fault cases
# A read-path register of the device that loads one shift late must fail
# the lock step; a missing file, a run without its summary line and a
# crashed run must fail the target
LOCKSTEP_FAULT_RUNS  ?= $(LOCKSTEP_BENCH_RUNS)
LOCKSTEP_FAULT_SEEDS ?= 1 2

lockstep-faults: $(LOCKSTEP_SOURCES)
	$(LOCKSTEP_RUN) --work $(LOCKSTEP_DIR)/late_read --builds compiled --patch tests/lockstep/late_read.patch \
	    --expect mismatch --bench-runs '$(LOCKSTEP_FAULT_RUNS)' --own-seeds '$(LOCKSTEP_FAULT_SEEDS)'
	$(LOCKSTEP_ENV) REF_SRC=$(REF_SRC) DUT_SRC=$(DUT_SRC) LOCKSTEP_DESIGN=$(LOCKSTEP_DESIGN) \
	    sh tests/lockstep/fail_cases.sh $(LOCKSTEP_DIR)/fail_cases
