# Schwerin-ARE: aggregation reliability engine, ASAP7

VERSION := 1.6

THREADS ?= 8
KIT ?= $(FLOW_HOME)/platforms/asap7
PLATFORM := build/platform
SLICE := build/are_slice

include tools/tools.mk
-include $(PLATFORM)/platform.mk

SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/are_slice.json"))["files"]))')
SLICE_FUNC_SDC := constraints/are_slice.func.sdc
SLICE_SETTINGS := flow/settings/are_slice.tcl flow/load.tcl

export PLATFORM THREADS TECH_LEF CELL_LEFS MEMORY_LEFS MEMORY_LIBS SS_LIBS TT_LIBS FF_LIBS
EXTRACT_RULES := $(PLATFORM)/rcx_patterns.rules
# The extraction's scripts and the command that runs them, which stamp each stage that extracts.
SLICE_EXTRACT := flow/extract.tcl flow/extract_rc.tcl tools/tools.mk
export EXTRACT_RULES
slice_stage = DESIGN=are_slice STAGE=$(2) RESULTS=$(SLICE) SETTINGS=flow/settings/are_slice.tcl \
  LEVEL_DIR=flow/are_slice SDC=$(SLICE_FUNC_SDC) EXTRACT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)" $(PLACE_AND_ROUTE_STAGE) $(1) > $(SLICE)/logs/$(2).log 2>&1 \
  || { tail -20 $(SLICE)/logs/$(2).log; exit 1; }

.PHONY: all setup formal synth-slice floorplan-slice pdn-slice place-slice cts-slice route-slice eco-slice finish-slice gds-slice \
  picture-slice-routed check-floorplan check-shape equiv-slice early-slice picture-slice model tool-versions FORCE
.DELETE_ON_ERROR:

all: place-slice

# content stamps
# A stage's .sha holds the sums of its inputs and is rewritten only when they change,
# so a stage is redone for new content, never for a new date.
# The floorplan stamps the netlist itself, so an RTL edit that leaves the netlist as it was
# (a comment, an assertion) redoes synthesis alone.
# The sums go to a file of this shell's own and are renamed into place, since the landing
# checks run several makes that stamp the same stages at once.
define stamp
	@mkdir -p $(dir $(1)) $(dir $(1))logs
	@sha256sum $(2) | sha256sum > $(1).$$$$.new; \
	if cmp -s $(1).$$$$.new $(1); then rm $(1).$$$$.new; \
	else mv $(1).$$$$.new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# platform
setup: $(PLATFORM)/platform.mk
$(PLATFORM)/setup.sha: FORCE
	$(call stamp,$@,flow/setup.tcl $(KIT)/config.mk)
$(PLATFORM)/platform.mk: $(PLATFORM)/setup.sha
	rm -rf $(PLATFORM)/lef $(PLATFORM)/lib
	tclsh flow/setup.tcl $(KIT) $(PLATFORM)

# synthesis
synth-slice: $(SLICE)/1_synth.v
$(SLICE)/1_synth.sha: FORCE | $(PLATFORM)/platform.mk
	$(call stamp,$@,$(SLICE_RTL) $(SLICE_FUNC_SDC) $(SYNTH_SCRIPT) $(PLATFORM)/platform.mk)
$(SLICE)/1_synth.v: $(SLICE)/1_synth.sha
	rm -rf $(SLICE)/synth && mkdir -p $(SLICE)/synth
	$(call synthesize_slice,$(SLICE)/synth,$(SLICE_RTL),$(SLICE_FUNC_SDC)) \
	  > $(SLICE)/logs/1_synth.log 2>&1 || { tail -20 $(SLICE)/logs/1_synth.log; exit 1; }
	cp $(SLICE)/synth/are_slice.v $@
	@grep -h "FLOW-040" $(SLICE)/logs/1_synth.log

# floorplan with macros and pins
floorplan-slice: $(SLICE)/2_floorplan.odb
$(SLICE)/2_floorplan.sha: $(SLICE)/1_synth.v FORCE
	$(call stamp,$@,$< flow/floorplan.tcl flow/are_slice/macros.tcl flow/are_slice/pins.tcl $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))
$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.sha | $(SLICE)/1_synth.v
	$(call slice_stage,flow/floorplan.tcl,2_floorplan)

