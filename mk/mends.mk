# ============================================================================
# mends.mk  Directed tests of the MBIST, log-reset and bridge-reset mends
# ============================================================================

include tools/mends.mk

# mends runs the four tests on the RTL of MENDS_DESIGN, the low-power
# revision's by default, and every test must pass. mends-before runs them on
# RTL without the mends, release 3.0's by default, and every test must fail.
MENDS_TESTS   ?= mbist_overlap mbist_reset log_reset_fail bridge_reset
MENDS_BUILDS  ?= compiled event
MENDS_JOBS    ?= 4
MENDS_TIMEOUT ?= 600

MENDS_AFTER  = $(or $(MENDS_DESIGN),eco/sdu_lp/design.json)
MENDS_BEFORE = $(or $(MENDS_DESIGN),eco/sdu_compact/design.json)

# Each description gets a build folder of its own, named after its folder
mends_dir    = build/mends/$(notdir $(patsubst %/,%,$(dir $(abspath $(1)))))
mends_source = $(if $(filter eco/sdu_lp/design.json,$(1)),lp-src) \
               $(if $(filter eco/sdu_compact/design.json,$(1)),compact-src) \
               $(if $(filter eco/sdu_150/design.json,$(1)),sdu150-src)

MENDS_ENV = MENDS_BUILD_CMD='$(MENDS_BUILD_CMD)' MENDS_RUN_CMD='$(MENDS_RUN_CMD)' MENDS_EVENT_RUN='$(MENDS_EVENT_RUN)'
MENDS_RUN = $(MENDS_ENV) python3 scripts/mends_run.py --tests '$(MENDS_TESTS)' --builds '$(MENDS_BUILDS)' \
            --jobs $(MENDS_JOBS) --timeout $(MENDS_TIMEOUT)

.PHONY: mends mends-before mends-faults

mends: $(call mends_source,$(MENDS_AFTER))
	$(MENDS_RUN) --design $(MENDS_AFTER) --work $(call mends_dir,$(MENDS_AFTER))/after --expect pass

mends-before: $(call mends_source,$(MENDS_BEFORE))
	$(MENDS_RUN) --design $(MENDS_BEFORE) --work $(call mends_dir,$(MENDS_BEFORE))/before --expect fail

# A run without its summary line, a crashed run and a timed-out run must
# fail the target
mends-faults: $(call mends_source,$(MENDS_AFTER))
	$(MENDS_ENV) MENDS_DESIGN=$(MENDS_AFTER) sh tests/mends/fail_cases.sh build/mends/fail_cases
