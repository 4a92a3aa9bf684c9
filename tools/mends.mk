# ============================================================================
# mends.mk  Simulator commands of the directed MBIST and reset tests
# ============================================================================

ifndef LOCKSTEP_BUILD_CMD
include tools/lockstep.mk
endif

# The lock-step comparison's commands: a compiled build run with every
# variable at 0, and an event-driven run in four states. The script appends
# -f with the file list to the build and the event run, and +test to both.
MENDS_BUILD_CMD = $(LOCKSTEP_BUILD_CMD)
MENDS_RUN_CMD   = $(LOCKSTEP_COMPILED_RUN)
MENDS_EVENT_RUN = $(LOCKSTEP_EVENT_RUN)