# power grid
pdn-slice: $(SLICE)/3_pdn.odb
$(SLICE)/3_pdn.sha: $(SLICE)/2_floorplan.sha FORCE
	$(call stamp,$@,$< flow/pdn.tcl $(SLICE_SETTINGS))
$(SLICE)/3_pdn.odb: $(SLICE)/3_pdn.sha $(SLICE)/2_floorplan.odb
	$(call slice_stage,flow/pdn.tcl,3_pdn)

# scan swap, global placement, scan stitch and detailed placement
$(SLICE)/4_scan_swap.sha: $(SLICE)/3_pdn.sha FORCE
	$(call stamp,$@,$< flow/scan_swap.tcl $(SLICE_SETTINGS))
$(SLICE)/4_scan_swap.odb: $(SLICE)/4_scan_swap.sha $(SLICE)/3_pdn.odb
	$(call slice_stage,flow/scan_swap.tcl,4_scan_swap)

$(SLICE)/5_global_place.sha: $(SLICE)/4_scan_swap.sha FORCE
	$(call stamp,$@,$< flow/global_place.tcl $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))
$(SLICE)/5_global_place.odb: $(SLICE)/5_global_place.sha $(SLICE)/4_scan_swap.odb
	$(call slice_stage,flow/global_place.tcl,5_global_place)

$(SLICE)/6_scan_stitch.sha: $(SLICE)/5_global_place.sha FORCE
	$(call stamp,$@,$< flow/scan_stitch.tcl $(SLICE_SETTINGS))
$(SLICE)/6_scan_stitch.odb: $(SLICE)/6_scan_stitch.sha $(SLICE)/5_global_place.odb
	$(call slice_stage,flow/scan_stitch.tcl,6_scan_stitch)

place-slice: $(SLICE)/7_place.odb
$(SLICE)/7_place.sha: $(SLICE)/6_scan_stitch.sha FORCE
	$(call stamp,$@,$< flow/detail_place.tcl $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))
$(SLICE)/7_place.odb: $(SLICE)/7_place.sha $(SLICE)/6_scan_stitch.odb
	$(call slice_stage,flow/detail_place.tcl,7_place)
	@grep -h "^Design area\|^worst slack\|^tns" $(SLICE)/logs/7_place.log

# clock tree with the memory branch, repair at both corners
cts-slice: $(SLICE)/8_cts.odb
$(SLICE)/8_cts.sha: $(SLICE)/7_place.sha FORCE
	$(call stamp,$@,$< flow/cts.tcl flow/load_corners.tcl flow/are_slice/hold_margins.tcl tools/tools.mk $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))
$(SLICE)/8_cts.odb: $(SLICE)/8_cts.sha $(SLICE)/7_place.odb
	$(call slice_stage,flow/cts.tcl,8_cts)
	@grep -h "^memory clock branch: mean\|^scan_en:\|^cells:\|^worst slack\|^tns" $(SLICE)/logs/8_cts.log

# global and detailed route
route-slice: $(SLICE)/9_route.odb
$(SLICE)/9_route.sha: $(SLICE)/8_cts.sha FORCE
	$(call stamp,$@,$< flow/route.tcl flow/load_corners.tcl flow/are_slice/hold_margins.tcl $(SLICE_EXTRACT) $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))
$(SLICE)/9_route.odb: $(SLICE)/9_route.sha $(SLICE)/8_cts.odb
	$(call slice_stage,flow/route.tcl,9_route)
	@grep -h "^\[INFO GRT-0096\]\|^Total  \|^\[INFO DRT-.*violations\|^worst slack\|^tns" $(SLICE)/logs/9_route.log

# timing ECO on the routed slice
# It repairs the routed database on its extracted parasitics with a small margin, since the
# detailed route costs hold slack that the earlier estimates do not see.
eco-slice: $(SLICE)/9_eco.odb
$(SLICE)/9_eco.sha: $(SLICE)/9_route.sha FORCE
	$(call stamp,$@,$< flow/eco.tcl flow/load_corners.tcl flow/hold_repair.tcl flow/are_slice/hold_margins.tcl $(SLICE_EXTRACT) $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))
$(SLICE)/9_eco.odb: $(SLICE)/9_eco.sha $(SLICE)/9_route.odb
	$(call slice_stage,flow/eco.tcl,9_eco)
	@grep -h "^worst slack\|^tns" $(SLICE)/logs/9_eco.log

