# interrupt events near rst_n
EVENT_HOLD_TEST = $(TESTS)/event_hold
EVENT_HOLD_CONFIGURATIONS = $(TOP)-900-eco1 $(TOP)-x4-eco1 $(TOP)-eco3 $(TOP)-rf-eco4
EVENT_HOLD_PATCH = eco/event_hold_rtl.patch
EVENT_HOLD_RELEASED_PATCHES = $(filter-out $(EVENT_HOLD_PATCH),$(ECO_RTL_PATCHES))
EVENT_HOLD_PERIOD = $(shell awk 'BEGIN { printf "%.3f", $(CLK_PERIOD_PS) / 1000 }')
EVENT_HOLD_RUN = +test=resets +case=protocol +seed=1 +period_ns=$(EVENT_HOLD_PERIOD)
EVENT_HOLD_START = test resets, cases protocol, seed 1, clk period $(EVENT_HOLD_PERIOD) ns
EVENT_HOLD_FILES = $(filter-out %/rle_csr.sv,$(RTL_FILES)) $(MACRO_MODELS) $(RTL_CELL_MODELS)
# every message of the test names its event, the edge parity and the reset offset
EVENT_HOLD_ANY = ^BENCH FAIL cycle [0-9]+: (stripe done|protocol error|length lost) at clk edge [0-9]+ (on a clk_lite edge|between clk_lite edges), rst_n first sampled low at the event's edge \+ [0-3]:
EVENT_HOLD_FAULT = ^BENCH FAIL cycle [0-9]+: (stripe done|protocol error|length lost) at clk edge [0-9]+ between clk_lite edges, rst_n first sampled low at the event's edge \+ 1:
EVENT_HOLD_PLACED = interrupt events near rst_n: 24 of 24 cases placed

# $(call EVENT_HOLD_SIM,run,register block)
define EVENT_HOLD_SIM
@printf '%s\n' $(EVENT_HOLD_RUN) $(abspath $(BENCH_FILES) $(2) $(EVENT_HOLD_FILES)) > $(EVENT_HOLD_TEST)/$(1).f
$(call SIM_RUN,$(EVENT_HOLD_TEST)/$(1).f,rle_slice_tb,$(EVENT_HOLD_TEST)/$(1).log); echo $$? > $(EVENT_HOLD_TEST)/$(1).status; \
	grep -E "$(EVENT_HOLD_ANY)" $(EVENT_HOLD_TEST)/$(1).log; tail -n 1 $(EVENT_HOLD_TEST)/$(1).log
@grep -q -x -F '$(EVENT_HOLD_START)' $(EVENT_HOLD_TEST)/$(1).log || \
	{ echo "event-hold-test: FAIL: the $(1) simulation did not run, see $(EVENT_HOLD_TEST)/$(1).log"; exit 1; }
@grep -q -x -F '$(EVENT_HOLD_PLACED)' $(EVENT_HOLD_TEST)/$(1).log || \
	{ echo "event-hold-test: FAIL: the $(1) run did not place every event near rst_n, see $(EVENT_HOLD_TEST)/$(1).log"; exit 1; }
endef

# $(call EVENT_HOLD_DROPPED,event,IRQ_STATUS expected)
define EVENT_HOLD_DROPPED
@grep -q -E "^BENCH FAIL cycle [0-9]+: $(1) at clk edge [0-9]+ between clk_lite edges, rst_n first sampled low at the event's edge \+ 1: IRQ_STATUS read after the reset gives rresp 00 data 0x00000000, expected OKAY and $(2)$$" $(EVENT_HOLD_TEST)/released.log && \
	grep -q -E "^BENCH FAIL cycle [0-9]+: $(1) at clk edge [0-9]+ between clk_lite edges, rst_n first sampled low at the event's edge \+ 1: irq is 0 at clk edge [0-9]+, expected 1 " $(EVENT_HOLD_TEST)/released.log || \
	{ echo "event-hold-test: FAIL: no read and irq message for the $(1) event with the released register block"; exit 1; }
endef

