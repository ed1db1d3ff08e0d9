# functional ECO on the base configuration's routed database
# The base is built by make as released, under its own name, and the ECO starts from its
# repaired routed database.
ifneq ($(ECO),)
ECO_PREFIX = $(ECO)_
ECO_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
ECO_LIBERTY = $(filter-out %SEQ%,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*)))
ECO_ENV = BASE_RESULTS_DIR=$(BASE_BUILD) ECO_PATCH=$(BUILD)/eco/patch.txt ECO_PREFIX=$(ECO_PREFIX)

$(BASE_BUILD)/5_2_eco.odb $(BASE_BUILD)/netlists/5_2_eco.v $(BASE_BUILD)/scan_chains.txt $(BASE_BUILD)/6_final.def \
		$(BASE_BUILD)/2_floorplan.txt: FORCE
	@$(MAKE) --no-print-directory $@ ECO=

# the netlist patch, from the changed RTL's synthesis against the routed base
$(BUILD)/eco/patch.txt: $(BUILD)/1_synth.v $(BASE_BUILD)/netlists/5_2_eco.v flow/eco_patch.py
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	python3 flow/eco_patch.py --reference $(BUILD)/1_synth.v --base $(BASE_BUILD)/netlists/5_2_eco.v \
		--lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX) --out $@.tmp > $(LAYOUT_LOGS)/eco_patch.log 2>&1; \
		status=$$?; grep '^eco patch' $(LAYOUT_LOGS)/eco_patch.log | cut -c 1-300; test $$status -eq 0 && mv $@.tmp $@

# new cells placed, clocked, stitched and routed, then setup and hold repaired on extracted wires
$(BUILD)/5_1_patch.odb $(BUILD)/5_1_patch.spef $(BUILD)/scan_chains.txt &: $(BUILD)/eco/patch.txt $(BASE_BUILD)/5_2_eco.odb \
		$(BASE_BUILD)/scan_chains.txt $(CONSTRAINT_FILES) $(LAYOUT_SETTINGS) flow/function_eco.tcl
	$(call ROUTE_RUN,flow/function_eco.tcl,5_1_patch,ECO_STEP=patch $(ECO_ENV))
	@grep -E '^function eco:' $(LAYOUT_LOGS)/5_1_patch.log

$(BUILD)/5_2_eco.odb $(BUILD)/5_2_eco.spef &: $(BUILD)/5_1_patch.odb $(BUILD)/stamps/repair.sha $(CONSTRAINT_FILES) \
		$(LAYOUT_SETTINGS) flow/function_eco.tcl
	$(call ROUTE_RUN,flow/function_eco.tcl,5_2_eco,ECO_STEP=repair $(ECO_ENV) $(REPAIR_ENV))
	@grep -E '^function eco:' $(LAYOUT_LOGS)/5_2_eco.log

eco: $(BUILD)/5_2_eco.odb

# The list of frozen exceptions that the patch step writes must be the committed one.
$(BUILD)/check_except.log: $(BUILD)/5_1_patch.odb signoff/$(NAME).except.toml
	@cmp -s $(BUILD)/frozen_except.toml signoff/$(NAME).except.toml || \
		{ diff $(BUILD)/frozen_except.toml signoff/$(NAME).except.toml | head -n 10; \
		echo "check-except: FAIL: signoff/$(NAME).except.toml differs from the patch step's list"; exit 1; }
	@echo "check-except: PASS ($$(grep -c "^  '" signoff/$(NAME).except.toml) exceptions as committed)" | tee $@

check-except: $(BUILD)/check_except.log

# approved cells in the patched database
$(BUILD)/netlists/5_1_patch.v: $(BUILD)/5_1_patch.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl

$(BUILD)/check_cells.patch.log: $(BUILD)/netlists/5_1_patch.v $(CELLS)/approved.txt scripts/check_cells.tcl
	tclsh scripts/check_cells.tcl $(CELLS) $< $(TOP) 35 > $@.tmp 2>&1; \
		status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@
endif

.PHONY: check-except

.PHONY: eco
