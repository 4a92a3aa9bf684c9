# ============================================================================
# scan.mk  Scan stitch trial, chain check and shift simulation
# ============================================================================

BUILD_DIR    ?= build/sdu
LAYOUT_EXE   ?= laypnr
SIM_EXE      ?= poppy

SCAN_DIR     ?= build/scan
SCAN_THREADS ?= 4
SCAN_SEED    ?= 1

# How far a flop may drift out of its planned column; the clock tree and ECO
# stages legalize again after the stitch
SCAN_TOLERANCE ?= 10

# Inputs of the check and the simulation: the trial's by default, the
# final layout's when given on the command line
SCAN_DEF     ?= $(SCAN_DIR)/3_place_scan.def
SCAN_NETLIST ?= $(SCAN_DIR)/3_place_scan.v
SCAN_CHAINS  ?= $(SCAN_DIR)/sdu.scan_chains
SCAN_SIM_DIR ?= $(SCAN_DIR)/sim

# Spare-cell map of a layout with spare clusters (release 1.2 on); its
# unused spare flops may stay off the chains
SCAN_SPARES  ?=

# Expected IDCODE of the layout in hexadecimal; empty leaves the benches'
# own 0x1534_9001 of releases 1.0 to 1.2
SCAN_IDCODE  ?=

# Design description of the layout, which gives the clk period ahead of scan
# mode (eco/sdu_150/design.json for the 150 MHz grade)
SCAN_DESIGN  ?= design.json

# RTL folder of the layout, whose synchronizer instances the chain check
# reads (a level's patched copy where its patches add synchronizers)
SCAN_RTL     ?= rtl

# Plusargs of a fault case, ahead of the script's own so that the bench
# takes these
SCAN_PLUSARGS ?=

# ---------------------------------------------------------------- commands
SCAN_LAYOUT_CMD = BUILD_DIR=$(SCAN_DIR) THREADS=$(SCAN_THREADS) \
                  $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(SCAN_THREADS)

# The simulator runs the kit's cell models without their timing
SCAN_SIM_CMD    = $(SIM_EXE) sim -nospecify --threads $(SCAN_THREADS) --top scan_shift_tb $(SCAN_PLUSARGS)

# Cell views from the flow platform and SRAM views from the kit, as the
# layout reads them
SCAN_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

SCAN_STITCH_INPUTS := flow/sdu/scan_stitch.tcl flow/sdu/scan_enable.tcl flow/sdu/setup.tcl $(wildcard flow/lib/*.tcl) \
                      $(wildcard constraints/*.sdc) $(wildcard rtl/*.sv)

.PHONY: scan-stitch-test scan-check scan-sim

# ---------------------------------------------------------------- stitch trial
# A copy of the placed database is stitched and legalized in SCAN_DIR
scan-stitch-test: $(SCAN_DIR)/3_place_scan.odb

$(SCAN_DIR)/3_place.odb: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(@D)
	cp $< $@

$(SCAN_DIR)/3_place_scan.odb: $(SCAN_DIR)/3_place.odb $(SCAN_STITCH_INPUTS)
	@echo "scan stitch -> $(SCAN_DIR)/scan_stitch.log"
	@start=$$(date +%s); \
	if $(SCAN_LAYOUT_CMD) flow/sdu/scan_stitch.tcl > $(SCAN_DIR)/scan_stitch.log 2>&1; then \
	    grep "^scan stitch:" $(SCAN_DIR)/scan_stitch.log; echo "  done in $$(( $$(date +%s) - start )) s"; \
	else tail -30 $(SCAN_DIR)/scan_stitch.log; echo "  failed, see $(SCAN_DIR)/scan_stitch.log"; exit 1; fi

# ---------------------------------------------------------------- checks
scan-check:
	python3 scripts/check_scan_chains.py --def $(SCAN_DEF) --chains $(SCAN_CHAINS) \
	    $(addprefix --lef ,$(SCAN_LEFS)) --rtl $(SCAN_RTL) --tolerance $(SCAN_TOLERANCE) $(addprefix --spares ,$(SCAN_SPARES))

scan-sim:
	SCAN_SIM_CMD="$(SCAN_SIM_CMD)" SCAN_SEED=$(SCAN_SEED) SCAN_IDCODE=$(SCAN_IDCODE) SCAN_DESIGN=$(SCAN_DESIGN) \
	    sh scripts/scan_shift_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_DIR)

# ---------------------------------------------------------------- capture
# Capture cycles with scan_en low on the same inputs as the shift
# simulation, every captured bit checked against the flop's D pin
CAPTURE_DIR      ?= $(SCAN_DIR)/capture
CAPTURE_SEED     ?= $(SCAN_SEED)
CAPTURE_PLUSARGS ?= $(SCAN_PLUSARGS)
CAPTURE_SIM_CMD   = $(SIM_EXE) sim -nospecify --threads $(SCAN_THREADS) --top capture_tb $(CAPTURE_PLUSARGS)

# CAPTURE_BYPASS=1 is for a netlist with the scan-mode read bypass of
# release 1.1: no flop is excluded, an unknown fails, and every macro read
# port must be captured through its bypass. A random pattern opens the read
# registers of about half the ports, and a log port B reaches a register in
# about one pattern of eight, hence the 64 patterns.
CAPTURE_BYPASS   ?= 0
CAPTURE_PATTERNS ?= $(if $(filter 1,$(CAPTURE_BYPASS)),64,1)
CAPTURE_SPARES   ?= $(SCAN_SPARES)
CAPTURE_IDCODE   ?= $(SCAN_IDCODE)
CAPTURE_DESIGN   ?= $(SCAN_DESIGN)

.PHONY: scan-capture

scan-capture:
	CAPTURE_SIM_CMD="$(CAPTURE_SIM_CMD)" CAPTURE_SEED=$(CAPTURE_SEED) \
	    CAPTURE_PATTERNS=$(CAPTURE_PATTERNS) CAPTURE_BYPASS=$(CAPTURE_BYPASS) CAPTURE_SPARES=$(CAPTURE_SPARES) \
	    CAPTURE_IDCODE=$(CAPTURE_IDCODE) CAPTURE_DESIGN=$(CAPTURE_DESIGN) \
	    sh scripts/capture_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CAPTURE_DIR)
