# metal-only ECO: the patch logic mapped onto the spare gate types alone
SPARE_MAP_TOOL_FILES = tools/spare_map.mk tools/spare_map.tcl

# $(call SPARE_MAP_RUN,logic,module,netlist,cells)
SPARE_MAP_RUN = $(SYNTH) tools/spare_map.tcl source $(1) top $(2) out $(3) libdir $(LIB_DIR) cells "$(4)"
