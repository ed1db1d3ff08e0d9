TOP = rle_slice

# Configuration. GRADE picks the speed grade of the two-lane slice: 800 MHz, the release 1.0
# build and the default, or 900 MHz. LANES = 4 picks the four-lane derivative, at 800 MHz.
# Each configuration has its own sign-off configuration, design file and build folder under
# its name. ECO = eco1 picks the first functional ECO, the stripe length queue, on the released
# database of the configuration that GRADE and LANES pick. ECO = eco2 adds spare cells to eco1's
# database as a base-layer revision, and ECO = eco3 is the metal-only change on eco2's, the
# queue-not-empty interrupt. Each ECO starts from the final database of the one before.
# MEMORY = rf picks the derivative of the 800 MHz product whose window store is in two-port
# register files, a new layout with eco1's and eco3's function and spare cells from placement.
# ECO = eco4 with MEMORY = rf is the derivative's metal-only change on its spare cells, the
# queue-full interrupt, on the derivative's final database.
GRADE ?= 800
LANES ?= 2
GRADES = 800 900
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES), not $(GRADE))
endif
NAME_800_2 = $(TOP)
NAME_900_2 = $(TOP)-900
NAME_800_4 = $(TOP)-x4
BASE_NAME = $(NAME_$(GRADE)_$(LANES))
ifeq ($(BASE_NAME),)
$(error no configuration with GRADE $(GRADE) and LANES $(LANES): LANES is 2, or 4 at GRADE 800)
endif
MEMORY ?= ram
MEMORIES = ram rf
ifeq ($(filter $(MEMORY),$(MEMORIES)),)
$(error MEMORY must be one of $(MEMORIES), not $(MEMORY))
endif
ECO ?=
ifeq ($(MEMORY),rf)
ifneq ($(filter-out 800 2 eco4,$(GRADE) $(LANES) $(ECO)),)
$(error MEMORY=rf is the 800 MHz two-lane derivative, with no ECO or with ECO=eco4)
endif
BASE_NAME = $(TOP)-rf
else ifeq ($(ECO),eco4)
$(error ECO=eco4 is the register-file derivative's, with MEMORY=rf)
endif
ECOS = eco1 eco2 eco3 eco4
ifneq ($(ECO),)
ifeq ($(filter $(ECO),$(ECOS)),)
$(error ECO must be one of $(ECOS), or empty, not $(ECO))
endif
endif
NAME = $(BASE_NAME)$(if $(ECO),-$(ECO))

BUILD_ROOT = build
BUILD ?= $(BUILD_ROOT)/$(NAME)
BASE_BUILD = $(BUILD_ROOT)/$(BASE_NAME)
START_ECO_eco2 = eco1
START_ECO_eco3 = eco2
START_ECO = $(START_ECO_$(ECO))
START_NAME = $(BASE_NAME)$(if $(START_ECO),-$(START_ECO))
START_BUILD = $(BUILD_ROOT)/$(START_NAME)
CELLS = $(BUILD_ROOT)/cells
SIGNOFF_OUT = $(BUILD_ROOT)/signoff
SIGNOFF_CONFIG = signoff/$(NAME).toml
# The bad-input tests of the own checks write under the configuration's folder, so that
# configurations checked side by side never share a file.
TESTS = $(BUILD)/tests

# The core clock period, in ps, is the variable CLK_PERIOD_PS of the functional mode in the
# grade's sign-off configuration; synthesis, layout and views read it from the environment.
CLK_PERIOD_PS := $(shell sed -n 's/^vars = { *CLK_PERIOD_PS = "\([0-9.]*\)" *}.*/\1/p' $(SIGNOFF_CONFIG) | head -n 1)
ifeq ($(CLK_PERIOD_PS),)
$(error no CLK_PERIOD_PS in the functional mode of $(SIGNOFF_CONFIG))
endif
export CLK_PERIOD_PS

ifndef FLOW_HOME
$(error FLOW_HOME must point at the installed flow scripts, whose ASAP7 platform holds the Liberty)
endif
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef

RTL_SOURCES = rtl/rle_pkg.sv $(filter-out rtl/rle_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The derivative reads a copy of the RTL in its build folder, in which the top's default LANES
# is patched to 4. The bench, coverage, mutants and the four-state check instantiate the top
# with its default, so they see four lanes as synthesis and the proof do.
# An ECO configuration reads a copy too, with the ECO's patch applied after the lanes patch,
# and runs a patched copy of the bench.
RTL_COPY = $(BUILD)/rtl
RTL_PATCH = variants/x4/lanes.patch
# eco2 changes no function, so it reads eco1's patches.
# event_hold keeps the second cycle of an interrupt event's hold when rst_n falls. It is in each
# configuration that a chip takes, last, and in no start of another ECO: rle_slice-eco1,
# rle_slice-eco2 and rle_slice-rf keep their released function and layout. event_model is a bench patch alone: the
# exact interrupt model of the eco3 bench follows the interface's rule for an event near rst_n.
EVENT_HOLD_eco1 = $(if $(filter $(TOP)-900 $(TOP)-x4,$(BASE_NAME)),event_hold)
ECO_PATCHES_eco1 = eco1 $(EVENT_HOLD_eco1)
ECO_PATCHES_eco2 = eco1
ECO_PATCHES_eco3 = eco1 eco3 event_hold event_model
ECO_PATCHES_eco4 = eco1 eco3 eco4 event_hold event_model
# The register-file derivative takes the product's function, eco1's and then eco3's patches,
# and replaces the window-macro wrapper with its register-file form and clock gate.
ECO_PATCHES_rf = eco1 eco3
BENCH_ONLY_PATCHES = event_model
FUNCTION_PATCHES = $(ECO_PATCHES_$(if $(ECO),$(ECO),$(filter rf,$(MEMORY))))
ECO_RTL_PATCHES = $(foreach eco,$(filter-out $(BENCH_ONLY_PATCHES),$(FUNCTION_PATCHES)),eco/$(eco)_rtl.patch)
ECO_BENCH_PATCHES = $(foreach eco,$(FUNCTION_PATCHES),eco/$(eco)_bench.patch)
RF_SOURCES = variants/rf/rle_window_ram.sv variants/rf/rle_clock_gate.sv
RTL_COPIED = $(if $(FUNCTION_PATCHES),yes,$(filter 4,$(LANES)))
RTL_FILES = $(if $(RTL_COPIED),$(patsubst rtl/%,$(RTL_COPY)/%,$(RTL_SOURCES)),$(RTL_SOURCES)) \
	$(if $(filter rf,$(MEMORY)),$(RTL_COPY)/rle_clock_gate.sv)
BENCH_FILES = $(if $(FUNCTION_PATCHES),$(BUILD)/tb/rle_slice_tb.sv)
WINDOW_MACRO = $(if $(filter rf,$(MEMORY)),fakeregfile_128x64,fakeram7_128x64)
MACROS = $(WINDOW_MACRO) fakeregfile_64x64
CONSTRAINT_FILES = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_SDC = constraints/$(TOP).flow.sdc
SYNTH_OUT = $(BUILD)

include tools/tools.mk
-include flow/layout.mk
-include variants/rf/rf.mk
-include eco/event_hold.mk

# layout targets that CI runs, unless flow/layout.mk names its own
LAYOUT_TEST_TARGETS ?= place

.PHONY: model-check all cells rtl synth check-cells check-cells-place check-cells-test packer-check-test equiv equiv-place \
	signoff-early signoff-ci signoff test test-name clean FORCE
.DELETE_ON_ERROR:

all: synth check-cells equiv

# content stamps
# A stamp file is rewritten only when the hash of its inputs changes, so a stage
# that depends on it runs again on new content and never on a new date alone.
# The new stamp gets a name of its own and is renamed into place, since configurations built
# side by side share the approved cell list's stamp.
%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { echo '$(STAMP_TEXT)'; sha256sum $(STAMP_FILES); } | sha256sum > $$new && \
		if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

FORCE:

# approved cell list
$(CELLS)/stamps/cells.sha: STAMP_FILES = scripts/approved_cells.tcl $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*.lib*)) \
	$(sort $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*.lef))
