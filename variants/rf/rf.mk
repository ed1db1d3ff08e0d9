# read and write of one row in one cycle
RF_COLLISION_TEST = $(TESTS)/rf_collision
RF_COLLISION_PATCH = tests/cases/rf_collision.patch
RF_COLLISION_RUN = +test=basic +case=protocol +seed=1
RF_COLLISION_MESSAGE = fakeregfile_128x64 .*: read and write of row [0-9]+ in one cycle
RF_COLLISION_FILES = $(filter-out %/rle_window_ram.sv,$(RTL_FILES)) $(MACRO_MODELS) $(RTL_CELL_MODELS)

# $(call RF_COLLISION_SIM,case,wrapper)
define RF_COLLISION_SIM
@printf '%s\n' $(RF_COLLISION_RUN) $(abspath $(BENCH_FILES) $(2) $(RF_COLLISION_FILES)) > $(RF_COLLISION_TEST)/$(1).f
$(call SIM_RUN,$(RF_COLLISION_TEST)/$(1).f,rle_slice_tb,$(RF_COLLISION_TEST)/$(1).log); echo $$? > $(RF_COLLISION_TEST)/$(1).status; \
	grep -E -m 3 'read and write of row|BENCH' $(RF_COLLISION_TEST)/$(1).log || tail -n 20 $(RF_COLLISION_TEST)/$(1).log
@grep -q -x -F 'test basic, cases protocol, seed 1, clk period 1.250 ns' $(RF_COLLISION_TEST)/$(1).log || \
	{ echo "rf-collision-test: FAIL: the $(1) simulation did not run, see $(RF_COLLISION_TEST)/$(1).log"; exit 1; }
endef

# The file model must report a wrapper that also reads the row it writes, built from the
# committed patch, and must stay silent on the released wrapper in the same short run, which
# must pass.
rf-collision-test: $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) $(RF_COLLISION_PATCH) variants/rf/rle_window_ram.sv $(SIM_TOOL_FILES)
	@test "$(MEMORY)" = rf || { echo "rf-collision-test: FAIL: the register-file bench needs MEMORY=rf"; exit 1; }
	@test -n '$(SIM_RUN)' -a -n '$(RTL_CELL_MODELS)' || { echo "rf-collision-test: FAIL: no simulator command or cell models"; exit 1; }
	@rm -rf $(RF_COLLISION_TEST) && mkdir -p $(RF_COLLISION_TEST)
	patch --quiet --output=- variants/rf/rle_window_ram.sv $(RF_COLLISION_PATCH) > $(RF_COLLISION_TEST)/rle_window_ram.sv
	@! cmp -s variants/rf/rle_window_ram.sv $(RF_COLLISION_TEST)/rle_window_ram.sv || \
		{ echo "rf-collision-test: FAIL: the patch changed nothing"; exit 1; }
	$(call RF_COLLISION_SIM,faulty,$(RF_COLLISION_TEST)/rle_window_ram.sv)
	@if [ "$$(cat $(RF_COLLISION_TEST)/faulty.status)" = 0 ] || \
		! grep -q -E '$(RF_COLLISION_MESSAGE)' $(RF_COLLISION_TEST)/faulty.log; then \
		echo "rf-collision-test: FAIL: no read and write of one row reported with the faulty wrapper"; exit 1; fi
	$(call RF_COLLISION_SIM,clean,$(RTL_COPY)/rle_window_ram.sv)
	@if grep -q -E '$(RF_COLLISION_MESSAGE)' $(RF_COLLISION_TEST)/clean.log; then \
		echo "rf-collision-test: FAIL: read and write of one row reported with the released wrapper"; exit 1; fi
	@test "$$(cat $(RF_COLLISION_TEST)/clean.status)" = 0 && test "$$(tail -n 1 $(RF_COLLISION_TEST)/clean.log)" = 'BENCH PASS' || \
		{ echo "rf-collision-test: FAIL: the run with the released wrapper did not pass, see $(RF_COLLISION_TEST)/clean.log"; exit 1; }
	@echo "rf-collision-test: PASS (the model reports the faulty wrapper's read and write of one row, and the released wrapper runs without one)"

.PHONY: rf-collision-test

