# reach of the spare clusters over the standard-cell sites
# The register-file derivative's settings give its own spare mix and limit.
ifneq ($(filter eco2 eco3,$(ECO))$(filter rf,$(MEMORY)),)
SPARE_REACH_SETTINGS = flow/settings.tcl $(LAYOUT_SETTINGS_$(LANES)) $(if $(filter rf,$(MEMORY)),flow/settings_rf.tcl)
SPARE_REACH_LEFS = $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LEF_DIR)/$(WINDOW_MACRO).lef $(LEF_DIR)/fakeregfile_64x64.lef
SPARE_REACH = python3 scripts/check_spare_reach.py $(foreach file,$(SPARE_REACH_SETTINGS),--settings $(file)) \
	$(foreach file,$(SPARE_REACH_LEFS),--lef $(file))
# The committed bad layout has eco2's outline, macros and spare mix, so it is always checked
# with eco2's settings.
SPARE_REACH_ECO2 = python3 scripts/check_spare_reach.py --settings flow/settings.tcl \
	$(foreach file,$(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LEF_DIR)/fakeram7_128x64.lef $(LEF_DIR)/fakeregfile_64x64.lef,--lef $(file))
SPARE_REACH_BAD = $(if $(filter rf,$(MEMORY)),$(SPARE_REACH_ECO2),$(SPARE_REACH))
# the limit as the check prints it
SPARE_REACH_LIMIT = $(if $(filter rf,$(MEMORY)),$(shell awk '$$1 == "set" && $$2 == "spare_reach" { printf "%g", $$3 }' \
	flow/settings_rf.tcl),25)

$(BUILD)/check_spare_reach.log: $(BUILD)/6_final.def scripts/check_spare_reach.py $(SPARE_REACH_SETTINGS)
	$(SPARE_REACH) $< > $@.tmp 2>&1; \
		status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

check-spare-reach: $(BUILD)/check_spare_reach.log

# The check must reject the final layout less the cluster whose removal raises the reach most,
# the committed bad layout for each of its faults, and layouts that are missing, cut short or
# without rows and clusters. The layout less one cluster is about as large as the final one, so
# it is deleted once the test has passed.
SPARE_REACH_TEST = $(TESTS)/spare_reach

check-spare-reach-test: $(BUILD)/6_final.def scripts/check_spare_reach.py $(SPARE_REACH_SETTINGS) \
		tests/cases/spare_reach_bad.def
	@rm -rf $(SPARE_REACH_TEST) && mkdir -p $(SPARE_REACH_TEST)
	@$(SPARE_REACH) --without-each $< > $(SPARE_REACH_TEST)/each.log 2>&1; \
	cluster=$$(sed -n 's/^spare reach: without cluster \([0-9][0-9]\) .*/\1/p' $(SPARE_REACH_TEST)/each.log); \
	raised=$$(sed -n 's/^spare reach: without cluster [0-9][0-9] the reach is \(.* um at (.*)\), the largest rise$$/\1/p' \
		$(SPARE_REACH_TEST)/each.log); \
	[ -n "$$cluster" ] && [ -n "$$raised" ] || \
		{ echo "check-spare-reach-test: FAIL: no cluster to take out of $<"; cat $(SPARE_REACH_TEST)/each.log; exit 1; }; \
	size=$$(awk -v prefix="spare_$${cluster}_" '$$1 == "COMPONENTS" { inside = 1 } $$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
		inside && $$1 == "-" && index($$2, prefix) == 1 { count++ } END { print count + 0 }' $<); \
	awk -v prefix="spare_$${cluster}_" -v size=$$size '$$1 == "COMPONENTS" { $$2 -= size; inside = 1 } \
		$$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
		inside && $$1 == "-" && index($$2, prefix) == 1 { next } { print }' $< > $(SPARE_REACH_TEST)/without_$$cluster.def; \
	if $(SPARE_REACH) $(SPARE_REACH_TEST)/without_$$cluster.def > $(SPARE_REACH_TEST)/without_$$cluster.log 2>&1; then \
		echo "check-spare-reach-test: FAIL: the check passed $< without cluster $$cluster"; exit 1; fi; \
	expected="FAIL: reach $$raised um is over the limit of $(SPARE_REACH_LIMIT) um"; \
	grep -q -x -F "$$expected" $(SPARE_REACH_TEST)/without_$$cluster.log || \
		{ echo "check-spare-reach-test: FAIL: no '$$expected'"; cat $(SPARE_REACH_TEST)/without_$$cluster.log; exit 1; }; \
	rm -f $(SPARE_REACH_TEST)/without_$$cluster.def; \
	echo "check-spare-reach-test: without cluster $$cluster: $$expected"
	@if $(SPARE_REACH_BAD) tests/cases/spare_reach_bad.def > $(SPARE_REACH_TEST)/bad.log 2>&1; then \
		echo "check-spare-reach-test: FAIL: the check passed tests/cases/spare_reach_bad.def"; exit 1; fi
	@for expected in \
		'spare reach: 7200 sites in 4 rows, 1041 under the macros and their 1.000 um halo (macro_row_halo), 864 in the keep-out from (75.000, 20.000) um' \
		'spare reach: cluster 00 centre (7.884, 1.215) um, extent 6.048 x 0.270 um, 14 of 15 unused' \
		'spare reach: worst site in row ROW_1 at (98.253, 10.935) um, nearest cluster 00' \
		'FAIL: spare_1_flop is named as a spare but is none of the spare names' \
		'FAIL: cluster 01 is incomplete: spare_01_nand2_1 is NOR2x1_ASAP7_75t_R, not NAND2x1, no spare_01_xor2, spare_01_tiehi is not placed' \
		'FAIL: reach 102.44 um at (98.253, 10.935) um is over the limit of 25 um'; do \
		grep -q -x -F "$$expected" $(SPARE_REACH_TEST)/bad.log || \
			{ echo "check-spare-reach-test: FAIL: no '$$expected'"; cat $(SPARE_REACH_TEST)/bad.log; exit 1; }; done
	@if grep -q -F 'cluster 00 is incomplete' $(SPARE_REACH_TEST)/bad.log; then \
		echo "check-spare-reach-test: FAIL: the complete cluster was reported"; exit 1; fi
	@head -n 20 tests/cases/spare_reach_bad.def > $(SPARE_REACH_TEST)/cut.def
	@sed -e '/^ROW /d' -e 's/spare_0/other_0/g' tests/cases/spare_reach_bad.def > $(SPARE_REACH_TEST)/empty.def
	@for case in 'missing:FAIL: cannot read the inputs: [Errno 2] No such file or directory' \
		'cut:FAIL: cannot read the inputs: $(SPARE_REACH_TEST)/cut.def has no END DESIGN' \
		'empty:FAIL: the DEF has no rows' 'empty:FAIL: no complete spare cluster'; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		if $(SPARE_REACH) $(SPARE_REACH_TEST)/$$name.def > $(SPARE_REACH_TEST)/$$name.log 2>&1; then \
			echo "check-spare-reach-test: FAIL: the check passed $$name.def"; exit 1; fi; \
		grep -q -F "$$expected" $(SPARE_REACH_TEST)/$$name.log || \
			{ echo "check-spare-reach-test: FAIL: no '$$expected'"; cat $(SPARE_REACH_TEST)/$$name.log; exit 1; }; done
	@echo "check-spare-reach-test: PASS (the check rejects the layout less one cluster, tests/cases/spare_reach_bad.def and missing, cut and empty layouts as expected)"
endif

.PHONY: check-spare-reach check-spare-reach-test