$(CELLS)/stamps/cells.sha: STAMP_TEXT = $(LIB_DIR) $(LEF_DIR)

# One build at a time writes the list, and a build that waited for the lock finds it made.
# The script renames each file into place once it is whole.
$(CELLS)/approved.txt $(CELLS)/dont_use.txt $(CELLS)/physical.txt &: $(CELLS)/stamps/cells.sha
	flock $(CELLS)/stamps/cells.lock sh -c 'for file in approved dont_use physical; do \
		test $(CELLS)/$$file.txt -nt $< || exec tclsh scripts/approved_cells.tcl $(LIB_DIR) $(LEF_DIR) $(CELLS); done; \
		echo "approved_cells: the list is up to date"'

cells: $(CELLS)/approved.txt

# the derivative's RTL copy
$(RTL_COPY)/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	cp $< $@

ifeq ($(LANES),4)
$(RTL_COPY)/$(TOP).sv: rtl/$(TOP).sv $(RTL_PATCH)
	@mkdir -p $(@D)
	patch --quiet --output=- rtl/$(TOP).sv $(RTL_PATCH) > $@
	@grep -q -x -F 'module $(TOP) #(parameter int LANES = $(LANES)) (' $@ || \
		{ echo "rtl: FAIL: the patched top does not default to LANES = $(LANES)"; rm -f $@; exit 1; }
