# simulation
SIM_TIME_LIMIT ?= 1800
SIM_TOOL_FILES = tools/tools.mk tools/sim.mk

# $(call SIM_RUN,file list,top,log,gate)
# A gate-level run (fourth argument not empty) drops the cells' specify blocks, which hold
# only zero delays and timing checks. The simulator exits 1 on $fatal.
SIM_RUN = timeout $(SIM_TIME_LIMIT) $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(THREADS) \
	$(if $(4),-nospecify) > $(3) 2>&1

# simulator reports, as patterns for grep -E
# $(call SIM_ASSERT_FAILED,source file name,line) matches a failed immediate assertion there.
SIM_ERROR = ^(ERROR|FATAL):
SIM_ASSERT_FAILED = ^ERROR: (.*/)?$(subst .,\.,$(1)):$(2): \[ProcAssertFail\] immediate assertion failed
