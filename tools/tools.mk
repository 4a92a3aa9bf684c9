# ============================================================================
# tools.mk  Tool paths and the command line of each stage
# ============================================================================

SYNTH_EXE    ?= gatesyn
LAYOUT_EXE   ?= laypnr
EQCHECK_EXE  ?= eqcheck
SIM_EXE      ?= poppy
OPENROAD_EXE ?= openroad

THREADS      := 8

# ---------------------------------------------------------------- synthesis
SYNTH_CMD     = BUILD_DIR=$(BUILD_DIR) RTL_FILES="$(RTL_FILES)" $(SYNTH_EXE) tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH_EXE) --version 2>&1 | head -1)

# One SRAM wrapper of ECO 1 alone (WRAPPER, WRAPPER_FILE, BUILD_DIR)
WRAPPER_SYNTH_CMD = $(SYNTH_EXE) tools/synth_wrapper.tcl

# One module alone with its registers kept (MODULE, MODULE_FILES, BUILD_DIR)
MODULE_SYNTH_CMD  = $(SYNTH_EXE) tools/synth_module.tcl

# ---------------------------------------------------------------- layout
# LAYOUT_CMD takes the script, LAYOUT_LOG the log that it writes
LAYOUT_CMD     = BUILD_DIR=$(BUILD_DIR) $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(THREADS)
LAYOUT_VERSION = $(shell $(LAYOUT_EXE) --version 2>&1 | tail -1)

# Messages of synthesis and the layout tool for a constraint that names nothing
SDC_MISS_PATTERN := STA-0(3[4-6][0-9]|471)|STA-9730|SDC-002|not found|names nothing|nothing is named|does nothing

# ---------------------------------------------------------------- equivalence
EQUIV_CMD       = BUILD_DIR=$(BUILD_DIR) RTL_FILES="$(RTL_FILES)" SYNTH_EXE=$(SYNTH_EXE) EQCHECK_EXE=$(EQCHECK_EXE) \
                  THREADS=$(THREADS) sh tools/eqcheck.sh
EQUIV_VERSION   = $(shell $(EQCHECK_EXE) --version 2>&1 | head -1)

# ---------------------------------------------------------------- pictures and checks in OpenROAD
OPENROAD_CMD = QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD_DIR) $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(THREADS)

# ---------------------------------------------------------------- GDS merge in KLayout
KLAYOUT_EXE     ?= klayout
KLAYOUT_CMD      = QT_QPA_PLATFORM=offscreen $(KLAYOUT_EXE) -b -r
KLAYOUT_VERSION  = $(shell $(KLAYOUT_EXE) -v 2>&1 | head -1)
