# layout from placement to the hand-off views
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit has no layout for either memory, so they stay empty cells in the GDS.
GDS_EMPTY_CELLS = $(MACROS)

# $(call ROUTE_RUN,script,log name,extra environment)
# As LAYOUT_RUN, for the steps that load the SS and FF corners together. Two warnings of
# that loading are expected and let through: the memories' typical-only views are read
# once a corner (STA-1140), and the kit's FF RVT library lacks four XOR and XNOR arcs that
# the SS one has (STA-1122).
define ROUTE_RUN
@mkdir -p $(LAYOUT_LOGS)
$(LAYOUT_ENV) $(3) $(PNR) $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/$(2).log; exit 1; }
@! grep -E '^\[WARNING STA-' $(LAYOUT_LOGS)/$(2).log | \
	grep -v -E 'STA-1140\] .*/(fakeram7_128x64|fakeregfile_128x64|fakeregfile_64x64)\.lib|STA-1122\] asap7sc7p5t_SIMPLE_RVT_FF_nldm_[0-9]+/X(N)?OR2x[12]_ASAP7_75t_R ' || \
	{ echo "$(2): constraint warnings above"; exit 1; }
endef

# clock trees, then timing and hold repair against the built trees
# CTS_ARGS holds the tree builder's own options and is set with the tools.
CTS_ARGS ?=
$(BUILD)/stamps/cts.sha: STAMP_FILES = flow/cts.tcl
$(BUILD)/stamps/cts.sha: STAMP_TEXT = cts_args=$(CTS_ARGS)

$(BUILD)/4_1_cts.odb: $(BUILD)/3_place.odb $(BUILD)/stamps/cts.sha $(CONSTRAINT_FILES) $(LAYOUT_SETTINGS) flow/cts.tcl
	$(call ROUTE_RUN,flow/cts.tcl,4_1_cts,CTS_ARGS="$(CTS_ARGS)")
	@grep -E '^cts:' $(LAYOUT_LOGS)/4_1_cts.log

$(BUILD)/4_cts.odb: $(BUILD)/4_1_cts.odb $(CONSTRAINT_FILES) $(LAYOUT_SETTINGS) flow/cts_repair.tcl
	$(call ROUTE_RUN,flow/cts_repair.tcl,4_cts)
	@grep -E '^cts:' $(LAYOUT_LOGS)/4_cts.log

cts: $(BUILD)/4_cts.odb

# HOLD_REPAIR_ARGS and ECO_REPAIR_ARGS hold the router's own repair options and are set with
# the tools.
HOLD_REPAIR_ARGS ?=
ECO_REPAIR_ARGS ?=
REPAIR_ENV = HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)"
$(BUILD)/stamps/repair.sha: STAMP_FILES = flow/global_route.tcl flow/eco.tcl
$(BUILD)/stamps/repair.sha: STAMP_TEXT = hold=$(HOLD_REPAIR_ARGS) eco=$(ECO_REPAIR_ARGS)

# global route with repair, then detailed route
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(BUILD)/stamps/repair.sha $(CONSTRAINT_FILES) $(LAYOUT_SETTINGS) \
		flow/global_route.tcl
	$(call ROUTE_RUN,flow/global_route.tcl,5_1_grt,$(REPAIR_ENV))
	@grep -E '^grt:|GRT-9010|GRT-9011' $(LAYOUT_LOGS)/5_1_grt.log

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(CONSTRAINT_FILES) $(LAYOUT_SETTINGS) flow/detailed_route.tcl
	$(call ROUTE_RUN,flow/detailed_route.tcl,5_route)
	@grep -E '^route:' $(LAYOUT_LOGS)/5_route.log

route: $(BUILD)/5_route.odb

# setup and hold repair and power recovery on the extracted routes, a routed ECO
# An ECO configuration makes this database by its own stages instead.
ifeq ($(ECO),)
$(BUILD)/5_2_eco.odb $(BUILD)/5_2_eco.spef &: $(BUILD)/5_route.odb $(BUILD)/stamps/repair.sha $(CONSTRAINT_FILES) \
		$(LAYOUT_SETTINGS) flow/eco.tcl
	$(call ROUTE_RUN,flow/eco.tcl,5_2_eco,$(REPAIR_ENV))
	@grep -E '^eco:' $(LAYOUT_LOGS)/5_2_eco.log
endif

# fill, final database, netlist and parasitics
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/5_2_eco.odb \
		$(CONSTRAINT_FILES) $(LAYOUT_SETTINGS) flow/finish.tcl
	$(call ROUTE_RUN,flow/finish.tcl,6_final)
	@grep -E '^finish:' $(LAYOUT_LOGS)/6_final.log

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds.py
	@mkdir -p $(LAYOUT_LOGS)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd top=$(TOP) \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
		-rd gds_files="$(GDS_CELLS)" -rd allow_empty="$(GDS_EMPTY_CELLS)" \
		> $(LAYOUT_LOGS)/6_final_gds.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/6_final_gds.log; exit 1; }
	@grep -E '^gds:' $(LAYOUT_LOGS)/6_final_gds.log

