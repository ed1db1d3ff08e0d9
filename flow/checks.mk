# scan shift and reset checks by simulation
include tools/sim.mk

# SCAN_NETLIST=$(BUILD)/6_final.v moves the netlist checks to the routed design.
SCAN_NETLIST ?= $(BUILD)/netlists/3_place.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
# Results of each netlist go into a folder of its own, so that a pass on one never stands for another.
CHECKS = $(BUILD)/checks
NETLIST_CHECKS = $(CHECKS)/$(basename $(notdir $(SCAN_NETLIST)))
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = $(sort $(wildcard tb/models/*.sv)) $(if $(filter rf,$(MEMORY)),$(sort $(wildcard variants/rf/models/*.sv)))
# The derivative's RTL holds a clock gate cell of the kit, whose model the RTL runs read.
RTL_CELL_MODELS = $(if $(filter rf,$(MEMORY)),$(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v)

# $(call SCAN_SHIFT_RUN,netlist,work folder)
define SCAN_SHIFT_RUN
rm -rf $(2) && mkdir -p $(2)
python3 scripts/scan_shift.py --netlist $(1) --chains $(SCAN_CHAINS) --cells $(CELL_MODELS) \
	--models $(MACRO_MODELS) --bench tb/rle_scan_shift_tb.sv --out $(2) > $(2)/chains.log 2>&1; \
	status=$$?; cat $(2)/chains.log; test $$status -eq 0
$(call SIM_RUN,$(2)/files.f,rle_scan_shift_tb,$(2)/sim.log,gate); echo $$? > $(2)/status; \
	grep -E '^(chain|scan-shift)|FAIL' $(2)/sim.log || tail -n 20 $(2)/sim.log
endef

# shift through every chain of the stitched netlist
$(NETLIST_CHECKS)/scan_shift/pass: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/rle_scan_shift_tb.sv scripts/scan_shift.py \
		$(MACRO_MODELS) $(SIM_TOOL_FILES)
	$(call SCAN_SHIFT_RUN,$<,$(@D))
	@test "$$(cat $(@D)/status)" = 0 && grep -q '^scan-shift: PASS' $(@D)/sim.log || \
		{ echo "scan-shift: FAIL, see $(@D)/sim.log"; exit 1; }
	@touch $@

scan-shift: $(NETLIST_CHECKS)/scan_shift/pass

# $(call SCAN_SHIFT_BROKEN,case,break options,failed chains,chains that still pass)
define SCAN_SHIFT_BROKEN
python3 scripts/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) $(2) \
	--out $(NETLIST_CHECKS)/scan_shift_test/$(1).v
$(call SCAN_SHIFT_RUN,$(NETLIST_CHECKS)/scan_shift_test/$(1).v,$(NETLIST_CHECKS)/scan_shift_test/$(1))
@if [ "$$(cat $(NETLIST_CHECKS)/scan_shift_test/$(1)/status)" = 0 ]; then \
	echo "scan-shift-test: FAIL: the check passed the $(1) netlist"; exit 1; fi
@grep -q -x -F 'scan-shift: FAIL: chains $(3)' \
	$(NETLIST_CHECKS)/scan_shift_test/$(1)/sim.log && \
	test "$$(grep -c -E '^chain +[0-9]+: .*PASS$$$$' $(NETLIST_CHECKS)/scan_shift_test/$(1)/sim.log)" = $(4) || \
	{ echo "scan-shift-test: FAIL: the $(1) netlist did not fail on chains $(3) alone"; exit 1; }
endef

# The shift check must fail on copies of the netlist with one link cut and with two links
# swapped, and name the broken chains alone.
scan-shift-test: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/rle_scan_shift_tb.sv scripts/scan_shift.py scripts/break_chain.py \
		$(MACRO_MODELS) $(SIM_TOOL_FILES)
	@rm -rf $(NETLIST_CHECKS)/scan_shift_test && mkdir -p $(NETLIST_CHECKS)/scan_shift_test
	$(call SCAN_SHIFT_BROKEN,cut,--mode cut --chain 5,5,15)
	$(call SCAN_SHIFT_BROKEN,swap,--mode swap --chain 3 --with-chain 12,3 12,14)
	@echo "scan-shift-test: PASS (the check rejects the cut chain 5 and the swapped chains 3 and 12 as expected)"

# known control outputs after reset
# $(call XCHECK_RUN,file list,log,gate)
define XCHECK_RUN
$(call SIM_RUN,$(1),rle_xcheck_tb,$(2),$(3)); echo $$? > $(2).status; \
	grep -E '^xcheck|FAIL' $(2) || tail -n 20 $(2)
endef

# The bench instantiates rle_slice with its default LANES, which must be the built one.
$(CHECKS)/rtl/xcheck.pass: $(RTL_FILES) $(MACRO_MODELS) tb/rle_xcheck_tb.sv $(SIM_TOOL_FILES)
	@grep -q -x -F 'module $(TOP) #(parameter int LANES = $(LANES)) (' $(filter %/$(TOP).sv,$(RTL_FILES)) || \
		{ echo "xcheck: FAIL: the top read does not default to LANES = $(LANES)"; exit 1; }
	@rm -f $@ && mkdir -p $(@D)
	@printf '%s\n' $(abspath tb/rle_xcheck_tb.sv $(RTL_FILES) $(MACRO_MODELS) $(RTL_CELL_MODELS)) > $(@D)/xcheck.f
	$(call XCHECK_RUN,$(@D)/xcheck.f,$(@D)/xcheck.log)
	@test "$$(cat $(@D)/xcheck.log.status)" = 0 && grep -q '^xcheck: PASS' $(@D)/xcheck.log || \
		{ echo "xcheck: FAIL on the RTL, see $(@D)/xcheck.log"; exit 1; }
	@touch $@

$(NETLIST_CHECKS)/xcheck/netlist.pass: $(SCAN_NETLIST) tb/rle_xcheck_tb.sv scripts/scan_shift.py $(MACRO_MODELS) $(SIM_TOOL_FILES)
	@rm -rf $@ $(@D)/gate && mkdir -p $(@D)
	python3 scripts/scan_shift.py --netlist $< --cells $(CELL_MODELS) --models $(MACRO_MODELS) --out $(@D)/gate
	@printf '%s\n' $(abspath tb/rle_xcheck_tb.sv) '-f $(abspath $(@D)/gate/cells.f)' > $(@D)/netlist.f
	$(call XCHECK_RUN,$(@D)/netlist.f,$(@D)/netlist.log,gate)
	@test "$$(cat $(@D)/netlist.log.status)" = 0 && grep -q '^xcheck: PASS' $(@D)/netlist.log || \
		{ echo "xcheck: FAIL on $(SCAN_NETLIST), see $(@D)/netlist.log"; exit 1; }
	@touch $@

# known control outputs after a reset from an unknown start
# The power-up bench starts with both resets released, so every register is unknown and takes
# random requests before the first reset. A failed assertion in that time fails the run.
# $(call POWERUP_RUN,file list,log,gate)
define POWERUP_RUN
$(call SIM_RUN,$(1),rle_powerup_tb,$(2),$(3)); echo $$? > $(2).status; \
	grep -E -m 5 '$(SIM_ERROR)' $(2); grep -E '^powerup|FAIL' $(2) || tail -n 20 $(2)
endef

$(CHECKS)/rtl/powerup.pass: $(RTL_FILES) $(MACRO_MODELS) tb/rle_powerup_tb.sv $(SIM_TOOL_FILES)
	@grep -q -x -F 'module $(TOP) #(parameter int LANES = $(LANES)) (' $(filter %/$(TOP).sv,$(RTL_FILES)) || \
		{ echo "xcheck: FAIL: the top read does not default to LANES = $(LANES)"; exit 1; }
	@rm -f $@ && mkdir -p $(@D)
	@printf '%s\n' $(abspath tb/rle_powerup_tb.sv $(RTL_FILES) $(MACRO_MODELS) $(RTL_CELL_MODELS)) > $(@D)/powerup.f
	$(call POWERUP_RUN,$(@D)/powerup.f,$(@D)/powerup.log)
	@test "$$(cat $(@D)/powerup.log.status)" = 0 && grep -q '^powerup: PASS' $(@D)/powerup.log || \
		{ echo "xcheck: FAIL on the RTL from power-up, see $(@D)/powerup.log"; exit 1; }
	@touch $@

# The cell models' flops start unknown as the RTL's registers do.
$(NETLIST_CHECKS)/xcheck/powerup.pass: $(SCAN_NETLIST) tb/rle_powerup_tb.sv scripts/scan_shift.py $(MACRO_MODELS) $(SIM_TOOL_FILES)
	@rm -rf $@ $(@D)/powerup_gate && mkdir -p $(@D)
	python3 scripts/scan_shift.py --netlist $< --cells $(CELL_MODELS) --models $(MACRO_MODELS) --out $(@D)/powerup_gate
	@printf '%s\n' $(abspath tb/rle_powerup_tb.sv) '-f $(abspath $(@D)/powerup_gate/cells.f)' > $(@D)/powerup.f
	$(call POWERUP_RUN,$(@D)/powerup.f,$(@D)/powerup.log,gate)
	@test "$$(cat $(@D)/powerup.log.status)" = 0 && grep -q '^powerup: PASS' $(@D)/powerup.log || \
		{ echo "xcheck: FAIL on $(SCAN_NETLIST) from power-up, see $(@D)/powerup.log"; exit 1; }
	@touch $@

# Every run goes ahead even when one before it fails. xcheck-rtl serves the configurations
# without a placed netlist.
XCHECK_RTL_PASSES = $(CHECKS)/rtl/xcheck.pass $(CHECKS)/rtl/powerup.pass
XCHECK_NETLIST_PASSES = $(NETLIST_CHECKS)/xcheck/netlist.pass $(NETLIST_CHECKS)/xcheck/powerup.pass

xcheck xcheck-rtl:
	@status=0; \
	for pass in $(XCHECK_RTL_PASSES) $(if $(filter xcheck,$@),$(XCHECK_NETLIST_PASSES)); do \
		$(MAKE) --no-print-directory $$pass || status=1; \
	done; \
	exit $$status

# The reset check must fail on RTL whose bvalid flop has lost its reset, and name that output.
# The power-up run must fail on RTL whose input stripe flop has lost its reset, and name
# s_axis_tready. It is not given the bvalid fault, because its requests before the reset
# leave bvalid known and it passes that RTL.
XCHECK_TEST = $(CHECKS)/rtl/xcheck_test
XCHECK_BROKEN_RTL = $(addprefix $(XCHECK_TEST)/rtl/,$(notdir $(RTL_FILES)))
XCHECK_POWERUP_BROKEN_RTL = $(addprefix $(XCHECK_TEST)/powerup_rtl/,$(notdir $(RTL_FILES)))

xcheck-test: $(RTL_FILES) $(MACRO_MODELS) tb/rle_xcheck_tb.sv tb/rle_powerup_tb.sv $(SIM_TOOL_FILES)
	@rm -rf $(XCHECK_TEST) && mkdir -p $(XCHECK_TEST)/rtl
	@cp $(RTL_FILES) $(XCHECK_TEST)/rtl/
	sed -i "0,/s_axil_bvalid <= 1'b0;/{//d}" $(XCHECK_TEST)/rtl/rle_csr.sv
	@! cmp -s rtl/rle_csr.sv $(XCHECK_TEST)/rtl/rle_csr.sv || { echo "xcheck-test: FAIL: the patch changed nothing"; exit 1; }
	@printf '%s\n' $(abspath tb/rle_xcheck_tb.sv $(XCHECK_BROKEN_RTL) $(MACRO_MODELS) $(RTL_CELL_MODELS)) > $(XCHECK_TEST)/rtl.f
	$(call XCHECK_RUN,$(XCHECK_TEST)/rtl.f,$(XCHECK_TEST)/rtl.log)
	@if [ "$$(cat $(XCHECK_TEST)/rtl.log.status)" = 0 ]; then \
		echo "xcheck-test: FAIL: the check passed RTL without the bvalid reset"; exit 1; fi
	@grep -q -E '^xcheck: s_axil_bvalid unknown in [0-9]+ samples, first at cycle 5$$' $(XCHECK_TEST)/rtl.log && \
		grep -q '^xcheck: FAIL, [0-9]* unknown samples' $(XCHECK_TEST)/rtl.log || \
		{ echo "xcheck-test: FAIL: no unknown s_axil_bvalid reported"; exit 1; }
	@mkdir -p $(XCHECK_TEST)/powerup_rtl && cp $(RTL_FILES) $(XCHECK_TEST)/powerup_rtl/
	sed -i "0,/in_stripe_q <= 1'b0;/{//d}" $(XCHECK_TEST)/powerup_rtl/rle_in_stage.sv
	@! cmp -s rtl/rle_in_stage.sv $(XCHECK_TEST)/powerup_rtl/rle_in_stage.sv || { echo "xcheck-test: FAIL: the patch changed nothing"; exit 1; }
	@printf '%s\n' $(abspath tb/rle_powerup_tb.sv $(XCHECK_POWERUP_BROKEN_RTL) $(MACRO_MODELS) $(RTL_CELL_MODELS)) > $(XCHECK_TEST)/powerup.f
	$(call POWERUP_RUN,$(XCHECK_TEST)/powerup.f,$(XCHECK_TEST)/powerup.log)
	@if [ "$$(cat $(XCHECK_TEST)/powerup.log.status)" = 0 ]; then \
		echo "xcheck-test: FAIL: the power-up run passed RTL without the input stripe reset"; exit 1; fi
	@grep -q -E '^powerup: s_axis_tready unknown in [0-9]+ samples, first at cycle 60$$' $(XCHECK_TEST)/powerup.log && \
		grep -q '^powerup: FAIL, [0-9]* unknown samples' $(XCHECK_TEST)/powerup.log || \
		{ echo "xcheck-test: FAIL: no unknown s_axis_tready reported from power-up"; exit 1; }
	@echo "xcheck-test: PASS (the check rejects the RTL without the bvalid reset, and the power-up run the RTL without the input stripe reset, as expected)"

# The power-up run must fail on the queue-full register block of release 1.8, whose snapshot
# check was live before the first reset, with that assertion's report, and pass the released
# block. The wrapper of release 1.8 is left to rf-priority-test, since the core asks it for no
# write before the first reset in this run.
XCHECK_POWERUP_TEST = $(TESTS)/xcheck_powerup
XCHECK_POWERUP_PATCH = tests/cases/eco4_rtl_1_8.patch
XCHECK_POWERUP_FILES = $(filter-out %/rle_csr.sv,$(RTL_FILES)) $(MACRO_MODELS) $(RTL_CELL_MODELS)

# $(call XCHECK_POWERUP_SIM,run,register block)
define XCHECK_POWERUP_SIM
@printf '%s\n' $(abspath tb/rle_powerup_tb.sv $(2) $(XCHECK_POWERUP_FILES)) > $(XCHECK_POWERUP_TEST)/$(1).f
$(call POWERUP_RUN,$(XCHECK_POWERUP_TEST)/$(1).f,$(XCHECK_POWERUP_TEST)/$(1).log)
@grep -q '^powerup: [0-9]* cycles from an unknown start' $(XCHECK_POWERUP_TEST)/$(1).log || \
	{ echo "xcheck-powerup-test: FAIL: the $(1) simulation did not run, see $(XCHECK_POWERUP_TEST)/$(1).log"; exit 1; }
endef

xcheck-powerup-test: $(RTL_FILES) $(MACRO_MODELS) tb/rle_powerup_tb.sv rtl/rle_csr.sv $(ECO_RTL_PATCHES) \
		$(XCHECK_POWERUP_PATCH) $(SIM_TOOL_FILES)
	@test "$(MEMORY) $(ECO)" = "rf eco4" || { echo "xcheck-powerup-test: FAIL: the queue-full register block needs MEMORY=rf ECO=eco4"; exit 1; }
	@rm -rf $(XCHECK_POWERUP_TEST) && mkdir -p $(XCHECK_POWERUP_TEST)
	cp rtl/rle_csr.sv $(XCHECK_POWERUP_TEST)/rle_csr.sv
	for file in $(filter-out eco/eco4_rtl.patch,$(ECO_RTL_PATCHES)) $(XCHECK_POWERUP_PATCH); do \
		patch --quiet --output=- $(XCHECK_POWERUP_TEST)/rle_csr.sv $$file > $(XCHECK_POWERUP_TEST)/rle_csr.next && \
		mv $(XCHECK_POWERUP_TEST)/rle_csr.next $(XCHECK_POWERUP_TEST)/rle_csr.sv || exit 1; done
	@! cmp -s $(RTL_COPY)/rle_csr.sv $(XCHECK_POWERUP_TEST)/rle_csr.sv || \
		{ echo "xcheck-powerup-test: FAIL: $(XCHECK_POWERUP_PATCH) gives the released register block"; exit 1; }
	@grep -n -F 'assert (count_snapshot <= ' $(XCHECK_POWERUP_TEST)/rle_csr.sv | cut -d : -f 1 > $(XCHECK_POWERUP_TEST)/assert.line
	@test "$$(wc -l < $(XCHECK_POWERUP_TEST)/assert.line)" = 1 || \
		{ echo "xcheck-powerup-test: FAIL: no single snapshot check in the faulty register block"; exit 1; }
	$(call XCHECK_POWERUP_SIM,faulty,$(XCHECK_POWERUP_TEST)/rle_csr.sv)
	@test "$$(cat $(XCHECK_POWERUP_TEST)/faulty.log.status)" = 1 && \
		grep -q -E "$(call SIM_ASSERT_FAILED,rle_csr.sv,$$(cat $(XCHECK_POWERUP_TEST)/assert.line))" $(XCHECK_POWERUP_TEST)/faulty.log || \
		{ echo "xcheck-powerup-test: FAIL: the run did not fail on the snapshot check of the faulty register block"; exit 1; }
	$(call XCHECK_POWERUP_SIM,clean,$(RTL_COPY)/rle_csr.sv)
	@if grep -q -E "$(SIM_ERROR)" $(XCHECK_POWERUP_TEST)/clean.log; then \
		echo "xcheck-powerup-test: FAIL: the simulator reported an error with the released register block"; exit 1; fi
	@test "$$(cat $(XCHECK_POWERUP_TEST)/clean.log.status)" = 0 && grep -q '^powerup: PASS' $(XCHECK_POWERUP_TEST)/clean.log || \
		{ echo "xcheck-powerup-test: FAIL: the run with the released register block did not pass, see $(XCHECK_POWERUP_TEST)/clean.log"; exit 1; }
	@echo "xcheck-powerup-test: PASS (the power-up run fails on the snapshot check of the release 1.8 register block, and passes the released block)"

.PHONY: scan-shift scan-shift-test xcheck xcheck-rtl xcheck-test xcheck-powerup-test

# margin by class of path, one mode and corner a session, on what the sign-off run timed
# OpenROAD runs the script, as it runs the sign-off timing. The layout tool can't read the
# sign-off database, and from its DEF it timed the clock port drivers its own way, which put
# the worst hold at FF 10 ps away from the sign-off run's.
PATH_MODES ?= func shift
PATH_CORNERS ?= SS FF
SIGNOFF_TIMING = $(SIGNOFF_OUT)/$(NAME)/timing
PATH_CLASS_REPORTS = $(foreach mode,$(PATH_MODES),$(foreach corner,$(PATH_CORNERS),$(BUILD)/reports/path_classes_$(mode)_$(corner).rpt))

$(BUILD)/reports/path_classes_%.rpt: scripts/path_classes.tcl $(SIGNOFF_OUT)/$(NAME)/report.json
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	SIGNOFF_TIMING=$(SIGNOFF_TIMING) PATH_MODE=$(word 1,$(subst _, ,$*)) PATH_CORNER=$(word 2,$(subst _, ,$*)) PATH_REPORT=$@.tmp \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/path_classes.tcl > $(LAYOUT_LOGS)/path_classes_$*.log 2>&1; \
		status=$$?; grep -E '^path classes: [^,]*: ' $(LAYOUT_LOGS)/path_classes_$*.log; \
		test $$status -eq 0 || { tail -n 20 $(LAYOUT_LOGS)/path_classes_$*.log; exit 1; }
	@mv $@.tmp $@

path-classes: $(PATH_CLASS_REPORTS)

# The report must refuse a sign-off record whose worst hold it does not reproduce: a copy of
# the func FF record with every hold slack 1 ps higher.
PATH_CLASSES_TEST = $(TESTS)/path_classes

path-classes-test: scripts/path_classes.tcl $(SIGNOFF_OUT)/$(NAME)/report.json
	@rm -rf $(PATH_CLASSES_TEST) && mkdir -p $(PATH_CLASSES_TEST)/timing/func/FF
	@cp $(SIGNOFF_TIMING)/func/FF/sta.tcl $(PATH_CLASSES_TEST)/timing/func/FF/
	@awk -F '\t' -v OFS='\t' '$$1 == "slack" && $$2 == "min" { $$5 = sprintf("%.6f", $$5 + 0.001) } { print }' \
		$(SIGNOFF_TIMING)/func/FF/sta.tsv > $(PATH_CLASSES_TEST)/timing/func/FF/sta.tsv
	@if SIGNOFF_TIMING=$(PATH_CLASSES_TEST)/timing PATH_MODE=func PATH_CORNER=FF PATH_REPORT=$(PATH_CLASSES_TEST)/func_FF.rpt \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/path_classes.tcl > $(PATH_CLASSES_TEST)/func_FF.log 2>&1; then \
		echo "path-classes-test: FAIL: the report took hold slacks 1 ps off the timing"; exit 1; fi
	@grep -q -E "^path classes: FAIL: func FF: hold: worst [0-9.]+ ps differs from the sign-off run's [0-9.]+ ps$$" \
		$(PATH_CLASSES_TEST)/func_FF.log && ! grep -q 'FAIL: func FF: setup' $(PATH_CLASSES_TEST)/func_FF.log || \
		{ echo "path-classes-test: FAIL: no hold mismatch alone, see $(PATH_CLASSES_TEST)/func_FF.log"; exit 1; }
	@echo "path-classes-test: PASS (the report refuses hold slacks 1 ps off the sign-off run's as expected)"

.PHONY: path-classes path-classes-test

# IR drop with the memory power scaled by the clock, an estimate beside the sign-off figure
# Sign-off takes the memories' power from the specification's limits, stated at 800 MHz. This
# copy of the configuration scales it by the grade's clock and runs the power and drop checks.
ESTIMATES = $(BUILD_ROOT)/estimates
SCALED_NAME = $(NAME)-scaled
LIMITS_FILE = signoff/$(NAME).limits.toml
SCALED_LIMITS = $(ESTIMATES)/$(SCALED_NAME).limits.toml
SCALED_CONFIG = $(ESTIMATES)/$(SCALED_NAME).toml
MACRO_POWER_SCALE = $(shell awk 'BEGIN { printf "%.6f", 1250 / $(CLK_PERIOD_PS) }')

ir-estimate: $(SIGNOFF_CONFIG) $(LIMITS_FILE) $(BUILD)/6_final.def $(BUILD)/6_final.gds
	@mkdir -p $(ESTIMATES)
	awk -v scale=$(MACRO_POWER_SCALE) 'section == "[power.macro_mw]" && /^[a-z0-9_]+ = [0-9.]+/ { \
		printf "%s = %.4f\n", $$1, $$3 * scale; scaled++; next } /^\[/ { section = $$1 } { print } \
		END { if (scaled != 2) exit 1 }' $(LIMITS_FILE) > $(SCALED_LIMITS) || \
		{ echo "ir-estimate: FAIL: the limits do not list the two memories' power"; exit 1; }
	awk 'BEGIN { print "name = \"$(SCALED_NAME)\"" } /^\[/ { body = 1 } !body && /^name = / { next } \
		{ sub("$(LIMITS_FILE)", "$(SCALED_LIMITS)"); print }' $(SIGNOFF_CONFIG) > $(SCALED_CONFIG)
	@grep -q -F '$(SCALED_LIMITS)' $(SCALED_CONFIG) || { echo "ir-estimate: FAIL: the configuration includes no limits"; exit 1; }
	signoff run $(SCALED_CONFIG) -j $(THREADS) --only power,ir --out $(SIGNOFF_OUT)/$(SCALED_NAME)
	@python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
		print("ir-estimate: memory power x $(MACRO_POWER_SCALE): power %.1f mW, IR drop %.2f%% (%.1f mV)" % \
		(figures["power_mw"], figures["ir_drop_pct"], figures["ir_drop_mv"]))' $(SIGNOFF_OUT)/$(SCALED_NAME)/report.json

.PHONY: ir-estimate

# hold buffers by the endpoints they serve, and power by group and threshold voltage
$(BUILD)/reports/hold_buffers.txt: $(BUILD)/6_final.odb scripts/hold_buffers.tcl
	@mkdir -p $(@D)
	DATABASE=$< $(PNR) scripts/hold_buffers.tcl > $@.tmp 2>&1; \
		status=$$?; grep '^hold:' $@.tmp; test $$status -eq 0 && mv $@.tmp $@

$(BUILD)/reports/power_groups.tsv: $(BUILD)/6_final.odb scripts/power_groups.tcl $(LAYOUT_SETTINGS)
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	$(LAYOUT_ENV) DATABASE=$< POWER_GROUPS=$@.tmp $(PNR) scripts/power_groups.tcl > $(LAYOUT_LOGS)/power_groups.log 2>&1 || \
		{ tail -n 5 $(LAYOUT_LOGS)/power_groups.log; exit 1; }
	mv $@.tmp $@

# The sign-off run must have written its per-instance power first.
$(BUILD)/reports/power_breakdown.txt: $(BUILD)/reports/power_groups.tsv scripts/power_breakdown.py signoff/$(NAME).limits.toml
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/$(NAME) $< signoff/$(NAME).limits.toml > $@.tmp; \
		status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

hold-buffers: $(BUILD)/reports/hold_buffers.txt
power-breakdown: $(BUILD)/reports/power_breakdown.txt

# Both scripts must reject a missing database or sign-off run.
measure-test: scripts/hold_buffers.tcl scripts/power_breakdown.py
	@mkdir -p $(TESTS)
	@if DATABASE=$(TESTS)/none.odb $(PNR) scripts/hold_buffers.tcl > $(TESTS)/hold_none.log 2>&1; then \
		echo "measure-test: FAIL: hold_buffers.tcl passed a missing database"; exit 1; fi
	@grep -q -F 'hold: FAIL: no database' $(TESTS)/hold_none.log || { cat $(TESTS)/hold_none.log; exit 1; }
	@if python3 scripts/power_breakdown.py $(TESTS)/none $(TESTS)/none.tsv signoff/$(NAME).limits.toml \
		> $(TESTS)/power_none.log 2>&1; then echo "measure-test: FAIL: power_breakdown.py passed a missing run"; exit 1; fi
	@grep -q -F 'power: FAIL: cannot read' $(TESTS)/power_none.log || { cat $(TESTS)/power_none.log; exit 1; }
	@echo "measure-test: PASS (both scripts reject missing inputs)"

.PHONY: hold-buffers power-breakdown measure-test
