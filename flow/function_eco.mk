# ECOs on released databases
# The base and each earlier ECO are built by make as released, each under its own name, and
# an ECO starts from the database of the one before it.
ifneq ($(ECO),)
ECO_PREFIX = $(ECO)_
ECO_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_LIBERTY = $(filter-out %SEQ%,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*)))
# new clock leaves by place in the configurations that a chip takes, in rows in rle_slice-eco1
ECO_LEAF_GROUPING = $(if $(filter $(NAME),$(CHIP_NAMES)),place,rows)
ECO_ENV = BASE_RESULTS_DIR=$(START_BUILD) ECO_PATCH=$(BUILD)/eco/patch.txt ECO_PREFIX=$(ECO_PREFIX) ECO_LEAF_GROUPING=$(ECO_LEAF_GROUPING)

# Configurations built side by side share the base and the earlier ECOs, so one build at a time
# makes each of their files, and a build that waited for the lock finds it made.
$(BASE_BUILD)/2_floorplan.txt $(BASE_BUILD)/views/$(TOP).lef $(if $(START_ECO),$(BASE_BUILD)/6_final.odb): FORCE
	@mkdir -p $(BASE_BUILD)
	@flock $(BASE_BUILD)/make.lock $(MAKE) --no-print-directory $@ ECO=

START_TARGETS = $(addprefix $(START_BUILD)/,5_2_eco.odb netlists/5_2_eco.v scan_chains.txt 1_synth.v \
	6_final.odb 6_final.def 6_final.v 6_final.spef)
$(START_TARGETS): FORCE
	@mkdir -p $(START_BUILD)
	@flock $(START_BUILD)/make.lock $(MAKE) --no-print-directory $@ ECO=$(START_ECO)
endif

# the functional ECO's own stages
ifeq ($(ECO),eco1)

# the netlist patch, from the changed RTL's synthesis against the routed base
$(BUILD)/eco/patch.txt: $(BUILD)/1_synth.v $(START_BUILD)/netlists/5_2_eco.v flow/eco_patch.py
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	python3 flow/eco_patch.py --reference $(BUILD)/1_synth.v --base $(START_BUILD)/netlists/5_2_eco.v \
		--lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX) --out $@.tmp > $(LAYOUT_LOGS)/eco_patch.log 2>&1; \
		status=$$?; grep '^eco patch' $(LAYOUT_LOGS)/eco_patch.log | cut -c 1-300; test $$status -eq 0 && mv $@.tmp $@

# new cells placed, clocked, stitched and routed, then setup and hold repaired on extracted wires
$(BUILD)/5_1_patch.odb $(BUILD)/5_1_patch.spef $(BUILD)/scan_chains.txt &: $(BUILD)/eco/patch.txt $(START_BUILD)/5_2_eco.odb \
		$(START_BUILD)/scan_chains.txt $(CONSTRAINT_FILES) $(LAYOUT_SETTINGS) flow/function_eco.tcl
	$(call ROUTE_RUN,flow/function_eco.tcl,5_1_patch,ECO_STEP=patch $(ECO_ENV))
	@grep -E '^function eco:' $(LAYOUT_LOGS)/5_1_patch.log

# At 900 MHz the repair judges on the patched layout's wires as the open extractor reads them,
# with the via resistances of the kit's RC settings (flow/extract_open.tcl), which is how
# sign-off reads them. The layout tool's own extraction reads some of this ECO's paths into the
# length queue over 20 ps faster, above the repair's margin where sign-off finds them under it.
ECO_REPAIR_SPEF = $(if $(filter $(NAME),rle_slice-900-eco1),$(BUILD)/5_1_patch.open.spef)

$(BUILD)/5_1_patch.def: $(BUILD)/5_1_patch.odb flow/write_def.tcl
	$(call ROUTE_RUN,flow/write_def.tcl,5_1_patch_def,DEF_DB=$(BUILD)/5_1_patch.odb DEF_FILE=$@)