final: $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_final.png

# approved cells and SLVT share of the final netlist
$(BUILD)/check_cells.final.log: $(BUILD)/6_final.v $(CELLS)/approved.txt scripts/check_cells.tcl
	tclsh scripts/check_cells.tcl $(CELLS) $< $(TOP) 35 > $@.tmp 2>&1; \
		status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

# the same on the repaired database
$(BUILD)/netlists/5_2_eco.v: $(BUILD)/5_2_eco.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl

$(BUILD)/check_cells.eco.log: $(BUILD)/netlists/5_2_eco.v $(CELLS)/approved.txt scripts/check_cells.tcl
	tclsh scripts/check_cells.tcl $(CELLS) $< $(TOP) 35 > $@.tmp 2>&1; \
		status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

# hand-off views, under their hand-off names
VIEWS = $(BUILD)/views
VIEW_MODES = func shift
VIEW_CORNERS = ss ff
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEW_SDCS) $(VIEW_LIBS) \
	$(VIEWS)/$(TOP)_scan_chains.txt

VIEW_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# the abstract with its keep-out opened up to M4
$(VIEWS)/$(TOP).lef: $(BUILD)/6_final.odb $(LAYOUT_SETTINGS) flow/views.tcl flow/views.py
	$(call LAYOUT_RUN,flow/views.tcl,6_views_lef,VIEW=lef)
	python3 flow/views.py abstract --tech $(VIEW_TECH_LEF) --settings flow/settings.tcl \
		--keepout $(BUILD)/reports/abstract_keepout.rpt $(BUILD)/6_abstract.lef $@

$(VIEWS)/$(TOP)_%.sdc: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(CONSTRAINT_FILES) $(LAYOUT_SETTINGS) flow/views.tcl
	$(call ROUTE_RUN,flow/views.tcl,6_views_$*_sdc,VIEW=sdc VIEW_MODE=$*)

# one corner a session; the mode and corner come from the name (func_ss)
# The clock-to-output and clock tree arcs are then derated as the mode's hand-off constraints say.
$(VIEWS)/$(TOP)_%.lib $(BUILD)/reports/views_%.rpt: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(CONSTRAINT_FILES) \
		$(LAYOUT_SETTINGS) flow/views.tcl flow/views.py $(VIEW_SDCS)
	$(call LAYOUT_RUN,flow/views.tcl,6_views_$*,VIEW=$(lastword $(subst _, ,$*)) VIEW_MODE=$(firstword $(subst _, ,$*)))
	python3 flow/views.py derate --sdc $(VIEWS)/$(TOP)_$(firstword $(subst _, ,$*)).sdc $(BUILD)/6_model_$*.lib \
		$(VIEWS)/$(TOP)_$*.lib

$(VIEWS)/$(TOP)_scan_chains.txt: $(BUILD)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).%: $(BUILD)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEW_FILES) $(BUILD)/check_cells.final.log

# clock trees by clock and corner
$(BUILD)/reports/clock_%.rpt: $(BUILD)/%.odb $(CONSTRAINT_FILES) $(LAYOUT_SETTINGS) scripts/clock_report.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) CLOCK_STAGE=$* $(PNR) scripts/clock_report.tcl > $@ 2>&1 || { tail -n 30 $@; exit 1; }
	@grep -E '^clock: clk(_lite)? ' $@

# An ECO configuration's tree is the base's up to its new leaves, so it reports its final one.
CLOCK_REPORTS = $(if $(ECO),,$(BUILD)/reports/clock_4_cts.rpt) $(BUILD)/reports/clock_6_final.rpt
clock-report: $(CLOCK_REPORTS)

# picture of the routed design
$(BUILD)/6_final.png: $(BUILD)/6_final.def scripts/layout_image.tcl flow/settings.tcl
	$(LAYOUT_ENV) LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(LAYOUT_LOGS)/6_final_image.log 2>&1 || \
		{ tail -n 30 $(LAYOUT_LOGS)/6_final_image.log; exit 1; }
	@test -s $@ || { echo "layout image: $@ was not written"; exit 1; }

.PHONY: cts route final views clock-report

# keep-out of the routed design: no cell, no wire or via on M1 to M4
$(BUILD)/check_keepout.log: $(BUILD)/6_final.def scripts/check_keepout.py
	python3 scripts/check_keepout.py $< > $@.tmp 2>&1; \
		status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

check-keepout: $(BUILD)/check_keepout.log