endif

# the ECO's patches of the register block and the bench, in order
# $(call APPLY_PATCHES,source,patches)
define APPLY_PATCHES
@mkdir -p $(@D)
cp $(1) $@.tmp
for file in $(2); do patch --quiet --output=- $@.tmp $$file > $@.next && mv $@.next $@.tmp || exit 1; done
mv $@.tmp $@
endef

ifneq ($(FUNCTION_PATCHES),)
$(RTL_COPY)/rle_csr.sv: rtl/rle_csr.sv $(ECO_RTL_PATCHES)
	$(call APPLY_PATCHES,rtl/rle_csr.sv,$(ECO_RTL_PATCHES))

$(BUILD)/tb/rle_slice_tb.sv: tb/rle_slice_tb.sv $(ECO_BENCH_PATCHES)
	$(call APPLY_PATCHES,tb/rle_slice_tb.sv,$(ECO_BENCH_PATCHES))
endif

ifeq ($(MEMORY),rf)
$(RTL_COPY)/rle_window_ram.sv $(RTL_COPY)/rle_clock_gate.sv: $(RTL_COPY)/%.sv: variants/rf/%.sv
	@mkdir -p $(@D)
	cp $< $@
endif

rtl: $(RTL_FILES) $(BENCH_FILES)

# synthesis
$(BUILD)/stamps/synth.sha: STAMP_FILES = $(RTL_FILES) $(CONSTRAINT_FILES) $(SYNTH_TOOL_FILES)
$(BUILD)/stamps/synth.sha: STAMP_TEXT = top=$(TOP) lanes=$(LANES) period=$(CLK_PERIOD_PS) slvt=$(SYNTH_SLVT) boxes=$(SYNTH_BOXES) macros=$(MACROS)