$(BUILD)/5_1_patch.open.spef: $(BUILD)/5_1_patch.def $(LAYOUT_SETTINGS) flow/extract_open.tcl
	@mkdir -p $(LAYOUT_LOGS)
	$(LAYOUT_ENV) EXTRACT_DEF=$(BUILD)/5_1_patch.def EXTRACT_SPEF=$@.tmp $(OPENROAD) -no_init -no_splash -threads 1 \
		-exit flow/extract_open.tcl > $(LAYOUT_LOGS)/5_1_patch_extract.log 2>&1 || \
		{ tail -n 30 $(LAYOUT_LOGS)/5_1_patch_extract.log; exit 1; }
	@grep -E '^extract:' $(LAYOUT_LOGS)/5_1_patch_extract.log
	@mv $@.tmp $@

$(BUILD)/5_2_eco.odb $(BUILD)/5_2_eco.spef &: $(BUILD)/5_1_patch.odb $(BUILD)/stamps/repair.sha $(CONSTRAINT_FILES) \
		$(LAYOUT_SETTINGS) flow/function_eco.tcl $(ECO_REPAIR_SPEF)
	$(call ROUTE_RUN,flow/function_eco.tcl,5_2_eco,ECO_STEP=repair $(ECO_ENV) $(REPAIR_ENV) ECO_REPAIR_SPEF=$(ECO_REPAIR_SPEF))
	@grep -E '^function eco:' $(LAYOUT_LOGS)/5_2_eco.log

eco: $(BUILD)/5_2_eco.odb

# The list of frozen exceptions that the patch step writes must be the committed one.
$(BUILD)/check_except.log: $(BUILD)/5_1_patch.odb signoff/$(NAME).except.toml
	@cmp -s $(BUILD)/frozen_except.toml signoff/$(NAME).except.toml || \
		{ diff $(BUILD)/frozen_except.toml signoff/$(NAME).except.toml | head -n 10; \
		echo "check-except: FAIL: signoff/$(NAME).except.toml differs from the patch step's list"; exit 1; }
	@echo "check-except: PASS ($$(grep -c "^  '" signoff/$(NAME).except.toml) exceptions as committed)" | tee $@

check-except: $(BUILD)/check_except.log
endif

ifneq ($(ECO),)

# The ECO's abstract must be the base's: same outline, pins and obstructions, line for line
# with the pin records in name order.
# $(call ABSTRACT_COMPARE,ECO abstract,base abstract)
define ABSTRACT_COMPARE
mkdir -p $(TESTS) && python3 scripts/abstract_pins_sorted.py $(1) $(TESTS)/abstract_eco.lef && \
python3 scripts/abstract_pins_sorted.py $(2) $(TESTS)/abstract_base.lef && \
{ cmp -s $(TESTS)/abstract_eco.lef $(TESTS)/abstract_base.lef || { diff $(TESTS)/abstract_eco.lef $(TESTS)/abstract_base.lef | head -n 6; \
echo "check-abstract: FAIL: $(1) differs from $(2)"; exit 1; }; }
endef

$(BUILD)/check_abstract.log: $(VIEWS)/$(TOP).lef $(BASE_BUILD)/views/$(TOP).lef scripts/abstract_pins_sorted.py
	@$(call ABSTRACT_COMPARE,$(VIEWS)/$(TOP).lef,$(BASE_BUILD)/views/$(TOP).lef)
	@echo "check-abstract: PASS ($(VIEWS)/$(TOP).lef equals the base's)" | tee $@

check-abstract: $(BUILD)/check_abstract.log