# The check must reject the committed bad layout, for each of its faults.
check-keepout-test: scripts/check_keepout.py tests/cases/keepout_bad.def
	@mkdir -p $(TESTS)
	@if python3 scripts/check_keepout.py tests/cases/keepout_bad.def > $(TESTS)/keepout_bad.log 2>&1; then \
		echo "check-keepout-test: FAIL: the check passed tests/cases/keepout_bad.def"; exit 1; fi
	@for expected in 'FAIL: cell u_intruder is placed in the keep-out' 'FAIL: nets n_under has a M3 shape' \
		'FAIL: specialnets VDD has a M1 shape'; do \
		grep -q -F "$$expected" $(TESTS)/keepout_bad.log || \
			{ echo "check-keepout-test: FAIL: no '$$expected'"; cat $(TESTS)/keepout_bad.log; exit 1; }; done
	@if grep -q -F 'n_over' $(TESTS)/keepout_bad.log; then \
		echo "check-keepout-test: FAIL: a wire on M5 and M6 was taken for an intrusion"; exit 1; fi
	@echo "check-keepout-test: PASS (the check rejects tests/cases/keepout_bad.def as expected)"

.PHONY: check-keepout check-keepout-test

# hand-off views against each other, the frozen outline, the keep-out, the port budgets and
# the sign-off timing of a few outputs
PYTHON_EXE ?= python3
VIEW_REPORTS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/reports/views_$(mode)_$(corner).rpt))
VIEW_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
VIEW_SIGNOFF_TIMING ?= $(SIGNOFF_OUT)/$(NAME)/timing
# the configuration's own settings file follows the common one, as in the flow
VIEW_SETTINGS = flow/settings.tcl $(LAYOUT_SETTINGS_$(LANES)) $(if $(filter rf,$(MEMORY)),flow/settings_rf.tcl)
VIEW_SIGNOFF_PORTS = func:m_axis_tvalid func:m_axis_tdata[0] func:s_axis_tready func:s_axil_rdata[0] func:irq \
	shift:scan_out[0]

# A missing sign-off file is no make error but the check's own failure.
$(BUILD)/check_views.log: $(VIEW_FILES) $(VIEW_REPORTS) scripts/check_views.py $(VIEW_SETTINGS) \
		$(wildcard $(foreach file,sta.tsv setup.rpt hold.rpt,$(VIEW_SIGNOFF_TIMING)/*/*/$(file)))
	$(PYTHON_EXE) scripts/check_views.py --top $(TOP) $(foreach file,$(VIEW_SETTINGS),--settings $(file)) --tech $(VIEW_TECH) \
		--lef $(VIEWS)/$(TOP).lef --netlist $(VIEWS)/$(TOP).v --spef $(VIEWS)/$(TOP).spef --gds $(VIEWS)/$(TOP).gds \
		$(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(VIEWS)/$(TOP)_$(mode).sdc) \
		$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),--liberty $(mode):$(corner)=$(VIEWS)/$(TOP)_$(mode)_$(corner).lib \
			--latency $(mode):$(corner)=$(BUILD)/reports/views_$(mode)_$(corner).rpt)) \
		--signoff-timing $(VIEW_SIGNOFF_TIMING) $(foreach port,$(VIEW_SIGNOFF_PORTS),--signoff-port '$(port)') > $@.tmp 2>&1; \
		status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

check-views: $(BUILD)/check_views.log

# The check must reject the committed bad views, for each of their faults, a layout without pin
# labels, and sign-off timing that is missing or cut short. The bad views are timed at 1250 ps,
# whatever the grade.
VIEWS_TEST = $(TESTS)/views
VIEWS_BAD = --top views_bad --settings flow/settings.tcl --tech $(VIEW_TECH) --lef tests/cases/views_bad.lef \
	--netlist tests/cases/views_bad.v --liberty func:ss=tests/cases/views_bad_func_ss.lib \
	--latency func:ss=tests/cases/views_bad_func_ss.rpt --signoff-port func:m_axis_tvalid --signoff-port func:s_axis_tready

