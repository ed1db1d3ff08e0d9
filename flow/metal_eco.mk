# the metal-only ECO's own stages
ifneq ($(filter eco3 eco4,$(ECO)),)
include tools/spare_map.mk

SPARE_CELLS = $(foreach gate,INVx1 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 XOR2x1,$(gate)_ASAP7_75t_R)
METAL_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
METAL = $(BUILD)/eco/metal
METAL_ENV = BASE_RESULTS_DIR=$(START_BUILD) METAL_PATCH=$(METAL)_patch.txt

# $(call METAL_PATCH_RUN,command and arguments,log name)
define METAL_PATCH_RUN
@mkdir -p $(BUILD)/eco $(LAYOUT_LOGS)
python3 flow/metal_patch.py $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1; \
	status=$$?; grep '^metal eco' $(LAYOUT_LOGS)/$(2).log | cut -c 1-300; test $$status -eq 0
endef

# the netlist patch, from the changed RTL's synthesis against the start
$(BUILD)/eco/patch.txt: $(BUILD)/1_synth.v $(START_BUILD)/6_final.v flow/eco_patch.py
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	python3 flow/eco_patch.py --reference $(BUILD)/1_synth.v --base $(START_BUILD)/6_final.v \
		--lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX) --out $@.tmp > $(LAYOUT_LOGS)/eco_patch.log 2>&1; \
		status=$$?; grep '^eco patch' $(LAYOUT_LOGS)/eco_patch.log | cut -c 1-300; test $$status -eq 0 && mv $@.tmp $@

# corrections of the changed registers and the new register's next state, as a module
$(METAL)_logic.v $(METAL)_ports.txt &: $(BUILD)/eco/patch.txt $(BUILD)/1_synth.v $(START_BUILD)/6_final.v \
		flow/metal_patch.py flow/eco_patch.py
	$(call METAL_PATCH_RUN,logic --patch $(BUILD)/eco/patch.txt --reference $(BUILD)/1_synth.v \
		--base $(START_BUILD)/6_final.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
		--out $(METAL)_logic.v --ports $(METAL)_ports.txt,metal_logic)

# the module in spare gate types
$(METAL)_mapped.v: $(METAL)_logic.v $(SPARE_MAP_TOOL_FILES)
	$(call SPARE_MAP_RUN,$<,metal_patch,$@.tmp,$(SPARE_CELLS)) > $(LAYOUT_LOGS)/metal_map.log 2>&1 || \
		{ tail -n 30 $(LAYOUT_LOGS)/metal_map.log; exit 1; }
	mv $@.tmp $@

# each gate and the new register on a free spare nearby
$(METAL)_patch.txt: $(METAL)_mapped.v $(METAL)_ports.txt $(BUILD)/eco/patch.txt $(START_BUILD)/6_final.v \
		$(START_BUILD)/6_final.def flow/metal_patch.py
	$(call METAL_PATCH_RUN,assign --patch $(BUILD)/eco/patch.txt --mapped $(METAL)_mapped.v --ports $(METAL)_ports.txt \
		--base $(START_BUILD)/6_final.v --def $(START_BUILD)/6_final.def --lef $(ECO_LEFS) \
		--prefix $(ECO_PREFIX) --out $@.tmp,metal_assign)
	mv $@.tmp $@

# The changed nets are routed in a copy of the layout in which every other net is held as a
# special net, and their wiring is then spliced into the patched layout.
$(METAL)_patched.def $(METAL)_changed.txt &: $(METAL)_patch.txt $(START_BUILD)/6_final.odb $(LAYOUT_SETTINGS) \
		flow/metal_eco.tcl
	$(call ROUTE_RUN,flow/metal_eco.tcl,5_2_eco_patch,METAL_STEP=patch $(METAL_ENV))
	@grep -E '^metal eco:' $(LAYOUT_LOGS)/5_2_eco_patch.log

$(METAL)_held.def: $(METAL)_patched.def $(METAL)_changed.txt flow/metal_patch.py
	$(call METAL_PATCH_RUN,hold --def $(METAL)_patched.def --changed $(METAL)_changed.txt --tech $(METAL_TECH_LEF) \
		--out $@.tmp,metal_hold)
	mv $@.tmp $@

$(METAL)_routed.def: $(METAL)_held.def $(LAYOUT_SETTINGS) flow/metal_eco.tcl
	$(call ROUTE_RUN,flow/metal_eco.tcl,5_2_eco_route,METAL_STEP=route)
	@grep -E '^metal eco:' $(LAYOUT_LOGS)/5_2_eco_route.log

$(METAL)_spliced.def: $(METAL)_routed.def $(METAL)_patched.def $(METAL)_changed.txt $(START_BUILD)/6_final.def \
		flow/metal_patch.py
	$(call METAL_PATCH_RUN,splice --def $(METAL)_patched.def --routed $(METAL)_routed.def \
		--changed $(METAL)_changed.txt --start $(START_BUILD)/6_final.def --out $@.tmp,metal_splice)
	mv $@.tmp $@

# the spliced layout, checked and timed on extracted wires
$(BUILD)/5_2_eco.odb $(BUILD)/5_2_eco.spef &: $(METAL)_spliced.def $(METAL)_patch.txt $(CONSTRAINT_FILES) \
		$(LAYOUT_SETTINGS) flow/metal_eco.tcl
	$(call ROUTE_RUN,flow/metal_eco.tcl,5_2_eco,METAL_STEP=time $(METAL_ENV))
	@grep -E '^metal eco:' $(LAYOUT_LOGS)/5_2_eco.log

# the scan chains are the start's
$(BUILD)/scan_chains.txt: $(START_BUILD)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

eco: $(BUILD)/5_2_eco.odb $(BUILD)/scan_chains.txt

# The splice must refuse a start in which one cell lies one site away.
metal-splice-test: $(METAL)_routed.def $(METAL)_patched.def $(METAL)_changed.txt $(START_BUILD)/6_final.def
	@mkdir -p $(TESTS)
	awk '!done && /^ *- .* \+ PLACED \( [0-9]+ / { match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
		$$0 = substr($$0, 1, RSTART + 8) (x + 54) substr($$0, RSTART + RLENGTH); done = 1 } { print }' \
		$(START_BUILD)/6_final.def > $(TESTS)/metal_moved.def
	@if python3 flow/metal_patch.py splice --def $(METAL)_patched.def --routed $(METAL)_routed.def \
		--changed $(METAL)_changed.txt --start $(TESTS)/metal_moved.def --out $(TESTS)/metal_moved_spliced.def \
		> $(TESTS)/metal_moved.log 2>&1; then echo "metal-splice-test: FAIL: the splice took a moved cell"; exit 1; fi
	@grep -q -F 'metal eco: FAIL: the cells of' $(TESTS)/metal_moved.log || { cat $(TESTS)/metal_moved.log; exit 1; }
	@echo "metal-splice-test: PASS (the splice refuses a start with a moved cell as expected)"

.PHONY: metal-splice-test
endif