# write priority before the first reset
RF_PRIORITY_TEST = $(TESTS)/rf_priority
RF_PRIORITY_PATCH = tests/cases/rf_priority.patch
RF_PRIORITY_BENCH = variants/rf/rle_window_ram_tb.sv
RF_PRIORITY_START = rf-priority: 4 writes with a read of the same row and 4 with a read of another row, before reset
RF_PRIORITY_PASS = rf-priority: PASS, writes asked with reads before reset take the file alone and land
RF_PRIORITY_MESSAGE = rf-priority: FAIL cycle [0-9]+: file read and written in one cycle
RF_PRIORITY_FILES = variants/rf/rle_clock_gate.sv $(MACRO_MODELS) $(RTL_CELL_MODELS)
RF_PRIORITY_PREVIOUS = tests/cases/rf_window_ram_1_8.patch

# $(call RF_PRIORITY_SIM,run,wrapper)
define RF_PRIORITY_SIM
@printf '%s\n' $(abspath $(RF_PRIORITY_BENCH) $(2) $(RF_PRIORITY_FILES)) > $(RF_PRIORITY_TEST)/$(1).f
$(call SIM_RUN,$(RF_PRIORITY_TEST)/$(1).f,rle_window_ram_tb,$(RF_PRIORITY_TEST)/$(1).log); echo $$? > $(RF_PRIORITY_TEST)/$(1).status; \
	{ grep -m 1 -F 'FAIL cycle' $(RF_PRIORITY_TEST)/$(1).log; grep -E '^rf-priority: ([0-9]+ cycles|PASS|FAIL),' $(RF_PRIORITY_TEST)/$(1).log; } || \
	tail -n 20 $(RF_PRIORITY_TEST)/$(1).log
@grep -q -x -F '$(RF_PRIORITY_START)' $(RF_PRIORITY_TEST)/$(1).log || \
	{ echo "rf-priority-test: FAIL: the $(1) simulation did not run, see $(RF_PRIORITY_TEST)/$(1).log"; exit 1; }
endef