check-views-test: scripts/check_views.py flow/settings.tcl $(sort $(wildcard tests/cases/views_*))
	@rm -rf $(VIEWS_TEST) && mkdir -p $(VIEWS_TEST)
	$(PYTHON_EXE) scripts/check_views.py --write-gds tests/cases/views_bad.gds.txt $(VIEWS_TEST)/views_bad.gds
	$(PYTHON_EXE) scripts/check_views.py --write-gds tests/cases/views_unlabeled.gds.txt $(VIEWS_TEST)/views_unlabeled.gds
	@if CLK_PERIOD_PS=1250 $(PYTHON_EXE) scripts/check_views.py $(VIEWS_BAD) --gds $(VIEWS_TEST)/views_bad.gds \
		--sdc func=tests/cases/views_bad_func.sdc --liberty func:ff=tests/cases/views_bad_func_ff.lib \
		--latency func:ff=tests/cases/views_bad_func_ff.rpt --signoff-timing tests/cases/views_bad_timing \
		> $(VIEWS_TEST)/views_bad.log 2>&1; then \
		echo "check-views-test: FAIL: the check passed the bad views"; exit 1; fi
	@for expected in 'FAIL: LEF outline 195.966 x 120.000 um, not the frozen die 195.966 x 122.580 um' \
		'FAIL: LEF obstruction on RVTN enters the keep-out from (146.934, 81.540)' \
		'FAIL: LEF obstruction on V3 enters the keep-out from (146.934, 81.540)' \
		'FAIL: LEF obstruction on M4 enters the keep-out from (146.934, 81.540)' \
		'FAIL: LEF pin m_axis_tlast has a M4 shape in the keep-out from (146.934, 81.540)' \
		'FAIL: LEF obstructions on M7 leave part of the outline open' \
		'FAIL: LEF OVERLAP footprint is not the outline less the keep-out' \
		'FAIL: pin rst_n is output in the LEF and input in the netlist' \
		'FAIL: pin m_axis_tlast of the netlist is missing in the func ss Liberty' \
		'FAIL: pin m_axis_tready has no label in the GDS' 'FAIL: GDS label spare names no pin of the LEF' \
		'FAIL: GDS label s_axis_tready on M4 at (0.042, 48.012) is on no M4 shape of the LEF pin' \
		'FAIL: func: SDC input delay -max of rst_n is 500 ps on clk, the budget 450 ps on clk' \
		'FAIL: func ss: input s_axis_tvalid setup misses its budget by 130.0 ps' \
		'FAIL: func ss: output m_axis_tvalid hold misses its budget by 48.0 ps' \
		'FAIL: func ss: input s_axis_tdata[1] has no setup_rising arc' \
		"FAIL: func ss: mean register arrival of clk, early 165.0 and late 215.0 ps, lies outside the model's tree" \
		'FAIL: func ss: m_axis_tvalid late arc 400.0 ps is -7.0% from the sign-off 430.0 ps, over 2.5%' \
		'FAIL: cannot read the func ff Liberty: tests/cases/views_bad_func_ff.lib:7: unparsed line' \
		'FAIL: cannot read the func ff latency report'; do \
		grep -q -F "$$expected" $(VIEWS_TEST)/views_bad.log || \
			{ echo "check-views-test: FAIL: no '$$expected'"; cat $(VIEWS_TEST)/views_bad.log; exit 1; }; done
	@if grep -E '^FAIL: .*(s_axis_tdata\[0\]|scan_en|s_axis_tready (setup|hold|late)| on (M[1-35689]|V[4-8]) )' \
		$(VIEWS_TEST)/views_bad.log; then \
		echo "check-views-test: FAIL: a view that agrees was reported"; exit 1; fi
	@if env -u CLK_PERIOD_PS $(PYTHON_EXE) scripts/check_views.py $(VIEWS_BAD) --gds $(VIEWS_TEST)/views_unlabeled.gds \
		--sdc func=$(VIEWS_TEST)/missing.sdc --signoff-timing $(VIEWS_TEST)/missing > $(VIEWS_TEST)/views_unlabeled.log 2>&1; then \
		echo "check-views-test: FAIL: the check passed a layout without pin labels"; exit 1; fi
	@for expected in 'FAIL: the GDS carries no pin labels' 'FAIL: cannot read the func SDC' \
		'FAIL: cannot read the speed grade: CLK_PERIOD_PS is' \
		'FAIL: cannot read the sign-off timing of func SS: [Errno 2] No such file or directory'; do \
		grep -q -F "$$expected" $(VIEWS_TEST)/views_unlabeled.log || \
			{ echo "check-views-test: FAIL: no '$$expected'"; cat $(VIEWS_TEST)/views_unlabeled.log; exit 1; }; done
	@if CLK_PERIOD_PS=1250 $(PYTHON_EXE) scripts/check_views.py $(VIEWS_BAD) --gds $(VIEWS_TEST)/views_bad.gds \
		--sdc func=tests/cases/views_bad_func.sdc --signoff-timing tests/cases/views_cut_timing \
		> $(VIEWS_TEST)/views_cut.log 2>&1 || \
		! grep -q -F 'FAIL: cannot read the sign-off timing of func SS: tests/cases/views_cut_timing/func/SS/sta.tsv is cut short' \
		$(VIEWS_TEST)/views_cut.log; then \
		echo "check-views-test: FAIL: sign-off timing cut short was read"; cat $(VIEWS_TEST)/views_cut.log; exit 1; fi
	@echo "check-views-test: PASS (the check rejects the bad views, the layout without pin labels and missing or cut sign-off timing as expected)"

.PHONY: check-views check-views-test

# the ECO configurations' own stages and checks
-include flow/function_eco.mk