# The comparison must fail on a copy of the abstract with one pin moved by one grid step, and on
# one cut off inside a pin record.
check-abstract-test: $(VIEWS)/$(TOP).lef scripts/abstract_pins_sorted.py
	@mkdir -p $(TESTS)
	awk '!done && /RECT/ { $$2 = sprintf("%.3f", $$2 + 0.001); done = 1 } { print }' $< > $(TESTS)/abstract_moved.lef
	@if ( $(call ABSTRACT_COMPARE,$(TESTS)/abstract_moved.lef,$<) ) > $(TESTS)/abstract_moved.log 2>&1; then \
		echo "check-abstract-test: FAIL: the comparison passed a moved pin"; exit 1; fi
	@grep -q -F 'check-abstract: FAIL' $(TESTS)/abstract_moved.log || { cat $(TESTS)/abstract_moved.log; exit 1; }
	awk '/^ *PIN / { pins++ } pins == 2 && /^ *END / { exit } { print }' $< > $(TESTS)/abstract_cut.lef
	@if ( $(call ABSTRACT_COMPARE,$(TESTS)/abstract_cut.lef,$<) ) > $(TESTS)/abstract_cut.log 2>&1; then \
		echo "check-abstract-test: FAIL: the comparison passed an abstract cut inside a pin"; exit 1; fi
	@grep -q -F 'has no END' $(TESTS)/abstract_cut.log || { cat $(TESTS)/abstract_cut.log; exit 1; }
	@echo "check-abstract-test: PASS (the comparison rejects an abstract with a moved pin and one cut inside a pin as expected)"

# approved cells in the patched database
$(BUILD)/netlists/5_1_patch.v: $(BUILD)/5_1_patch.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl

$(BUILD)/check_cells.patch.log: $(BUILD)/netlists/5_1_patch.v $(CELLS)/approved.txt scripts/check_cells.tcl
	tclsh scripts/check_cells.tcl $(CELLS) $< $(TOP) 35 > $@.tmp 2>&1; \
		status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@
endif

.PHONY: check-except check-abstract check-abstract-test

.PHONY: eco

# the spare cells and the metal-only change
-include flow/spare_eco.mk
-include flow/metal_eco.mk
-include flow/spare_reach.mk

# cost at SS of a spare gate put into a clk path, and the clk endpoints that cannot take one
ifneq ($(filter eco2 eco3,$(ECO))$(filter rf,$(MEMORY)),)
$(BUILD)/reports/spare_cost.rpt: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(CONSTRAINT_FILES) $(LAYOUT_SETTINGS) \
		scripts/spare_cost.tcl
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	$(LAYOUT_ENV) SPARE_COST_REPORT=$@.tmp $(PNR) scripts/spare_cost.tcl > $(LAYOUT_LOGS)/spare_cost.log 2>&1 || \
		{ tail -n 5 $(LAYOUT_LOGS)/spare_cost.log; exit 1; }
	@mv $@.tmp $@
	@head -n 2 $@

spare-cost: $(BUILD)/reports/spare_cost.rpt

# The measurement must fail on a database without spares: the base's, or for the derivative,
# which has no spareless base, its own with the spares looked for under another prefix.
SPARE_COST_BAD = $(if $(filter rf,$(MEMORY)),$(BUILD),$(BASE_BUILD))
SPARE_COST_BAD_ENV = $(if $(filter rf,$(MEMORY)),SPARE_COST_PREFIX=absent_)
spare-cost-test: $(SPARE_COST_BAD)/6_final.odb $(SPARE_COST_BAD)/6_final.spef scripts/spare_cost.tcl
	@mkdir -p $(TESTS)
	@if $(LAYOUT_ENV) RESULTS_DIR=$(SPARE_COST_BAD) $(SPARE_COST_BAD_ENV) SPARE_COST_REPORT=$(TESTS)/spare_cost_start.rpt \
		$(PNR) scripts/spare_cost.tcl > $(TESTS)/spare_cost_start.log 2>&1; then \
		echo "spare-cost-test: FAIL: the measurement ran on $(SPARE_COST_BAD) without spares"; exit 1; fi
	@grep -q -F 'spare cost: FAIL: no unused spare NAND2' $(TESTS)/spare_cost_start.log || \
		{ tail -n 5 $(TESTS)/spare_cost_start.log; exit 1; }
	@echo "spare-cost-test: PASS (the measurement fails on a database without spares as expected)"
endif

.PHONY: spare-cost spare-cost-test
