SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM = poppy
EQUIV = eqcheck
THREADS ?= 4

# clock tree builder: bound the skew, which it otherwise spends on timing
# The register-file derivative's tree is built without the bound: on the same placement the
# bound made its clk tree 34 ps later at SS, and the hold repair took 1,245 buffers against
# 1,005 without it.
CTS_ARGS = $(if $(filter rf,$(MEMORY)),,-max_skew 25)

# synthesis
SYNTH_SLVT ?= 0
SYNTH_BOXES ?=
SYNTH_RUN = $(SYNTH) tools/synth.tcl top $(TOP) lanes $(LANES) threads $(THREADS) slvt $(SYNTH_SLVT) \
	out $(SYNTH_OUT) sdc $(FLOW_SDC) cells $(CELLS)/dont_use.txt libdir $(LIB_DIR) sources "$(RTL_FILES)" \
	boxes "$(SYNTH_BOXES)" macros "$(MACROS)"
SYNTH_TOOL_FILES = tools/tools.mk tools/synth.tcl

# equivalence
# EQUIV_EXTRA_LIBERTY adds Liberty of cells that layout brings in after synthesis.
EQUIV_TOOL_FILES = tools/tools.mk tools/eqcheck/job.yaml tools/eqcheck/strip_ports.tcl

# $(call EQUIV_PROVE,netlist,work folder,synthesis folder,added output ports)
define EQUIV_PROVE
rm -rf $(2) && mkdir -p $(2)/in
$(SYNTH) ref --top $(TOP) -G LANES=$(LANES) --threads $(THREADS) \
	$(foreach lib,$(shell cat $(3)/synth/liberty.txt) $(EQUIV_EXTRA_LIBERTY),--lib $(lib)) \
	$(foreach port,$(4),--remove-port $(port)) $(if $(SYNTH_BOXES),--boxes-by-parameters) $(foreach module,$(SYNTH_BOXES),--blackbox $(module)) \
	--findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 || { cat $(2)/ref.log; exit 1; }
tclsh tools/eqcheck/strip_ports.tcl $(1) $(2)/in/net.v $(4)
cp -r $(3)/hints $(2)/in/hints
sed -e "s|@TOP@|$(TOP)|g" \
	-e "s|@LIBERTY@|$(shell { cat $(3)/synth/liberty.txt; printf '%s\n' $(EQUIV_EXTRA_LIBERTY); } | grep . | sed "s/.*/'&'/" | paste -sd, -)|" \
	-e "s|@THREADS@|$(THREADS)|" tools/eqcheck/job.yaml > $(2)/job.yaml
cd "$$(realpath $(2))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -n 3 run.log; test $$status -eq 0 || { echo "equivalence: no proof (exit $$status), see $(2)/run.log"; exit 1; }
endef

# router's own repair options: hold repair pads only the ends that miss its margin, and the
# repair after routing moves no unchanged cell
HOLD_REPAIR_ARGS = -hold_missed_only
ECO_REPAIR_ARGS = -skip_cell_moves
