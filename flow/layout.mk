# layout from the synthesized netlist to placement
LAYOUT_LOGS = $(BUILD)/logs
LAYOUT_ENV = RESULTS_DIR=$(BUILD) FLOW_SDC=$(FLOW_SDC) DONT_USE_FILE=$(CELLS)/dont_use.txt GRADE=$(GRADE) LANES=$(LANES) MEMORY=$(MEMORY)
LAYOUT_SETTINGS = flow/settings.tcl $(CELLS)/dont_use.txt $(LAYOUT_SETTINGS_$(LANES)) $(LAYOUT_SETTINGS_$(MEMORY))
# the derivatives' own outline and floorplan settings
LAYOUT_SETTINGS_4 = flow/settings_x4.tcl
LAYOUT_SETTINGS_rf = flow/settings_rf.tcl
FLOORPLAN_SCRIPTS = flow/floorplan.tcl $(addprefix flow/,$(if $(filter rf,$(MEMORY)),macros_rf.tcl spare_clusters.tcl,macros.tcl)) flow/taps.tcl \
	flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
OPENROAD ?= openroad

# $(call LAYOUT_RUN,script,log name,extra environment)
# A timing warning means a constraint that matches nothing or does not apply, so it fails the stage.
define LAYOUT_RUN
@mkdir -p $(LAYOUT_LOGS)
$(LAYOUT_ENV) $(3) $(PNR) $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/$(2).log; exit 1; }
@! grep -E '^\[WARNING STA-' $(LAYOUT_LOGS)/$(2).log || { echo "$(2): constraint warnings above"; exit 1; }
endef

# floorplan: outline, macros, keep-out, taps, pins, scan flops, power grid
$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.txt &: $(BUILD)/1_synth.v $(CONSTRAINT_FILES) $(LAYOUT_SETTINGS) $(FLOORPLAN_SCRIPTS)
	$(call LAYOUT_RUN,flow/floorplan.tcl,2_floorplan)
	@grep -E '^(floorplan|taps|pins|scan):' $(LAYOUT_LOGS)/2_floorplan.log

floorplan: $(BUILD)/2_floorplan.odb

# global placement, scan stitching by place, then repair and legalization
$(BUILD)/3_1_place_global.odb: $(BUILD)/2_floorplan.odb $(LAYOUT_SETTINGS) flow/place.tcl
	$(call LAYOUT_RUN,flow/place.tcl,3_1_place_global,PLACE_STEP=global)

# An ECO configuration writes its chain list in its own stages.
ifeq ($(ECO),)
$(BUILD)/3_2_place_scan.odb $(BUILD)/scan_chains.txt &: $(BUILD)/3_1_place_global.odb $(LAYOUT_SETTINGS) flow/scan_stitch.tcl
	$(call LAYOUT_RUN,flow/scan_stitch.tcl,3_2_place_scan)
	@grep -E '^scan:' $(LAYOUT_LOGS)/3_2_place_scan.log
endif

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(BUILD)/3_2_place_scan.odb $(LAYOUT_SETTINGS) flow/place.tcl
	$(call LAYOUT_RUN,flow/place.tcl,3_place,PLACE_STEP=detail)
	@grep -E '^place:' $(LAYOUT_LOGS)/3_place.log

# picture of the placed design
$(BUILD)/3_place.png: $(BUILD)/3_place.def scripts/layout_image.tcl flow/settings.tcl
	$(LAYOUT_ENV) LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(LAYOUT_LOGS)/3_place_image.log 2>&1 || \
		{ tail -n 30 $(LAYOUT_LOGS)/3_place_image.log; exit 1; }
	@test -s $@ || { echo "layout image: $@ was not written"; exit 1; }

place: $(BUILD)/3_place.odb $(BUILD)/3_place.png

# floorplan and scan targets on the placed design
# An ECO configuration checks its final layout against the base's floorplan record.
FLOORPLAN_CHECK_DEF = $(if $(ECO),$(BUILD)/6_final.def,$(BUILD)/3_place.def)
FLOORPLAN_RECORD = $(if $(ECO),$(BASE_BUILD),$(BUILD))/2_floorplan.txt
$(BUILD)/check_floorplan.log: $(FLOORPLAN_CHECK_DEF) $(FLOORPLAN_RECORD) $(LAYOUT_SETTINGS) scripts/check_floorplan.tcl
	@mkdir -p $(LAYOUT_LOGS)
	$(LAYOUT_ENV) CHECK_DEF=$(FLOORPLAN_CHECK_DEF) CHECK_RECORD=$(FLOORPLAN_RECORD) \
		$(PNR) scripts/check_floorplan.tcl > $@.tmp 2>&1; \
		status=$$?; grep -E '^(check|ok|FAIL)' $@.tmp; test $$status -eq 0 && mv $@.tmp $@

check-floorplan: $(BUILD)/check_floorplan.log

# The check must reject the committed bad floorplan, for each of its faults. The floorplan has
# the single-port window macros, so the register-file derivative checks it as the product.
check-floorplan-test: $(LAYOUT_SETTINGS) scripts/check_floorplan.tcl tests/cases/floorplan_bad.def tests/cases/floorplan_bad.txt
	@mkdir -p $(TESTS)
	@if $(LAYOUT_ENV) $(if $(filter rf,$(MEMORY)),MEMORY=ram) CHECK_DEF=tests/cases/floorplan_bad.def CHECK_RECORD=tests/cases/floorplan_bad.txt \
		$(PNR) scripts/check_floorplan.tcl > $(TESTS)/floorplan_bad.log 2>&1; then \
		echo "check-floorplan-test: FAIL: the check passed tests/cases/floorplan_bad.def"; exit 1; fi
	@for expected in 'FAIL: start utilization' 'FAIL: die aspect' 'FAIL: keep-out has no hard placement blockage' \
		'FAIL: keep-out has no routing blockage on M3' 'FAIL: row ROW_KEEPOUT enters the keep-out' \
		'FAIL: pin s_axis_tvalid is on the south edge' 'FAIL: pin m_axis_tlast is on the east edge above the keep-out' \
		'FAIL: u_window_ram_w0_l1.u_macro has its pins on the west' 'FAIL: 2 scan chains' \
		'FAIL: 1 flops are on no chain' 'FAIL: cell u_far' 'FAIL: signal layers M2-M8'; do \
		grep -q -F "$$expected" $(TESTS)/floorplan_bad.log || \
			{ echo "check-floorplan-test: FAIL: no '$$expected'"; cat $(TESTS)/floorplan_bad.log; exit 1; }; done
	@echo "check-floorplan-test: PASS (the check rejects tests/cases/floorplan_bad.def as expected)"

LAYOUT_TEST_TARGETS = place check-floorplan check-floorplan-test

.PHONY: floorplan place check-floorplan check-floorplan-test
-include flow/route.mk
-include flow/checks.mk
-include flow/spare_map.mk