# the stamps hash the derivative's RTL copy, so it must be made first
$(BUILD)/stamps/synth.sha $(BUILD)/stamps/equiv.sha: $(RTL_FILES)

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha $(CELLS)/dont_use.txt
	@mkdir -p $(BUILD)/synth
	$(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -n 30 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h -E 'wns|area' $(BUILD)/synth/wns.rpt $(BUILD)/synth/area.rpt

synth: $(BUILD)/1_synth.v

# approved cells in the synthesized netlist
$(BUILD)/check_cells.synth.log: $(BUILD)/1_synth.v $(CELLS)/approved.txt scripts/check_cells.tcl
	tclsh scripts/check_cells.tcl $(CELLS) $< $(TOP) 35 > $@.tmp 2>&1; \
		status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

check-cells: $(BUILD)/check_cells.synth.log

$(BUILD)/netlists/3_place.v: $(BUILD)/3_place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl

$(BUILD)/check_cells.place.log: $(BUILD)/netlists/3_place.v $(CELLS)/approved.txt scripts/check_cells.tcl
	tclsh scripts/check_cells.tcl $(CELLS) $< $(TOP) 35 > $@.tmp 2>&1; \
		status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

check-cells-place: $(BUILD)/check_cells.place.log

# The checker must reject the committed bad netlist, for each of its faults.
check-cells-test: $(CELLS)/approved.txt scripts/check_cells.tcl tests/cases/unapproved_netlist.v
	@mkdir -p $(TESTS)
	@if tclsh scripts/check_cells.tcl $(CELLS) tests/cases/unapproved_netlist.v unapproved_netlist 35 \
		> $(TESTS)/unapproved_netlist.log 2>&1; then \
		echo "check-cells-test: FAIL: the checker passed tests/cases/unapproved_netlist.v"; exit 1; fi
	@for expected in 'unapproved cell AO333x1_ASAP7_75t_R, 1 instances' \
		'unapproved cell INVxp33_ASAP7_75t_L, 2 instances' \
		'unapproved cell DFFHQNx1_ASAP7_75t_SL, 2 instances' \
		'unapproved cell ICGx1_ASAP7_75t_SL, 1 instances' \
		'SLVT share 60.00% is over the limit of 35%' \
		'FAIL: 4 unapproved cells'; do \
		grep -q -F "$$expected" $(TESTS)/unapproved_netlist.log || \
			{ echo "check-cells-test: FAIL: no '$$expected'"; cat $(TESTS)/unapproved_netlist.log; exit 1; }; done
	@echo "check-cells-test: PASS (the checker rejects tests/cases/unapproved_netlist.v as expected)"

# The four-lane bench must report a padded segment forced into the packer at 33 bytes, and
# nothing else.
PACKER_CHECK_TEST = $(TESTS)/packer_check

packer-check-test: $(RTL_FILES) variants/x4/rle_slice_x4_tb.sv variants/x4/gap_vectors.svh $(SIM_TOOL_FILES)
	@test "$(LANES)" = 4 || { echo "packer-check-test: FAIL: the four-lane bench needs LANES=4"; exit 1; }
	@rm -rf $(PACKER_CHECK_TEST) && mkdir -p $(PACKER_CHECK_TEST)
	@printf '%s\n' -I$(abspath variants/x4) +force_extra \
		$(abspath variants/x4/rle_slice_x4_tb.sv $(RTL_FILES) $(sort $(wildcard tb/models/*.sv))) > $(PACKER_CHECK_TEST)/files.f
	$(call SIM_RUN,$(PACKER_CHECK_TEST)/files.f,rle_slice_x4_tb,$(PACKER_CHECK_TEST)/sim.log); \
		grep FAIL $(PACKER_CHECK_TEST)/sim.log || tail -n 20 $(PACKER_CHECK_TEST)/sim.log
	@grep -q -E '^BENCH FAIL cycle [0-9]+: packer: segment of 33 bytes, padded 1$$' $(PACKER_CHECK_TEST)/sim.log && \
		grep -q -x -F 'BENCH FAIL: 1 errors' $(PACKER_CHECK_TEST)/sim.log || \
		{ echo "packer-check-test: FAIL: the bench did not report the forced segment alone"; exit 1; }
	@echo "packer-check-test: PASS (the four-lane bench rejects a padded segment forced to 33 bytes as expected)"

# equivalence of netlists and RTL
# The 900 MHz layout swaps critical cells to SLVT, which synthesis does not read.
EQUIV_EXTRA_LIBERTY_$(TOP)-900 = $(foreach family,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_SLVT_SS_nldm_*.lib*))
EQUIV_EXTRA_LIBERTY = $(EQUIV_EXTRA_LIBERTY_$(NAME))

$(BUILD)/stamps/equiv.sha: STAMP_FILES = $(RTL_FILES) $(EQUIV_TOOL_FILES)
$(BUILD)/stamps/equiv.sha: STAMP_TEXT = top=$(TOP) lanes=$(LANES) extra=$(EQUIV_EXTRA_LIBERTY)

$(BUILD)/equiv/synth/pass: $(BUILD)/1_synth.v $(BUILD)/stamps/equiv.sha
	$(call EQUIV_PROVE,$<,$(BUILD)/equiv/synth,$(BUILD),)
	touch $@

equiv: $(BUILD)/equiv/synth/pass

# Scan chains drive scan_out after placement, where the RTL ties it low.
$(BUILD)/equiv/place/pass: $(BUILD)/netlists/3_place.v $(BUILD)/stamps/equiv.sha
	$(call EQUIV_PROVE,$<,$(BUILD)/equiv/place,$(BUILD),scan_out)
	touch $@

equiv-place: $(BUILD)/equiv/place/pass

# sign-off
# CI runs mutants and coverage on the bases and on each configuration that a chip takes, whose
# sources hold every ECO patch and the register-file wrapper. The other ECO configurations and
# the register-file derivative run lock, design and bench there, and the rest in the whole
# sign-off.
CHIP_NAMES = $(TOP)-eco3 $(TOP)-900-eco1 $(TOP)-x4-eco1 $(TOP)-rf-eco4
CI_CHECKS_BASE = lock,design,bench,mutants,coverage
CI_CHECKS_ECO = lock,design,bench
CI_CHECKS = $(CI_CHECKS_$(if $(FUNCTION_PATCHES),$(if $(filter $(NAME),$(CHIP_NAMES)),BASE,ECO),BASE))
signoff-ci: $(RTL_FILES) $(BENCH_FILES)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/$(NAME).ci

signoff-early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(SIGNOFF_OUT)/$(NAME).early

# the whole sign-off on the final layout, then the project's own checks and margin report on it
# An ECO configuration checks the cells of its patched database where the base checks its
# placement, its frozen exceptions, and that its abstract is the base's.
OWN_CHECKS_BASE = check-cells-place
# eco2 also checks the reach of its spare clusters and measures what a spare costs, and eco3, whose
# cells are eco2's, checks the reach and the cost again, with some spares now in use, and the
# splice of its wiring.
OWN_CHECKS_eco1 = $(BUILD)/check_cells.patch.log check-except check-abstract check-abstract-test
OWN_CHECKS_eco2 = $(OWN_CHECKS_eco1) check-spare-reach check-spare-reach-test spare-cost spare-cost-test
OWN_CHECKS_eco3 = check-abstract check-abstract-test check-spare-reach check-spare-reach-test metal-splice-test spare-cost
OWN_CHECKS_eco4 = $(OWN_CHECKS_eco3)
# The register-file derivative checks its placement as a base does, and its spare clusters.
OWN_CHECKS_rf = $(OWN_CHECKS_BASE) check-spare-reach check-spare-reach-test spare-cost spare-cost-test
OWN_CHECKS = check-cells $(if $(ECO),$(OWN_CHECKS_$(ECO)),$(if $(filter rf,$(MEMORY)),$(OWN_CHECKS_rf),$(OWN_CHECKS_BASE))) $(BUILD)/check_cells.final.log check-floorplan check-keepout \
	scan-shift xcheck clock-report views check-views path-classes \
	check-cells-test check-floorplan-test check-keepout-test scan-shift-test xcheck-test check-views-test \
	path-classes-test hold-buffers power-breakdown measure-test $(BUILD)/check_cells.eco.log

# An ECO configuration's frozen check compares it with the final layout of its start.
signoff: $(RTL_FILES) $(BENCH_FILES) $(BUILD)/1_synth.v $(BUILD)/6_final.def $(BUILD)/6_final.gds \
		$(if $(ECO),$(START_BUILD)/6_final.def $(START_BUILD)/1_synth.v)
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(NAME) || failed=" signoff"; \
	for target in $(OWN_CHECKS); do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $$target SCAN_NETLIST=$(BUILD)/6_final.v || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: own checks PASS"

# reference model against the ORC writer library, and the committed vectors against a fresh run
MODEL_VENV = $(BUILD_ROOT)/model/venv

$(MODEL_VENV)/installed: model/requirements.txt
	rm -rf $(MODEL_VENV) && python3 -m venv $(MODEL_VENV)
	$(MODEL_VENV)/bin/pip install --quiet --disable-pip-version-check -r model/requirements.txt
	@touch $@

model-check: $(MODEL_VENV)/installed
	$(MODEL_VENV)/bin/python model/test_model.py
	@rm -rf $(BUILD_ROOT)/model/cases && mkdir -p $(BUILD_ROOT)/model/cases
	python3 model/gen_vectors.py --out $(BUILD_ROOT)/model/cases > $(BUILD_ROOT)/model/gen_vectors.log
	@for file in tests/cases/*.hex; do \
		cmp -s $$file $(BUILD_ROOT)/model/cases/$$(basename $$file) || \
			{ echo "model-check: FAIL: $$file differs from the generator's output"; exit 1; }; done
	python3 variants/x4/gap_vectors.py $(BUILD_ROOT)/model/gap_vectors.svh > $(BUILD_ROOT)/model/gap_vectors.log
	@cmp -s variants/x4/gap_vectors.svh $(BUILD_ROOT)/model/gap_vectors.svh || \
		{ echo "model-check: FAIL: variants/x4/gap_vectors.svh differs from the generator's output"; exit 1; }
	@echo "model-check: PASS"

# continuous integration
# Every part runs even after another has failed, and the target fails if any did.
TEST_TARGETS = model-check signoff-ci check-cells check-cells-test $(LAYOUT_TEST_TARGETS) check-cells-place equiv-place signoff-early \
	scan-shift scan-shift-test xcheck xcheck-test measure-test
# the 900 MHz grade through placement, with its proof, cell checks and early sign-off
TEST_TARGETS_900 = check-cells place check-floorplan check-cells-place equiv-place signoff-early
# the derivative's function checks and the test of its bench's packer check, and its flow
# through placement as for the 900 MHz grade
TEST_TARGETS_X4 = signoff-ci packer-check-test xcheck check-cells place check-floorplan check-cells-place equiv-place signoff-early scan-shift
# the register-file derivative's function checks, the test of its bench's read and write check,
# the wrapper's write priority, and its flow through placement with the four-state check and
# scan shift, as for the four lanes
TEST_TARGETS_RF = signoff-ci rf-collision-test rf-priority-test xcheck check-cells place check-floorplan check-cells-place equiv-place signoff-early scan-shift

# The test command runs the chains below, each a list of steps (scripts/test_chain.sh), and
# prints each target's elapsed time. TEST_LANES orders them: chains joined by commas run one
# after another in a lane, and lanes run side by side. Each chain's output goes to its log and is
# printed whole when the chain ends. A failed step fails its chain and the test command, which
# names the chain and the step.
TEST_CHAINS = base 900 x4 rf eco1 eco3 900-eco1 x4-eco1 rf-eco4
TEST_STEPS_base = $(TEST_TARGETS)
TEST_STEPS_900 = $(addsuffix :GRADE=900,$(TEST_TARGETS_900))
TEST_STEPS_x4 = $(addsuffix :LANES=4,$(TEST_TARGETS_X4))
TEST_STEPS_rf = $(addsuffix :MEMORY=rf,$(TEST_TARGETS_RF))
# The ECO configurations' function checks, with mutants and coverage where a chip takes the
# configuration, and there the test of the event hold's bench case on the released register
# block and the four-state check of the RTL. The queue-full configuration adds the test of its
# bench's checks and the four-state check's test on its register block of release 1.8.
TEST_STEPS_CHIP = signoff-ci event-hold-test xcheck-rtl
TEST_STEPS_eco1 = signoff-ci:ECO=eco1
TEST_STEPS_eco3 = $(addsuffix :ECO=eco3,$(TEST_STEPS_CHIP))
TEST_STEPS_900-eco1 = $(addsuffix :GRADE=900:ECO=eco1,$(TEST_STEPS_CHIP))
TEST_STEPS_x4-eco1 = $(addsuffix :LANES=4:ECO=eco1,$(TEST_STEPS_CHIP))
TEST_STEPS_rf-eco4 = $(addsuffix :MEMORY=rf:ECO=eco4,$(TEST_STEPS_CHIP) eco4-bench-test xcheck-powerup-test)
# Three lanes, balanced on the steps' times in run ci-1.10-first. Every step keeps the thread
# count that make test is given, so a lane's results are those of a standalone build.
TEST_LANES ?= base,eco3,900-eco1 x4,x4-eco1,eco1 rf,rf-eco4,900
TEST_LOGS = $(BUILD_ROOT)/test

# the name of the configuration that the variables select
test-name:
	@echo $(NAME)

test-chain-%: FORCE
	@test -n '$(TEST_STEPS_$*)' || { echo "test: no chain $*"; exit 1; }
	@mkdir -p $(TEST_LOGS)
	@sh scripts/test_chain.sh $* $(TEST_STEPS_$*) > $(TEST_LOGS)/$*.log 2>&1; echo $$? > $(TEST_LOGS)/$*.status; \
		flock $(TEST_LOGS)/print.lock cat $(TEST_LOGS)/$*.log

test:
	@rm -rf $(TEST_LOGS) && mkdir -p $(TEST_LOGS)
	@echo "test: lanes $(TEST_LANES), THREADS=$(THREADS)"
	@start=$$(date +%s); \
	for lane in $(TEST_LANES); do \
		( for chain in $$(echo $$lane | tr , ' '); do \
			$(MAKE) --no-print-directory test-chain-$$chain; done ) & \
	done; \
	wait; \
	failed=""; \
	for chain in $(TEST_CHAINS); do \
		case ",$$(echo $(TEST_LANES) | tr ' ' ,)," in *",$$chain,"*) ;; *) failed="$$failed $$chain(not in TEST_LANES)"; continue;; esac; \
		test "$$(cat $(TEST_LOGS)/$$chain.status 2>/dev/null)" = 0 && tail -n 1 $(TEST_LOGS)/$$chain.log | grep -q -x "chain $$chain: PASS" || \
			failed="$$failed $$chain($$(tail -n 1 $(TEST_LOGS)/$$chain.log 2>/dev/null | sed -n 's/^chain [^:]*: FAIL: //p'))"; \
	done; \
	echo "time: test $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "test: FAIL:$$failed"; exit 1; fi; \
	echo "test: PASS"

clean:
	rm -rf $(CELLS) $(BUILD) $(SIGNOFF_OUT) $(TESTS)