# A write and a read asked of the wrapper in one cycle before its first reset must clock only
# the file's write port, and the write must read back after the reset. The bench must report
# the read and write in one cycle of a wrapper built from the committed patch without the
# priority, and must pass the released wrapper. The wrapper of release 1.8, whose assertion
# was live before the first reset, must fail the run on that assertion.
rf-priority-test: SIM_TIME_LIMIT = 300
rf-priority-test: $(RF_PRIORITY_BENCH) $(RF_PRIORITY_PATCH) $(RF_PRIORITY_PREVIOUS) $(RF_SOURCES) $(MACRO_MODELS) $(SIM_TOOL_FILES)
	@test "$(MEMORY)" = rf || { echo "rf-priority-test: FAIL: the register-file bench needs MEMORY=rf"; exit 1; }
	@test -n '$(SIM_RUN)' -a -n '$(RTL_CELL_MODELS)' || { echo "rf-priority-test: FAIL: no simulator command or cell models"; exit 1; }
	@rm -rf $(RF_PRIORITY_TEST) && mkdir -p $(RF_PRIORITY_TEST)/previous
	patch --quiet --output=- variants/rf/rle_window_ram.sv $(RF_PRIORITY_PATCH) > $(RF_PRIORITY_TEST)/rle_window_ram.sv
	@! cmp -s variants/rf/rle_window_ram.sv $(RF_PRIORITY_TEST)/rle_window_ram.sv || \
		{ echo "rf-priority-test: FAIL: the patch changed nothing"; exit 1; }
	$(call RF_PRIORITY_SIM,faulty,$(RF_PRIORITY_TEST)/rle_window_ram.sv)
	@if [ "$$(cat $(RF_PRIORITY_TEST)/faulty.status)" = 0 ] || \
		! grep -q -E '$(RF_PRIORITY_MESSAGE)' $(RF_PRIORITY_TEST)/faulty.log; then \
		echo "rf-priority-test: FAIL: no read and write in one cycle reported with the faulty wrapper"; exit 1; fi
	$(call RF_PRIORITY_SIM,clean,variants/rf/rle_window_ram.sv)
	@if grep -q -E '$(RF_PRIORITY_MESSAGE)' $(RF_PRIORITY_TEST)/clean.log; then \
		echo "rf-priority-test: FAIL: read and write in one cycle reported with the released wrapper"; exit 1; fi
	@test "$$(cat $(RF_PRIORITY_TEST)/clean.status)" = 0 && test "$$(tail -n 1 $(RF_PRIORITY_TEST)/clean.log)" = '$(RF_PRIORITY_PASS)' || \
		{ echo "rf-priority-test: FAIL: the run with the released wrapper did not pass, see $(RF_PRIORITY_TEST)/clean.log"; exit 1; }
	@if grep -q -E "$(SIM_ERROR)" $(RF_PRIORITY_TEST)/clean.log; then \
		echo "rf-priority-test: FAIL: the simulator reported an error with the released wrapper"; exit 1; fi
	patch --quiet --output=- variants/rf/rle_window_ram.sv $(RF_PRIORITY_PREVIOUS) > $(RF_PRIORITY_TEST)/previous/rle_window_ram.sv
	@! cmp -s variants/rf/rle_window_ram.sv $(RF_PRIORITY_TEST)/previous/rle_window_ram.sv || \
		{ echo "rf-priority-test: FAIL: $(RF_PRIORITY_PREVIOUS) changed nothing"; exit 1; }
	@grep -n -F 'assert (!(write_enable && read_enable));' $(RF_PRIORITY_TEST)/previous/rle_window_ram.sv | cut -d : -f 1 > $(RF_PRIORITY_TEST)/previous/assert.line
	@test "$$(wc -l < $(RF_PRIORITY_TEST)/previous/assert.line)" = 1 || \
		{ echo "rf-priority-test: FAIL: no single request check in the wrapper of release 1.8"; exit 1; }
	$(call RF_PRIORITY_SIM,previous,$(RF_PRIORITY_TEST)/previous/rle_window_ram.sv)
	@test "$$(cat $(RF_PRIORITY_TEST)/previous.status)" = 1 && \
		grep -q -E "$(call SIM_ASSERT_FAILED,rle_window_ram.sv,$$(cat $(RF_PRIORITY_TEST)/previous/assert.line))" $(RF_PRIORITY_TEST)/previous.log || \
		{ echo "rf-priority-test: FAIL: the run did not fail on the request check of the wrapper of release 1.8"; exit 1; }
	@grep -E -m 1 "$(call SIM_ASSERT_FAILED,rle_window_ram.sv,[0-9]+)" $(RF_PRIORITY_TEST)/previous.log
	@echo "rf-priority-test: PASS (the bench reports the faulty wrapper's read and write in one cycle before reset, the released wrapper's writes take the file alone and land, and the release 1.8 wrapper fails the run on its assertion)"

.PHONY: rf-priority-test

# the queue-full interrupt bench's checks, each with the faulty register block patch that it must report; the
# enable kept through both resets together must also be reported by the check of an access at their first edge
ECO4_BENCH_TEST = $(TESTS)/eco4_bench
ECO4_BENCH_CASES = eco4_reset_together eco4_random_access eco4_full_level_read eco4_alias_decode eco4_alias_remove \
	eco4_reset_overlap
