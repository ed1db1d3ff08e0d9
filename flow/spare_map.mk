# map of the spare clusters and the spares in use, on the final layout
ifneq ($(filter eco2 eco3,$(ECO))$(filter rf,$(MEMORY)),)
SPARE_MAP_DEF = $(BUILD)/6_final.def
SPARE_MAP_IMAGE = $(BUILD)/spare_map.png
SPARE_MAP_LOG = $(basename $(SPARE_MAP_IMAGE)).log
SPARE_MAP_DOC_IMAGE = doc/images/$(NAME)_spares.png

# $(call SPARE_MAP_DRAW,layout,picture,log,extra environment)
SPARE_MAP_DRAW = $(LAYOUT_ENV) $(4) LAYOUT_DEF=$(1) LAYOUT_IMAGE=$(2) LAYOUT_SPARES=1 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(3) 2>&1

# The final layout is read as it stands and is never made here, so that the map of a released
# build cannot start its flow again.
spare-map: scripts/layout_image.tcl flow/settings.tcl | $(CELLS)/dont_use.txt
	@test -s $(SPARE_MAP_DEF) || { echo "spare map: FAIL: no $(SPARE_MAP_DEF), make final first"; exit 1; }
	@mkdir -p $(dir $(SPARE_MAP_IMAGE))
	$(call SPARE_MAP_DRAW,$(SPARE_MAP_DEF),$(SPARE_MAP_IMAGE),$(SPARE_MAP_LOG)) || \
		{ tail -n 30 $(SPARE_MAP_LOG); exit 1; }
	@grep -E '^spare map: ' $(SPARE_MAP_LOG)
	@grep -q -E '^spare map: [0-9]+ clusters, [0-9]+ spares, [0-9]+ in use \(' $(SPARE_MAP_LOG) || \
		{ echo "spare map: FAIL: no summary in $(SPARE_MAP_LOG)"; exit 1; }
	@test -s $(SPARE_MAP_IMAGE) || { echo "spare map: FAIL: $(SPARE_MAP_IMAGE) was not written"; exit 1; }

# the picture for the integration notes, scaled to 1200 pixels in 64 colours
spare-map-doc: spare-map
	magick $(SPARE_MAP_IMAGE) -resize 1200x -colors 64 -strip PNG8:$(SPARE_MAP_DOC_IMAGE)

# The map must count the buffer that drives a pin and no other spare of the small layout, in
# which the flop's QN drives a scan link and an XOR2 drives a net with no load. After a change
# it must count the flop whose D leaves the tie net, or the TIEHI whose net reaches a macro. It
# must refuse the layout with its spares renamed, or with a spare of no known role. The small
# layout has eco2's macros, so the test reads the 800 MHz two-lane settings in every
# configuration.
SPARE_MAP_TEST = $(TESTS)/spare_map
SPARE_MAP_CASE = tests/cases/spare_reach_bad.def
SPARE_MAP_TEST_ENV = GRADE=800 LANES=2 MEMORY=ram
SPARE_MAP_ROLES = ao22 0 of 2, aoi22 0 of 2, buf 1 of 4, flop %s of 2, inv 0 of 4, nand2 0 of 4, nor2 0 of 4, \
	oai22 0 of 2, tiehi %s of 2, tielo 0 of 2, xor2 0 of 1
# $(call SPARE_MAP_TEST_RUN,case name)
SPARE_MAP_TEST_RUN = $(call SPARE_MAP_DRAW,$(SPARE_MAP_TEST)/$(1).def,$(SPARE_MAP_TEST)/$(1).png,$(SPARE_MAP_TEST)/$(1).log,$(SPARE_MAP_TEST_ENV))