# fill, final database, netlist and parasitics
SLICE_ROUTED ?= 9_eco
finish-slice: $(SLICE)/final.odb
$(SLICE)/final.sha: $(SLICE)/$(SLICE_ROUTED).sha FORCE
	$(call stamp,$@,$< flow/finish.tcl flow/load_corners.tcl $(SLICE_EXTRACT) $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))
$(SLICE)/final.odb: $(SLICE)/final.sha $(SLICE)/$(SLICE_ROUTED).odb
	ROUTED=$(SLICE_ROUTED) $(call slice_stage,flow/finish.tcl,10_finish)
	@grep -h "^worst slack\|^tns" $(SLICE)/logs/10_finish.log
$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb

# GDS: the kit's cells merged into the routed layout, memories as black boxes
gds-slice: $(SLICE)/final.gds
$(SLICE)/final.gds: $(SLICE)/final.def $(SLICE)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ --tech $(PLATFORM)/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) --gds $(wildcard $(PLATFORM)/asap7sc7p5t_28_*.gds) \
	  > $(SLICE)/logs/gds.log 2>&1 || { tail -20 $(SLICE)/logs/gds.log; exit 1; }


# own checks
check-floorplan: $(SLICE)/7_place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(SLICE)/2_floorplan.def CHECK_SETTINGS=flow/settings/are_slice.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_STAGE=place CHECK_DEF=$(SLICE)/7_place.def CHECK_SETTINGS=flow/settings/are_slice.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl

check-shape: $(SLICE)/1_synth.v $(SLICE)/7_place.odb
	tclsh scripts/check_shape.tcl $(SLICE)/1_synth.v $(wildcard $(SLICE)/*.def)

# equivalence of the placed, scan-stitched netlist
equiv-slice: $(SLICE)/7_place.odb
	$(call equiv_slice,$(realpath $(SLICE))/equiv,$(SLICE)/7_place.odb,$(SLICE_RTL),$(SLICE)/synth/stages)

# sign-off's early checks on the placed layout
early-slice: $(SLICE)/7_place.odb
	signoff run signoff/are_slice.toml --early $(SLICE)/7_place.def -j $(THREADS)

picture-slice-routed: $(SLICE)/final.odb
	PICTURE_DEF=$(SLICE)/final.def PICTURE_PNG=runs/are_slice_routed.png PICTURE_OPTIONS="{Nets/Power false} {Nets/Ground false}" \
	  PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/picture.tcl

picture-slice: $(SLICE)/7_place.odb
	PICTURE_DEF=$(SLICE)/7_place.def PICTURE_PNG=$(SLICE)/are_slice.png PICTURE_OPTIONS="{Nets/Power false} {Nets/Ground false}" \
	  PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/picture.tcl

# queue bounds of the slice by property checking (outside CI)
formal:
	mkdir -p build/formal
	cd tests/formal && sby -f -j 3 --prefix $(abspath build)/formal/room room.sby

model:
	$(MAKE) -C model

tool-versions:
	@$(TOOL_VERSIONS)

FORCE:
-include flow/top.mk

# landing checks
# The steps run side by side, each in a make of its own with its own thread count, and each
# step runs even when another failed; the summary line counts them. A step waits for the
# steps it needs (ci_needs) and fails at once if one of them failed. Some steps also wait for
# a step they don't need, so that they run one after another in the same lane and the
# threads of the lanes add up to 15 at most:
#
#   lane  steps, in order                                              threads
#   1     ci-function-top                                              5
#   2     ci-function-slice                                            3
#   3     place-slice, early-top, check-floorplan-top                  5
#   4     check-floorplan, check-shape, equiv-slice, early-slice       2
#
# Lanes 3 and 4 start once the slice is placed. early-top waits for check-shape, because it
# routes the slice, and check-shape reads every DEF of the slice.
CI_STEPS := ci-function-slice ci-function-top place-slice check-floorplan check-shape equiv-slice early-slice early-top check-floorplan-top
CI := build/ci
CI_RESULTS := $(foreach step,$(CI_STEPS),$(CI)/$(step).result)

ci_threads.ci-function-top := 5
ci_threads.ci-function-slice := 3
ci_threads.place-slice := 5
ci_threads.early-top := 5
ci_threads.check-floorplan-top := 5
ci_threads.check-floorplan := 2
ci_threads.check-shape := 2
ci_threads.equiv-slice := 2
ci_threads.early-slice := 2

ci_needs.check-floorplan := place-slice
ci_needs.check-shape := place-slice
ci_needs.equiv-slice := place-slice
ci_needs.early-slice := place-slice
ci_needs.early-top := place-slice
ci_needs.check-floorplan-top := place-slice

$(CI)/check-floorplan.result: $(CI)/place-slice.result
$(CI)/check-shape.result: $(CI)/check-floorplan.result
$(CI)/equiv-slice.result: $(CI)/check-shape.result
$(CI)/early-slice.result: $(CI)/equiv-slice.result
$(CI)/early-top.result: $(CI)/check-shape.result
$(CI)/check-floorplan-top.result: $(CI)/early-top.result

.PHONY: ci ci-steps ci-function-slice ci-function-top $(CI_STEPS)
ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	@$(MAKE) --no-print-directory --output-sync=target -j $(words $(CI_STEPS)) ci-steps
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qx ok $(CI)/$$step.result 2>/dev/null; then passed=$$((passed + 1)); echo "--- $$step: ok"; \
	  else failed=$$((failed + 1)); echo "--- $$step: FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-steps: $(CI_RESULTS)

# Each step's make runs with -j1, so that it adds no jobs of its own to the lane.
$(CI)/%.result:
	@mkdir -p $(@D); echo "=== $* ($(ci_threads.$*) threads)"; start=$$(date +%s); \
	missing=$$(for need in $(ci_needs.$*); do grep -qx ok $(CI)/$$need.result 2>/dev/null || echo $$need; done); \
	if [ -n "$$missing" ]; then echo failed > $@; echo "--- $*: FAILED, not run because $$missing failed"; \
	elif $(MAKE) --no-print-directory -j1 $* THREADS=$(ci_threads.$*); then \
	  echo ok > $@; echo "--- $*: ok, $$(($$(date +%s) - start)) s"; \
	else echo failed > $@; echo "--- $*: FAILED, $$(($$(date +%s) - start)) s"; fi

ci-function-slice:
	signoff run signoff/are_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_slice

ci-function-top:
	signoff run signoff/are_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_top
-include scripts/checks.mk

# top floorplan check, on the floorplan and the placed top, and once on a bad input
check-floorplan-top: build/are_top/7_place.odb
	@for def in build/are_top/2_floorplan.def build/are_top/7_place.def tests/cases/bad_top_floorplan.def; do \
	  CHECK_DEF=$$def CHECK_SETTINGS=flow/settings/are_top.tcl openroad -exit -no_init scripts/check_top_floorplan.tcl \
	    > build/are_top/logs/check_floorplan.log 2>&1; result=$$?; \
	  grep check_top_floorplan build/are_top/logs/check_floorplan.log; \
	  case $$def in tests/*) test $$result -ne 0 || { echo "the bad input passed"; exit 1; } ;; \
	  *) test $$result -eq 0 || exit 1 ;; esac; \
	done

# testbench runs outside sign-off
include tools/bench.mk

# the hold class of both levels sorted by cause, at the end of each stage that places hold
# cells, each read on that stage's own parasitics (a report, not a check)
HOLD_STAGES := 8_cts:placement 9_route:9_route.spef 9_eco:9_eco.spef final:final.spef
.PHONY: hold-causes
hold-causes: $(TOP)/final.odb
	@for entry in $(HOLD_STAGES); do stage=$${entry%%:*}; spef=$${entry#*:}; \
	  test $$spef = placement || spef=$(SLICE)/$$spef; \
	  echo "=== are_slice $$stage"; \
	  HOLD_DB=$(SLICE)/$$stage.odb HOLD_SPEF=$$spef DESIGN=are_slice RESULTS=$(SLICE) SETTINGS=flow/settings/are_slice.tcl \
	    LEVEL_DIR=flow/are_slice SDC=$(SLICE_FUNC_SDC) $(PLACE_AND_ROUTE) scripts/hold_causes.tcl > $(SLICE)/logs/hold_causes.$$stage.log 2>&1; \
	  grep '^hold_causes:' $(SLICE)/logs/hold_causes.$$stage.log || { tail -5 $(SLICE)/logs/hold_causes.$$stage.log; exit 1; }; \
	done
	@for entry in $(HOLD_STAGES); do stage=$${entry%%:*}; spef=$${entry#*:}; \
	  test $$spef = placement || spef=$(TOP)/$$spef; \
	  echo "=== are_top $$stage"; \
	  HOLD_DB=$(TOP)/$$stage.odb HOLD_SPEF=$$spef DESIGN=are_top RESULTS=$(TOP) SETTINGS=flow/settings/are_top.tcl \
	    LEVEL_DIR=flow/are_top SDC=$(TOP_FUNC_SDC) SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) \
	    SLICE_ARRIVAL_SLOW=$(SLICE_VIEWS)/internal_arrival.slow.txt SLICE_ARRIVAL_FAST=$(SLICE_VIEWS)/internal_arrival.fast.txt \
	    $(PLACE_AND_ROUTE) scripts/hold_causes.tcl > $(TOP)/logs/hold_causes.$$stage.log 2>&1; \
	  grep '^hold_causes:' $(TOP)/logs/hold_causes.$$stage.log || { tail -5 $(TOP)/logs/hold_causes.$$stage.log; exit 1; }; \
	done

# hand-off views
# Everything under build/handoff comes from the routed databases of both levels: GDS, netlist,
# SPEF, LEF, a Liberty view for each corner and the SDC of each mode. The slice's LEF and
# Liberty are its own views, which the top is built with. Each Liberty view and each clock
# arrival is taken in a session that has only its own corner loaded.
HANDOFF := build/handoff
HANDOFF_LEVELS := are_slice are_top
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level),.gds .v .spef .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)))
TOP_VIEWS := $(TOP)/views
corner_libs = $(if $(filter slow,$(1)),$(SS_LIBS),$(if $(filter fast,$(1)),$(FF_LIBS),$(TT_LIBS)))

# The run that the views come from: the commit by default, or a name given on the command line.
HANDOFF_RUN ?= $(shell git describe --always --dirty 2>/dev/null || echo "of an unknown commit")

.PHONY: views check-views
views: $(HANDOFF_FILES) $(HANDOFF)/README
	@ls $(HANDOFF)

# copies
$(HANDOFF)/%.gds: build/%/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/%.v: build/%/final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/%.spef: build/%/final.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/are_slice.lef: $(SLICE_LEF)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/are_slice_%.lib: $(SLICE_VIEWS)/are_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

# the top's abstract and timing views
# As for the slice, the views' SDC leaves out the ports' driving cells.
$(TOP_VIEWS)/are_top.sdc: $(TOP_FUNC_SDC)
	@mkdir -p $(@D)/logs
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF)/are_top.lef: $(TOP)/final.odb flow/handoff_views.tcl
	@mkdir -p $(@D) $(TOP_VIEWS)/logs
	VIEW=lef CHECKPOINT=$(TOP)/final.odb VIEW_FILE=$@ $(PLACE_AND_ROUTE) flow/handoff_views.tcl \
	  > $(TOP_VIEWS)/logs/lef.log 2>&1 || { tail -20 $(TOP_VIEWS)/logs/lef.log; exit 1; }

$(HANDOFF)/are_top_%.lib: $(TOP)/final.odb $(TOP)/final.spef $(TOP_VIEWS)/are_top.sdc $(SLICE_VIEWS)/are_slice_%.lib \
  flow/handoff_views.tcl
	@mkdir -p $(@D)
	VIEW=$* CORNER_LIBS="$(call corner_libs,$*)" MEMORY_LIBS="$(MEMORY_LIBS) $(SLICE_VIEWS)/are_slice_$*.lib" \
	  CHECKPOINT=$(TOP)/final.odb VIEW_SDC=$(TOP_VIEWS)/are_top.sdc VIEW_SPEF=$(TOP)/final.spef VIEW_FILE=$@ \
	  $(PLACE_AND_ROUTE) flow/handoff_views.tcl > $(TOP_VIEWS)/logs/$*.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/logs/$*.log; exit 1; }

# clock arrivals and the delivered SDC
# $(1): level, $(2): mode, $(3): corner
define clock_arrival_rule
build/$(1)/views/arrival.$(2).$(3).txt: build/$(1)/final.odb build/$(1)/final.spef constraints/$(1).$(2).sdc \
  flow/clock_arrival.tcl $(if $(filter are_top,$(1)),$(SLICE_VIEWS)/are_slice_$(3).lib)
	@mkdir -p $$(@D)/logs
	CORNER_LIBS="$$(call corner_libs,$(3))" \
	  MEMORY_LIBS="$$(MEMORY_LIBS) $(if $(filter are_top,$(1)),$$(SLICE_VIEWS)/are_slice_$(3).lib)" \
	  CHECKPOINT=build/$(1)/final.odb ARRIVAL_SDC=constraints/$(1).$(2).sdc ARRIVAL_SPEF=build/$(1)/final.spef \
	  ARRIVAL_FILE=$$@ $$(PLACE_AND_ROUTE) flow/clock_arrival.tcl > $$(@D)/logs/arrival.$(2).$(3).log 2>&1 \
	  || { tail -20 $$(@D)/logs/arrival.$(2).$(3).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call clock_arrival_rule,$(level),$(mode),$(corner))))))

arrival_files = $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/views/arrival.$(2).$(corner).txt)
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(HANDOFF)/$(level).$(mode).sdc: constraints/$(level).$(mode).sdc flow/handoff_sdc.tcl \
    $(call arrival_files,$(level),$(mode)))))
$(HANDOFF)/%.sdc:
	@mkdir -p $(@D)
	tclsh flow/handoff_sdc.tcl constraints/$*.sdc "$(HANDOFF_RUN)" $@ $(filter %.txt,$^)

# notes
$(HANDOFF)/README: flow/handoff_readme.in flow/handoff_readme.tcl $(filter-out %.gds %.v %.spef,$(HANDOFF_FILES))
	tclsh flow/handoff_readme.tcl flow/handoff_readme.in "$(HANDOFF_RUN)" $(HANDOFF) \
	  $(SLICE_VIEWS)/logs $(TOP_VIEWS)/logs > $@

# the top's views as integration reads them, at every corner, then once on a bad input
# The budgets are the specification's, by interface.
VIEW_BUDGETS := ingress 350 egress 400 configuration 550 nack 550
VIEW_CHECK := $(TOP_VIEWS)/check
view_check = VIEW_LEF=$(1)/are_top.lef VIEW_LIBERTY=$(1)/are_top_$(2).lib VIEW_SDC=$(1)/are_top.func.sdc \
  VIEW_CORNER=$(2) VIEW_CELL_LIBS="$(call corner_libs,$(2))" VIEW_BUDGETS="$(VIEW_BUDGETS)" VIEW_WORK=$(3) \
  openroad -exit -no_init scripts/check_views.tcl > $(3)/check.log 2>&1
check-views: $(HANDOFF_FILES)
	@for corner in $(HANDOFF_CORNERS); do \
	  mkdir -p $(VIEW_CHECK)/$$corner; \
	  $(call view_check,$(HANDOFF),$$corner,$(VIEW_CHECK)/$$corner); result=$$?; \
	  sed -n '/^check_views:/,$$p' $(VIEW_CHECK)/$$corner/check.log; \
	  test $$result -eq 0 || exit 1; \
	done
	@mkdir -p $(VIEW_CHECK)/case
	@$(call view_check,tests/cases/views_late_ingress,slow,$(VIEW_CHECK)/case); result=$$?; \
	  grep '^FAIL\|^PASS' $(VIEW_CHECK)/case/check.log; \
	  test $$result -ne 0 || { echo "check_views: the bad input passed"; exit 1; }

# pin order of both levels from their final DEF, committed under doc/
.PHONY: pin-order
pin-order: $(SLICE)/final.def $(TOP)/final.def
	python3 scripts/pin_order.py $(SLICE)/final.def --out doc/pin_order_are_slice.csv
	python3 scripts/pin_order.py $(TOP)/final.def --out doc/pin_order_are_top.csv

# full sign-off of both levels from a clean checkout, then the project's own scripts
SIGNOFF_JOBS ?= 8
# Each level's sign-off and the own checks run even when an earlier one failed.
signoff: gds-slice views-slice gds-top
	@status=0; \
	signoff run signoff/are_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/are_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