ECO4_BENCH_START_PATCHES = $(filter-out eco/eco4_rtl.patch,$(ECO_RTL_PATCHES))
ECO4_BENCH_FILES = $(filter-out %/rle_csr.sv,$(RTL_FILES)) $(MACRO_MODELS) $(RTL_CELL_MODELS)
ECO4_BENCH_RUN_eco4_reset_together = +test=lengths +case=protocol +seed=1
ECO4_BENCH_START_eco4_reset_together = test lengths, cases protocol, seed 1, clk period 1.250 ns
ECO4_BENCH_MESSAGE_eco4_reset_together = ^BENCH FAIL cycle [0-9]+: rst_n and s_axil_aresetn together from clk edge [0-9]+, four lengths held and QUEUE_FULL_IRQ\[0\] set, QUEUE_FULL_IRQ read in the first cycle after them: rresp 00 rdata 0x00000001, expected OKAY and 0x00000000$$
ECO4_BENCH_ALSO_eco4_reset_together = ^BENCH FAIL cycle [0-9]+: QUEUE_FULL_IRQ written 1 and read at clk edge [0-9]+, the first of rst_n and s_axil_aresetn together, four lengths held: QUEUE_FULL_IRQ after them: 0x34 reads 0x00000001, expected 0x00000000 \(mask 0xffffffff\)$$
ECO4_BENCH_RUN_eco4_random_access = +test=basic +case=basic +seed=1
ECO4_BENCH_START_eco4_random_access = test basic, cases basic, seed 1, clk period 1.250 ns
ECO4_BENCH_MESSAGE_eco4_random_access = ^BENCH FAIL cycle [0-9]+: read of 0x34 taken at clk edge [0-9]+: rresp 00 data 0x0000000[0-3], expected OKAY and 0x0000000[0-3]$$
ECO4_BENCH_RUN_eco4_full_level_read = +test=basic +case=basic +seed=1
ECO4_BENCH_START_eco4_full_level_read = test basic, cases basic, seed 1, clk period 1.250 ns
ECO4_BENCH_MESSAGE_eco4_full_level_read = ^BENCH FAIL cycle [0-9]+: queue held full, read of 0x34 taken at clk edge [0-9]+: rresp 00 data 0x0000000[01], expected OKAY and 0x0000000[23]$$
ECO4_BENCH_RUN_eco4_alias_decode = +test=lengths +case=protocol +seed=1
ECO4_BENCH_START_eco4_alias_decode = test lengths, cases protocol, seed 1, clk period 1.250 ns
ECO4_BENCH_MESSAGE_eco4_alias_decode = ^BENCH FAIL cycle [0-9]+: address alias 0x74: read answered rresp 10 data 0x00000002, expected SLVERR and 0$$
ECO4_BENCH_RUN_eco4_alias_remove = +test=lengths +case=protocol +seed=1
ECO4_BENCH_START_eco4_alias_remove = test lengths, cases protocol, seed 1, clk period 1.250 ns
ECO4_BENCH_MESSAGE_eco4_alias_remove = ^BENCH FAIL cycle [0-9]+: register after writes of 0xffffffff to the aliases with address bits 7 and 6 set: 0x04 reads 0x00000320, expected 0x00000420 \(mask 0xffffffff\)$$
ECO4_BENCH_RUN_eco4_reset_overlap = +test=lengths +case=protocol +seed=1
ECO4_BENCH_START_eco4_reset_overlap = test lengths, cases protocol, seed 1, clk period 1.250 ns
ECO4_BENCH_MESSAGE_eco4_reset_overlap = ^BENCH FAIL cycle [0-9]+: s_axil_aresetn from clk edge [0-9]+ and rst_n from clk edge [0-9]+, four lengths held and QUEUE_FULL_IRQ\[0\] set, QUEUE_FULL_IRQ read in the first cycle after them: rresp 00 rdata 0x00000001, expected OKAY and 0x00000000$$

# $(call ECO4_BENCH_SIM,case,run,register block)
define ECO4_BENCH_SIM
@printf '%s\n' $(ECO4_BENCH_RUN_$(1)) $(abspath $(BENCH_FILES) $(3) $(ECO4_BENCH_FILES)) > $(ECO4_BENCH_TEST)/$(1)/$(2).f
$(call SIM_RUN,$(ECO4_BENCH_TEST)/$(1)/$(2).f,rle_slice_tb,$(ECO4_BENCH_TEST)/$(1)/$(2).log); echo $$? > $(ECO4_BENCH_TEST)/$(1)/$(2).status; \
	grep -E -m 3 '^BENCH FAIL cycle' $(ECO4_BENCH_TEST)/$(1)/$(2).log; tail -n 1 $(ECO4_BENCH_TEST)/$(1)/$(2).log
@grep -q -x -F '$(ECO4_BENCH_START_$(1))' $(ECO4_BENCH_TEST)/$(1)/$(2).log || \
	{ echo "eco4-bench-test: FAIL: the $(1) $(2) simulation did not run, see $(ECO4_BENCH_TEST)/$(1)/$(2).log"; exit 1; }
endef

