# ============================================================================
# model.mk  Timing model and abstract checked against flat timing
# ============================================================================

MODEL_VIEWS     ?= $(VIEWS_DIR)
MODEL_CHECK_DIR ?= $(BUILD_DIR)/model_check

# Corner and mode of each comparison: setup and hold in the functional
# mode, hold in shift
MODEL_CASES     ?= slow/func fast/func slow/shift fast/shift

.PHONY: model-check

# The flat step runs in the layout tool, which reads the routed database.
# The model step runs in OpenROAD, as a chip team with the open tools would
# read the views. The views are taken as they stand: run make views first.
model-check:
	@mkdir -p $(MODEL_CHECK_DIR)
	@start=$$(date +%s); failed=0; \
	for case in $(MODEL_CASES); do \
	    corner=$${case%/*}; mode=$${case#*/}; \
	    setting="MODEL_CHECK_DIR=$(MODEL_CHECK_DIR) MODEL_VIEWS=$(MODEL_VIEWS) SDU_CORNER=$$corner SDU_MODE=$$mode"; \
	    log=$(MODEL_CHECK_DIR)/$${mode}_$$corner; \
	    if ! env $$setting MODEL_STEP=flat $(LAYOUT_CMD) scripts/check_timing_model.tcl > $$log.flat.log 2>&1; then \
	        tail -5 $$log.flat.log; \
	        echo "FAIL model check $$mode at $$corner: the flat step did not finish, see $$log.flat.log"; \
	        failed=$$((failed + 1)); continue; \
	    fi; \
	    env $$setting MODEL_STEP=model $(OPENROAD_CMD) scripts/check_timing_model.tcl > $$log.model.log 2>&1; \
	    status=$$?; \
	    grep -v -E '^\[INFO|^read |^$$' $$log.model.log; \
	    if [ $$status -ne 0 ]; then \
	        grep -q '^FAIL model check' $$log.model.log || \
	            echo "FAIL model check $$mode at $$corner: the model step did not finish, see $$log.model.log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "model check: $$failed of $(words $(MODEL_CASES)) cases failed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]
