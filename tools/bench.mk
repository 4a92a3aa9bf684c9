# ============================================================================
# bench.mk  Testbench runs from a random register state
# ============================================================================

SIM_EXE   ?= poppy
BUILD_DIR ?= build/sdu

BENCH_RANDOM_DIR   ?= $(BUILD_DIR)/bench_random_state
BENCH_RANDOM_RUNS  ?= rst_core rst_apb rst_min
BENCH_RANDOM_SEEDS ?= 1 2 3
BENCH_DESIGN       ?= design.json

# Plusargs of a fault case, ahead of the script's own so that the bench
# takes these
BENCH_PLUSARGS     ?=

# Event-driven, four states outside sdu; every register and memory of sdu
# starts two-state from the drawn seed
BENCH_EVENT_RUN = $(SIM_EXE) sim --threads 1 --top sdu_tb -f $(BENCH_RANDOM_DIR)/event/files.f \
                  --two-state=random:@STATE@ --two-state-module sdu $(BENCH_PLUSARGS)

# Compiled with Verilator's options, as the sign-off command builds the bench;
# every variable of the bench and the design starts from the drawn seed
BENCH_VERILATE      ?= $(SIM_EXE) verilate
BENCH_COMPILED_DIR   = $(BENCH_RANDOM_DIR)/compiled
BENCH_COMPILED_BUILD = $(BENCH_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
                       --x-initial unique --x-assign unique --top-module sdu_tb -j 4 \
                       -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 -Mdir $(BENCH_COMPILED_DIR)/obj
BENCH_COMPILED_RUN   = $(BENCH_COMPILED_DIR)/obj/Vsdu_tb +verilator+rand+reset+2 +verilator+seed+@STATE@ $(BENCH_PLUSARGS)

.PHONY: bench-random-state

# Both simulators run every listed run and seed before the target fails
bench-random-state:
	@status=0; \
	echo "bench random state: event-driven, sdu from a random state"; \
	BENCH_RUN_CMD='$(BENCH_EVENT_RUN)' BENCH_RANDOM_RUNS='$(BENCH_RANDOM_RUNS)' BENCH_RANDOM_SEEDS='$(BENCH_RANDOM_SEEDS)' \
	    BENCH_DESIGN='$(BENCH_DESIGN)' sh scripts/bench_random_state.sh $(BENCH_RANDOM_DIR)/event || status=1; \
	echo "bench random state: compiled, every variable from a random state"; \
	BENCH_BUILD_CMD='$(BENCH_COMPILED_BUILD)' BENCH_RUN_CMD='$(BENCH_COMPILED_RUN)' BENCH_RANDOM_RUNS='$(BENCH_RANDOM_RUNS)' \
	    BENCH_RANDOM_SEEDS='$(BENCH_RANDOM_SEEDS)' BENCH_DESIGN='$(BENCH_DESIGN)' sh scripts/bench_random_state.sh $(BENCH_COMPILED_DIR) || status=1; \
	exit $$status

# ---------------------------------------------------------------- netlist
# The bench of BENCH_DESIGN on a final netlist, with the kit's cell models
# without their timing
BENCH_NETLIST      ?= $(BUILD_DIR)/6_final.v
BENCH_NETLIST_DIR  ?= $(BUILD_DIR)/bench_netlist
BENCH_NETLIST_RUNS ?= tap_regs
BENCH_NETLIST_CMD   = $(SIM_EXE) sim -nospecify --threads 4 --timescale 1ns/1ps --top sdu_tb

.PHONY: bench-netlist

bench-netlist:
	BENCH_NETLIST_CMD='$(BENCH_NETLIST_CMD)' BENCH_DESIGN='$(BENCH_DESIGN)' BENCH_NETLIST_RUNS='$(BENCH_NETLIST_RUNS)' \
	    sh scripts/bench_netlist.sh $(BENCH_NETLIST) $(BENCH_NETLIST_DIR)
