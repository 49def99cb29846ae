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

.PHONY: all setup synth-slice floorplan-slice pdn-slice place-slice check-floorplan check-shape \
  eqcheck-slice early-slice picture-slice model tool-versions FORCE
.DELETE_ON_ERROR:

all: place-slice

# content stamps
# A stage's .sha holds the sums of its inputs and is rewritten only when they change,
# so a stage is redone for new content, never for a new date.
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
$(SLICE)/2_floorplan.sha: $(SLICE)/1_synth.sha FORCE
	$(call stamp,$@,$< flow/floorplan.tcl flow/are_slice/macros.tcl flow/are_slice/pins.tcl $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))
$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.sha $(SLICE)/1_synth.v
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

# own checks
check-floorplan: $(SLICE)/7_place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(SLICE)/2_floorplan.def CHECK_SETTINGS=flow/settings/are_slice.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_STAGE=place CHECK_DEF=$(SLICE)/7_place.def CHECK_SETTINGS=flow/settings/are_slice.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl

check-shape: $(SLICE)/1_synth.v $(SLICE)/7_place.odb
	tclsh scripts/check_shape.tcl $(SLICE)/1_synth.v $(wildcard $(SLICE)/*.def)

# equivalence of the placed, scan-stitched netlist
eqcheck-slice: $(SLICE)/7_place.odb
	$(call equiv_slice,$(realpath $(SLICE))/equiv,$(SLICE)/7_place.odb,$(SLICE_RTL),$(SLICE)/synth/stages)

# sign-off's early checks on the placed layout
early-slice: $(SLICE)/7_place.odb
	signoff run signoff/are_slice.toml --early $(SLICE)/7_place.def

picture-slice: $(SLICE)/7_place.odb
	PICTURE_DEF=$(SLICE)/7_place.def PICTURE_PNG=$(SLICE)/are_slice.png PICTURE_OPTIONS="{Nets/Power false} {Nets/Ground false}" \
	  PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/picture.tcl

model:
	$(MAKE) -C model

tool-versions:
	@$(TOOL_VERSIONS)

FORCE:
-include flow/top.mk