# The register block built without the mend must fail the resets run on each event placed between two
# clk_lite edges with rst_n first sampled low at the next clk edge, with a read and an irq message for each
# and a message for bit 2 after the W1C write of bit 0, and on no other case. The configuration's own register
# block must pass the same run.
event-hold-test: $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) rtl/rle_csr.sv $(ECO_RTL_PATCHES) $(SIM_TOOL_FILES)
	@test -n '$(filter $(NAME),$(EVENT_HOLD_CONFIGURATIONS))' || \
		{ echo "event-hold-test: FAIL: $(NAME) is not one of $(EVENT_HOLD_CONFIGURATIONS)"; exit 1; }
	@test -n '$(filter $(EVENT_HOLD_PATCH),$(ECO_RTL_PATCHES))' || \
		{ echo "event-hold-test: FAIL: $(NAME) does not take $(EVENT_HOLD_PATCH)"; exit 1; }
	@test -n '$(SIM_RUN)' -a -n '$(EVENT_HOLD_PERIOD)' || { echo "event-hold-test: FAIL: no simulator command or clock period"; exit 1; }
	@rm -rf $(EVENT_HOLD_TEST) && mkdir -p $(EVENT_HOLD_TEST)
	cp rtl/rle_csr.sv $(EVENT_HOLD_TEST)/rle_csr.sv
	for file in $(EVENT_HOLD_RELEASED_PATCHES); do \
		patch --quiet --output=- $(EVENT_HOLD_TEST)/rle_csr.sv $$file > $(EVENT_HOLD_TEST)/rle_csr.next && \
		mv $(EVENT_HOLD_TEST)/rle_csr.next $(EVENT_HOLD_TEST)/rle_csr.sv || exit 1; done
	@! cmp -s $(RTL_COPY)/rle_csr.sv $(EVENT_HOLD_TEST)/rle_csr.sv || \
		{ echo "event-hold-test: FAIL: the register block without $(EVENT_HOLD_PATCH) equals $(NAME)'s own"; exit 1; }
	$(call EVENT_HOLD_SIM,released,$(EVENT_HOLD_TEST)/rle_csr.sv)
	@test "$$(tail -n 1 $(EVENT_HOLD_TEST)/released.log | cut -d : -f 1)" = 'BENCH FAIL' || \
		{ echo "event-hold-test: FAIL: the run with the released register block did not fail"; exit 1; }
	$(call EVENT_HOLD_DROPPED,stripe done,0x00000001)
	$(call EVENT_HOLD_DROPPED,protocol error,0x00000002)
	$(call EVENT_HOLD_DROPPED,length lost,0x00000005)
	@grep -q -E "^BENCH FAIL cycle [0-9]+: length lost at clk edge [0-9]+ between clk_lite edges, rst_n first sampled low at the event's edge \+ 1: IRQ_STATUS after a W1C write of 0x00000001 gives rresp 00 data 0x00000000, expected OKAY and 0x00000004$$" $(EVENT_HOLD_TEST)/released.log || \
		{ echo "event-hold-test: FAIL: no message for bit 2 left after bit 0 was cleared with the released register block"; exit 1; }
	@if grep -E "$(EVENT_HOLD_ANY)" $(EVENT_HOLD_TEST)/released.log | grep -q -v -E "$(EVENT_HOLD_FAULT)"; then \
		echo "event-hold-test: FAIL: the released register block failed a case that it passes"; exit 1; fi
	@test "$$(grep -c -E "$(EVENT_HOLD_ANY)" $(EVENT_HOLD_TEST)/released.log)" = 7 || \
		{ echo "event-hold-test: FAIL: the released register block did not give exactly the seven messages of the test"; exit 1; }
	$(call EVENT_HOLD_SIM,own,$(RTL_COPY)/rle_csr.sv)
	@if grep -q -E "$(EVENT_HOLD_ANY)" $(EVENT_HOLD_TEST)/own.log; then \
		echo "event-hold-test: FAIL: $(NAME)'s register block failed an event near rst_n"; exit 1; fi
	@test "$$(cat $(EVENT_HOLD_TEST)/own.status)" = 0 && test "$$(tail -n 1 $(EVENT_HOLD_TEST)/own.log)" = 'BENCH PASS' || \
		{ echo "event-hold-test: FAIL: the run with $(NAME)'s register block did not pass, see $(EVENT_HOLD_TEST)/own.log"; exit 1; }
	@echo "event-hold-test: PASS (the register block without the mend loses each event placed between two clk_lite edges just before rst_n, and $(NAME)'s own block records every event near rst_n as the interface gives)"

.PHONY: event-hold-test
