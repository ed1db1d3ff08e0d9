# spare cells on the released database of the start, as a base-layer revision
ifeq ($(ECO),eco2)
SPARE_PREFIX = spare_
SPARE_ENV = START_RESULTS_DIR=$(START_BUILD) ECO_PREFIX=$(ECO_PREFIX) SPARE_PREFIX=$(SPARE_PREFIX) SPARE_PLAN=$(BUILD)/eco/spare_plan.txt
SPARE_LEFS = $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# cluster sites from the start's fill, and each spare flop's chain link and clock leaf
$(BUILD)/eco/spare_plan.txt: $(START_BUILD)/6_final.def $(START_BUILD)/scan_chains.txt $(LAYOUT_SETTINGS) flow/spare_plan.py
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	python3 flow/spare_plan.py --def $(START_BUILD)/6_final.def --lef $(SPARE_LEFS) --chains $(START_BUILD)/scan_chains.txt \
		--settings $(filter %.tcl,$(LAYOUT_SETTINGS)) --prefix $(SPARE_PREFIX) \
		$(if $(START_ECO),--start-prefix $(START_ECO)_) --out $@.tmp > $(LAYOUT_LOGS)/spare_plan.log 2>&1; \
		status=$$?; grep '^spare plan' $(LAYOUT_LOGS)/spare_plan.log; test $$status -eq 0 && mv $@.tmp $@

# spare cells placed, tied, clocked, stitched and routed
$(BUILD)/5_1_patch.odb $(BUILD)/5_1_patch.spef $(BUILD)/scan_chains.txt &: $(BUILD)/eco/spare_plan.txt $(START_BUILD)/5_2_eco.odb \
		$(START_BUILD)/scan_chains.txt $(CONSTRAINT_FILES) $(LAYOUT_SETTINGS) flow/spare_eco.tcl
	$(call ROUTE_RUN,flow/spare_eco.tcl,5_1_patch,SPARE_STEP=place $(SPARE_ENV))
	@grep -E '^spare eco:' $(LAYOUT_LOGS)/5_1_patch.log

# hold on the spare flops' links, and setup by sizing start cells in place, on extracted wires
$(BUILD)/5_2_eco.odb $(BUILD)/5_2_eco.spef $(BUILD)/frozen_except.toml &: $(BUILD)/5_1_patch.odb $(BUILD)/stamps/repair.sha \
		$(CONSTRAINT_FILES) $(LAYOUT_SETTINGS) flow/spare_eco.tcl
	$(call ROUTE_RUN,flow/spare_eco.tcl,5_2_eco,SPARE_STEP=repair $(SPARE_ENV) $(REPAIR_ENV))
	@grep -E '^spare eco:' $(LAYOUT_LOGS)/5_2_eco.log

eco: $(BUILD)/5_2_eco.odb

# The list of frozen exceptions that the repair step writes must be the committed one.
$(BUILD)/check_except.log: $(BUILD)/frozen_except.toml signoff/$(NAME).except.toml
	@cmp -s $(BUILD)/frozen_except.toml signoff/$(NAME).except.toml || \
		{ diff $(BUILD)/frozen_except.toml signoff/$(NAME).except.toml | head -n 10; \
		echo "check-except: FAIL: signoff/$(NAME).except.toml differs from the spare step's list"; exit 1; }
	@echo "check-except: PASS ($$(grep -c "^  '" signoff/$(NAME).except.toml) exceptions as committed)" | tee $@

check-except: $(BUILD)/check_except.log
endif