spare-map-test: $(SPARE_MAP_CASE) scripts/layout_image.tcl flow/settings.tcl | $(CELLS)/dont_use.txt
	@rm -rf $(SPARE_MAP_TEST) && mkdir -p $(SPARE_MAP_TEST)
	@sed -e 's/^NETS 4 ;/NETS 6 ;/' \
		-e 's/^END NETS/    - n_scan ( spare_00_flop QN ) ( spare_01_flop SI ) ;\n    - n_open ( spare_00_xor2 Y ) ;\nEND NETS/' \
		$(SPARE_MAP_CASE) > $(SPARE_MAP_TEST)/case.def
	@sed -e 's/( spare_00_flop D ) //' -e 's/- n_free ( u_logic Y ) ;/- n_free ( u_logic Y ) ( spare_00_flop D ) ;/' \
		$(SPARE_MAP_TEST)/case.def > $(SPARE_MAP_TEST)/flop.def
	@sed -e 's/( spare_00_aoi22 B2 )/( u_ram ce_in )/' $(SPARE_MAP_TEST)/case.def > $(SPARE_MAP_TEST)/tie.def
	@sed -e 's/spare_\([0-9]\)/other_\1/g' $(SPARE_MAP_TEST)/case.def > $(SPARE_MAP_TEST)/none.def
	@sed -e 's/spare_00_xor2/spare_00_nand3/g' $(SPARE_MAP_TEST)/case.def > $(SPARE_MAP_TEST)/role.def
	@for case in 1,0,0,case,buf_1 2,1,0,flop,buf_1.spare_00_flop 2,0,1,tie,buf_1.spare_00_tiehi; do \
		set -- $$(echo $$case | tr , ' '); used=$$1; flop=$$2; tie=$$3; name=$$4; names=$$(echo $$5 | tr . ' '); \
		$(call SPARE_MAP_TEST_RUN,$$name) || \
			{ echo "spare-map-test: FAIL: no map of $$name.def"; tail -n 30 $(SPARE_MAP_TEST)/$$name.log; exit 1; }; \
		for expected in "spare map: 2 clusters, 29 spares, $$used in use ($$(printf '$(SPARE_MAP_ROLES)' $$flop $$tie))" \
			"spare map: cluster 00 in use: spare_00_$$names"; do \
			grep -q -x -F "$$expected" $(SPARE_MAP_TEST)/$$name.log || \
				{ echo "spare-map-test: FAIL: no '$$expected'"; grep '^spare map' $(SPARE_MAP_TEST)/$$name.log; exit 1; }; done; \
		test $$(grep -c '^spare map: cluster' $(SPARE_MAP_TEST)/$$name.log) -eq 1 || \
			{ echo "spare-map-test: FAIL: $$name.def has spares in use outside cluster 00"; exit 1; }; \
		test -s $(SPARE_MAP_TEST)/$$name.png || { echo "spare-map-test: FAIL: no picture of $$name.def"; exit 1; }; done
	@for case in 'none:FAIL: $(SPARE_MAP_TEST)/none.def holds no spare cell' \
		'role:FAIL: spare_00_nand3 has the role nand3, which is no spare role'; do \
		name=$${case%%:*}; expected="spare map: $${case#*:}"; \
		if $(call SPARE_MAP_TEST_RUN,$$name); then echo "spare-map-test: FAIL: the map was drawn from $$name.def"; exit 1; fi; \
		grep -q -F "$$expected" $(SPARE_MAP_TEST)/$$name.log || \
			{ echo "spare-map-test: FAIL: no '$$expected'"; tail -n 30 $(SPARE_MAP_TEST)/$$name.log; exit 1; }; \
		test ! -e $(SPARE_MAP_TEST)/$$name.png || { echo "spare-map-test: FAIL: a picture was written from $$name.def"; exit 1; }; done
	@echo "spare-map-test: PASS (the map counts the buffer, flop and tie cell in use in $(SPARE_MAP_CASE) and refuses it without spares or with an unknown role)"
else
spare-map spare-map-doc spare-map-test:
	@echo "$@: FAIL: $(NAME) has no spare cells, the map is made for ECO=eco2, ECO=eco3 and MEMORY=rf"; exit 1
endif

.PHONY: spare-map spare-map-doc spare-map-test