# $(call ECO4_BENCH_CASE,case)
define ECO4_BENCH_CASE
@mkdir -p $(ECO4_BENCH_TEST)/$(1)
cp rtl/rle_csr.sv $(ECO4_BENCH_TEST)/$(1)/rle_csr.sv
for file in $(ECO4_BENCH_START_PATCHES) tests/cases/$(1).patch; do \
	patch --quiet --output=- $(ECO4_BENCH_TEST)/$(1)/rle_csr.sv $$file > $(ECO4_BENCH_TEST)/$(1)/rle_csr.next && \
	mv $(ECO4_BENCH_TEST)/$(1)/rle_csr.next $(ECO4_BENCH_TEST)/$(1)/rle_csr.sv || exit 1; done
@! cmp -s $(RTL_COPY)/rle_csr.sv $(ECO4_BENCH_TEST)/$(1)/rle_csr.sv || \
	{ echo "eco4-bench-test: FAIL: tests/cases/$(1).patch gives the released register block"; exit 1; }
$(call ECO4_BENCH_SIM,$(1),faulty,$(ECO4_BENCH_TEST)/$(1)/rle_csr.sv)
@if [ "$$(tail -n 1 $(ECO4_BENCH_TEST)/$(1)/faulty.log | cut -d : -f 1)" != 'BENCH FAIL' ] || \
	! grep -q -E '$(ECO4_BENCH_MESSAGE_$(1))' $(ECO4_BENCH_TEST)/$(1)/faulty.log; then \
	echo "eco4-bench-test: FAIL: the bench did not report the fault of tests/cases/$(1).patch with its check's message"; exit 1; fi
$(if $(ECO4_BENCH_ALSO_$(1)),@grep -q -E '$(ECO4_BENCH_ALSO_$(1))' $(ECO4_BENCH_TEST)/$(1)/faulty.log || \
	{ echo "eco4-bench-test: FAIL: the bench did not report the fault of tests/cases/$(1).patch with its second check's message"; exit 1; })
$(call ECO4_BENCH_SIM,$(1),clean,$(RTL_COPY)/rle_csr.sv)
@if grep -q -E '$(ECO4_BENCH_MESSAGE_$(1))' $(ECO4_BENCH_TEST)/$(1)/clean.log; then \
	echo "eco4-bench-test: FAIL: the $(1) check failed on the released register block"; exit 1; fi
@test "$$(cat $(ECO4_BENCH_TEST)/$(1)/clean.status)" = 0 && test "$$(tail -n 1 $(ECO4_BENCH_TEST)/$(1)/clean.log)" = 'BENCH PASS' || \
	{ echo "eco4-bench-test: FAIL: the $(1) run with the released register block did not pass, see $(ECO4_BENCH_TEST)/$(1)/clean.log"; exit 1; }
endef

# Each check that the queue-full interrupt's bench gained must report a register block built from its
# committed faulty patch, in a short run of the sign-off's, and the same run must pass the released block.
eco4-bench-test: $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) rtl/rle_csr.sv $(ECO_RTL_PATCHES) \
		$(foreach case,$(ECO4_BENCH_CASES),tests/cases/$(case).patch) $(SIM_TOOL_FILES)
	@test "$(MEMORY) $(ECO)" = "rf eco4" || { echo "eco4-bench-test: FAIL: the queue-full interrupt's bench needs MEMORY=rf ECO=eco4"; exit 1; }
	@test -n '$(SIM_RUN)' -a -n '$(RTL_CELL_MODELS)' || { echo "eco4-bench-test: FAIL: no simulator command or cell models"; exit 1; }
	@rm -rf $(ECO4_BENCH_TEST) && mkdir -p $(ECO4_BENCH_TEST)
	$(call ECO4_BENCH_CASE,eco4_reset_together)
	$(call ECO4_BENCH_CASE,eco4_random_access)
	$(call ECO4_BENCH_CASE,eco4_full_level_read)
	$(call ECO4_BENCH_CASE,eco4_alias_decode)
	$(call ECO4_BENCH_CASE,eco4_alias_remove)
	$(call ECO4_BENCH_CASE,eco4_reset_overlap)
	@echo "eco4-bench-test: PASS (the bench reports the enable kept through both resets together and through resets that overlap in part, a write of QUEUE_FULL_IRQ lost while the core is busy, the full level read as 0 with the queue held full, and QUEUE_FULL_IRQ and the removal reached through the offsets with address bits 7 and 6 set, and passes the released register block in the same runs)"

.PHONY: eco4-bench-test
