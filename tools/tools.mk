# Tool command lines of the flow. Nothing outside tools/ names a tool.

# synthesis
SYNTHESIZE = gatesyn
SYNTH_SCRIPT = tools/synth_slice.tcl

# place and route: OpenROAD's command line and Tcl
# A stage stops at a constraint that matches nothing or at anything else dropped or guessed,
# and fails on the end-of-stage checks that the hook names.
PLACE_AND_ROUTE = laypnr -exit -no_init -threads $(THREADS)
PLACE_AND_ROUTE_STAGE = $(PLACE_AND_ROUTE) --no-guess
export STAGE_HOOK := tools/stage_checks.tcl

# The tree builder spends skew on timing unless it is bounded: 40 ps of the slice's 50 ps
# skew budget, the rest left for routing.
export CTS_ARGS := -max_skew 40

# Extraction for timing in the router's stages: OpenROAD's, as sign-off extracts (flow/extract.tcl)
export EXTRACT_COMMAND := openroad -no_splash -no_init -exit -threads $(THREADS)

# equivalence
EQUIV_REFERENCE = gatesyn ref
EQUIV_CHECK = eqcheck
EQUIV_NETLIST_SCRIPT = tools/equiv_netlist.tcl
EQUIV_JOB_SCRIPT = tools/equiv_job.tcl

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# slice synthesis
# $(1): results folder, $(2): sources, $(3): SDC
define synthesize_slice
	SYNTH_DIR=$(1) SYNTH_TOP=are_slice SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) \
	SYNTH_LIBS="$(SS_LIBS) $(MEMORY_LIBS)" THREADS=$(THREADS) \
	$(SYNTHESIZE) --run-record $(1)/run.json $(SYNTH_SCRIPT)
endef

# equivalence of a placed slice against its RTL
# $(1): work folder (a real path, no link on the way), $(2): checkpoint, $(3): sources, $(4): stages of synthesis
define equiv_slice
	rm -rf $(1) && mkdir -p $(1)/inputs
	cp -r $(4) $(1)/inputs/stages
	EQUIV_CHECKPOINT=$(2) EQUIV_NETLIST=$(1)/inputs/are_slice.v $(PLACE_AND_ROUTE) $(EQUIV_NETLIST_SCRIPT)
	$(EQUIV_REFERENCE) --top are_slice $(foreach lib,$(SS_LIBS) $(MEMORY_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(3)
	tclsh $(EQUIV_JOB_SCRIPT) "$(realpath $(SS_LIBS) $(MEMORY_LIBS))" > $(1)/job.yaml
	cd $(1) && $(EQUIV_CHECK) --config job.yaml
endef
