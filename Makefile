# Schwerin-ARE: aggregation reliability engine, ASAP7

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
slice_stage = DESIGN=are_slice STAGE=$(2) RESULTS=$(SLICE) SETTINGS=flow/settings/are_slice.tcl \
  LEVEL_DIR=flow/are_slice SDC=$(SLICE_FUNC_SDC) $(PLACE_AND_ROUTE_STAGE) $(1) > $(SLICE)/logs/$(2).log 2>&1 \
  || { tail -20 $(SLICE)/logs/$(2).log; exit 1; }

.PHONY: all setup synth-slice floorplan-slice pdn-slice place-slice cts-slice route-slice eco-slice finish-slice gds-slice \
  picture-slice-routed check-floorplan check-shape equiv-slice early-slice picture-slice model tool-versions FORCE
.DELETE_ON_ERROR:

all: place-slice

# content stamps
# A stage's .sha holds the sums of its inputs and is rewritten only when they change,
# so a stage is redone for new content, never for a new date.
# The floorplan stamps the netlist itself, so an RTL edit that leaves the netlist as it was
# (a comment, an assertion) redoes synthesis alone.
define stamp
	@mkdir -p $(dir $(1)) $(dir $(1))logs
	@sha256sum $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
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
	$(call stamp,$@,$< flow/cts.tcl flow/load_corners.tcl tools/tools.mk $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))
$(SLICE)/8_cts.odb: $(SLICE)/8_cts.sha $(SLICE)/7_place.odb
	$(call slice_stage,flow/cts.tcl,8_cts)
	@grep -h "^memory clock branch: mean\|^scan_en:\|^cells:\|^worst slack\|^tns" $(SLICE)/logs/8_cts.log

# global and detailed route
route-slice: $(SLICE)/9_route.odb
$(SLICE)/9_route.sha: $(SLICE)/8_cts.sha FORCE
	$(call stamp,$@,$< flow/route.tcl flow/load_corners.tcl $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))
$(SLICE)/9_route.odb: $(SLICE)/9_route.sha $(SLICE)/8_cts.odb
	$(call slice_stage,flow/route.tcl,9_route)
	@grep -h "^\[INFO GRT-0096\]\|^Total  \|^\[INFO DRT-.*violations\|^worst slack\|^tns" $(SLICE)/logs/9_route.log

# timing ECO on the routed slice
# It repairs the routed database on its extracted parasitics with a small margin, since the
# detailed route costs hold slack that the earlier estimates do not see.
eco-slice: $(SLICE)/9_eco.odb
$(SLICE)/9_eco.sha: $(SLICE)/9_route.sha FORCE
	$(call stamp,$@,$< flow/eco.tcl flow/load_corners.tcl $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))
$(SLICE)/9_eco.odb: $(SLICE)/9_eco.sha $(SLICE)/9_route.odb
	$(call slice_stage,flow/eco.tcl,9_eco)
	@grep -h "^worst slack\|^tns" $(SLICE)/logs/9_eco.log

# fill, final database, netlist and parasitics
SLICE_ROUTED ?= 9_eco
finish-slice: $(SLICE)/final.odb
$(SLICE)/final.sha: $(SLICE)/$(SLICE_ROUTED).sha FORCE
	$(call stamp,$@,$< flow/finish.tcl flow/load_corners.tcl $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))
$(SLICE)/final.odb: $(SLICE)/final.sha $(SLICE)/$(SLICE_ROUTED).odb
	ROUTED=$(SLICE_ROUTED) $(call slice_stage,flow/finish.tcl,10_finish)
	@grep -h "^worst slack\|^tns" $(SLICE)/logs/10_finish.log
$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb

# GDS: the kit's cells merged into the routed layout, memories as black boxes
gds-slice: $(SLICE)/final.gds
$(SLICE)/final.gds: $(SLICE)/final.def flow/gds.py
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
	signoff run signoff/are_slice.toml --early $(SLICE)/7_place.def

picture-slice-routed: $(SLICE)/final.odb
	PICTURE_DEF=$(SLICE)/final.def PICTURE_PNG=runs/are_slice_routed.png PICTURE_OPTIONS="{Nets/Power false} {Nets/Ground false}" \
	  PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/picture.tcl

picture-slice: $(SLICE)/7_place.odb
	PICTURE_DEF=$(SLICE)/7_place.def PICTURE_PNG=$(SLICE)/are_slice.png PICTURE_OPTIONS="{Nets/Power false} {Nets/Ground false}" \
	  PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/picture.tcl

model:
	$(MAKE) -C model

tool-versions:
	@$(TOOL_VERSIONS)

FORCE:
-include flow/top.mk

# landing checks
# Each step runs even when an earlier one failed, and the summary line counts them.
CI_STEPS := ci-function-slice ci-function-top place-slice check-floorplan check-shape equiv-slice early-slice early-top check-floorplan-top
.PHONY: ci ci-function-slice ci-function-top $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "--- $$step: ok"; \
	  else failed=$$((failed + 1)); echo "--- $$step: FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function-slice:
	signoff run signoff/are_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_slice

ci-function-top:
	signoff run signoff/are_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top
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

# hand-off views
# The GDS, netlists, parasitics and constraints of both levels, the slice's LEF and Liberty
# views, and the top's own LEF and Liberty views, gathered under build/handoff.
HANDOFF := build/handoff
handoff_view = VIEW=$(1) CORNER_LIBS="$(2)" CHECKPOINT=$(TOP)/final.odb VIEW_SDC=$(HANDOFF)/are_top.sdc \
  VIEW_SPEF=$(TOP)/final.spef VIEW_FILE=$(HANDOFF)/$(3) MEMORY_LIBS="$(MEMORY_LIBS) $(SLICE_VIEWS)/are_slice_$(4).lib" \
  MEMORY_LEFS="$(MEMORY_LEFS) $(SLICE_LEF)" $(PLACE_AND_ROUTE) flow/handoff_views.tcl > $(HANDOFF)/$(1).log 2>&1 \
  || { tail -20 $(HANDOFF)/$(1).log; exit 1; }
.PHONY: views signoff
views: $(SLICE)/final.gds $(TOP)/final.gds $(SLICE_VIEW_FILES)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/final.spef $(HANDOFF)/ && \
	  for file in final.gds final.v final.spef; do mv $(HANDOFF)/$$file $(HANDOFF)/are_slice.$${file#final.}; done
	cp $(SLICE_VIEW_FILES) constraints/are_slice.*.sdc constraints/are_top.*.sdc $(HANDOFF)/
	cp $(TOP)/final.gds $(HANDOFF)/are_top.gds
	cp $(TOP)/final.v $(HANDOFF)/are_top.v
	cp $(TOP)/final.spef $(HANDOFF)/are_top.spef
	grep -v '^ *set_driving_cell' $(TOP_FUNC_SDC) > $(HANDOFF)/are_top.sdc
	$(call handoff_view,lef,,are_top.lef,slow)
	$(call handoff_view,slow,$(SS_LIBS),are_top_slow.lib,slow)
	$(call handoff_view,fast,$(FF_LIBS),are_top_fast.lib,fast)
	$(call handoff_view,typical,$(TT_LIBS),are_top_typical.lib,typical)
	ls $(HANDOFF)

# full sign-off of both levels from a clean checkout, then the project's own scripts
signoff: gds-slice views-slice gds-top
	signoff run signoff/are_slice.toml -j 8
	signoff run signoff/are_top.toml -j 8
	$(MAKE) --no-print-directory checks
