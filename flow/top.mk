# Chip top: slice views, synthesis, floorplan with the slices, power grid and placement

TOP := build/are_top
SLICE_VIEWS := $(SLICE)/views
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/are_top.json"))["files"]))')
TOP_FUNC_SDC := constraints/are_top.func.sdc
TOP_SETTINGS := flow/settings/are_top.tcl flow/load.tcl
SLICE_LEF := $(SLICE_VIEWS)/are_slice.lef
SLICE_SLOW_LIB := $(SLICE_VIEWS)/are_slice_slow.lib
SLICE_VIEW_FILES := $(SLICE_LEF) $(foreach corner,slow fast typical,$(SLICE_VIEWS)/are_slice_$(corner).lib)
SLICE_ARRIVAL_FILES := $(foreach corner,slow fast,$(SLICE_VIEWS)/internal_arrival.$(corner).txt)

include tools/top.mk

# The slice stands in the top as a macro, beside the memories.
top_stage = DESIGN=are_top STAGE=$(2) RESULTS=$(TOP) SETTINGS=flow/settings/are_top.tcl LEVEL_DIR=flow/are_top \
  SDC=$(TOP_FUNC_SDC) MEMORY_LEFS="$(MEMORY_LEFS) $(SLICE_LEF)" MEMORY_LIBS="$(MEMORY_LIBS) $(SLICE_SLOW_LIB)" \
  $(PLACE_AND_ROUTE_STAGE) $(1) > $(TOP)/logs/$(2).log 2>&1 || { tail -20 $(TOP)/logs/$(2).log; exit 1; }

# $(1): view, $(2): that corner's cell libraries, $(3): file
view_stage = VIEW=$(1) CORNER_LIBS="$(2)" CHECKPOINT=$(SLICE)/final.odb VIEW_SDC=$(SLICE_VIEWS)/are_slice.sdc \
  VIEW_SPEF=$(SLICE)/final.spef VIEW_FILE=$(3) $(PLACE_AND_ROUTE) flow/views.tcl > $(SLICE_VIEWS)/logs/$(1).log 2>&1 \
  || { tail -20 $(SLICE_VIEWS)/logs/$(1).log; exit 1; }

.PHONY: views-slice synth-top floorplan-top pdn-top place-top early-top picture-top

# slice views
# The abstract and the timing views come from the slice's routed database. The views'
# SDC leaves out the ports' driving cells, which would add their delay to every arc.
views-slice: $(SLICE_VIEW_FILES)
$(SLICE_VIEWS)/views.sha: $(SLICE)/final.sha FORCE
	$(call stamp,$@,$< flow/views.tcl $(SLICE_FUNC_SDC))
$(SLICE_VIEWS)/are_slice.sdc: $(SLICE_VIEWS)/views.sha
	grep -v '^ *set_driving_cell' $(SLICE_FUNC_SDC) > $@
$(SLICE_LEF): $(SLICE_VIEWS)/views.sha $(SLICE)/final.odb
	$(call view_stage,lef,,$@)
$(SLICE_VIEWS)/are_slice_slow.lib: $(SLICE_VIEWS)/views.sha $(SLICE_VIEWS)/are_slice.sdc $(SLICE)/final.odb
	$(call view_stage,slow,$(SS_LIBS),$@)
$(SLICE_VIEWS)/are_slice_fast.lib: $(SLICE_VIEWS)/views.sha $(SLICE_VIEWS)/are_slice.sdc $(SLICE)/final.odb
	$(call view_stage,fast,$(FF_LIBS),$@)
$(SLICE_VIEWS)/are_slice_typical.lib: $(SLICE_VIEWS)/views.sha $(SLICE_VIEWS)/are_slice.sdc $(SLICE)/final.odb
	$(call view_stage,typical,$(TT_LIBS),$@)

# The mean arrival of the slice's registers behind its clock pin, which the top's register
# trees aim at, from the views' SDC without the clock port's driving cell.
$(SLICE_VIEWS)/internal_arrival.%.txt: $(SLICE_VIEWS)/views.sha $(SLICE_VIEWS)/are_slice.sdc $(SLICE)/final.odb \
  flow/clock_arrival.tcl
	CORNER_LIBS="$(call corner_libs,$*)" CHECKPOINT=$(SLICE)/final.odb ARRIVAL_SDC=$(SLICE_VIEWS)/are_slice.sdc \
	  ARRIVAL_SPEF=$(SLICE)/final.spef ARRIVAL_FILE=$@ $(PLACE_AND_ROUTE) flow/clock_arrival.tcl \
	  > $(SLICE_VIEWS)/logs/internal_arrival.$*.log 2>&1 || { tail -20 $(SLICE_VIEWS)/logs/internal_arrival.$*.log; exit 1; }

# synthesis
synth-top: $(TOP)/1_synth.v
$(TOP)/1_synth.sha: $(SLICE_SLOW_LIB) FORCE | $(PLATFORM)/platform.mk
	$(call stamp,$@,$(TOP_RTL) $(TOP_FUNC_SDC) $(TOP_SYNTH_SCRIPT) $(PLATFORM)/platform.mk $(SLICE_SLOW_LIB))
$(TOP)/1_synth.v: $(TOP)/1_synth.sha
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	$(call synthesize_top,$(TOP)/synth,$(TOP_RTL),$(TOP_FUNC_SDC),$(SLICE_SLOW_LIB)) \
	  > $(TOP)/logs/1_synth.log 2>&1 || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }
	cp $(TOP)/synth/are_top.v $@
	@grep -h "FLOW-040" $(TOP)/logs/1_synth.log

# floorplan with the slices and the pins
floorplan-top: $(TOP)/2_floorplan.odb
$(TOP)/2_floorplan.sha: $(TOP)/1_synth.v $(SLICE_LEF) FORCE
	$(call stamp,$@,$< $(SLICE_LEF) flow/floorplan.tcl flow/are_top/macros.tcl flow/are_top/pins.tcl \
	  $(TOP_SETTINGS) $(TOP_FUNC_SDC))
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha | $(TOP)/1_synth.v
	$(call top_stage,flow/floorplan.tcl,2_floorplan)

# power grid and bump sites
pdn-top: $(TOP)/3_pdn.odb
$(TOP)/3_pdn.sha: $(TOP)/2_floorplan.sha FORCE
	$(call stamp,$@,$< flow/are_top/pdn.tcl $(TOP_SETTINGS))
$(TOP)/3_pdn.odb: $(TOP)/3_pdn.sha $(TOP)/2_floorplan.odb
	$(call top_stage,flow/are_top/pdn.tcl,3_pdn)

# scan swap, global placement, scan stitch and detailed placement
$(TOP)/4_scan_swap.sha: $(TOP)/3_pdn.sha FORCE
	$(call stamp,$@,$< flow/scan_swap.tcl $(TOP_SETTINGS))
$(TOP)/4_scan_swap.odb: $(TOP)/4_scan_swap.sha $(TOP)/3_pdn.odb
	$(call top_stage,flow/scan_swap.tcl,4_scan_swap)

$(TOP)/5_global_place.sha: $(TOP)/4_scan_swap.sha FORCE
	$(call stamp,$@,$< flow/are_top/global_place.tcl flow/are_top/link_registers.tcl flow/are_top/west_logic.tcl $(TOP_SETTINGS) $(TOP_FUNC_SDC))
$(TOP)/5_global_place.odb: $(TOP)/5_global_place.sha $(TOP)/4_scan_swap.odb
	$(call top_stage,flow/are_top/global_place.tcl,5_global_place)

$(TOP)/6_scan_stitch.sha: $(TOP)/5_global_place.sha FORCE
	$(call stamp,$@,$< flow/are_top/scan_stitch.tcl $(TOP_SETTINGS))
$(TOP)/6_scan_stitch.odb: $(TOP)/6_scan_stitch.sha $(TOP)/5_global_place.odb
	$(call top_stage,flow/are_top/scan_stitch.tcl,6_scan_stitch)

place-top: $(TOP)/7_place.odb
$(TOP)/7_place.sha: $(TOP)/6_scan_stitch.sha FORCE
	$(call stamp,$@,$< flow/are_top/detail_place.tcl $(TOP_SETTINGS) $(TOP_FUNC_SDC))
$(TOP)/7_place.odb: $(TOP)/7_place.sha $(TOP)/6_scan_stitch.odb
	$(call top_stage,flow/are_top/detail_place.tcl,7_place)
	@grep -h "^Design area\|^worst slack\|^tns" $(TOP)/logs/7_place.log

# sign-off's early checks on the placed layout, with the slice's views
early-top: $(TOP)/7_place.odb $(SLICE_VIEW_FILES)
	signoff run signoff/are_top.toml --early $(TOP)/7_place.def -j $(THREADS)

picture-top: $(TOP)/7_place.odb
	MEMORY_LEFS="$(MEMORY_LEFS) $(SLICE_LEF)" PICTURE_DEF=$(TOP)/7_place.def PICTURE_PNG=$(TOP)/are_top.png \
	  PICTURE_OPTIONS="{Nets/Power false} {Nets/Ground false}" PICTURE_RESOLUTION=$(or $(PICTURE_RESOLUTION),0.15) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/picture.tcl

# clock tree, routing and fill
# From the clock tree on, each corner reads its own view of the slice.
SLICE_FAST_LIB := $(SLICE_VIEWS)/are_slice_fast.lib
top_corner_stage = DESIGN=are_top STAGE=$(2) RESULTS=$(TOP) SETTINGS=flow/settings/are_top.tcl LEVEL_DIR=flow/are_top \
  SDC=$(TOP_FUNC_SDC) SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) CTS_ARGS="$(TOP_CTS_ARGS)" \
  SLICE_ARRIVAL_SLOW=$(SLICE_VIEWS)/internal_arrival.slow.txt SLICE_ARRIVAL_FAST=$(SLICE_VIEWS)/internal_arrival.fast.txt \
  EXTRACT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)" ROUTE_HOOK=$(TOP_ROUTE_HOOK) $(PLACE_AND_ROUTE_STAGE) $(TOP_STAGE_ALLOW) $(1) > $(TOP)/logs/$(2).log 2>&1 \
  || { tail -20 $(TOP)/logs/$(2).log; exit 1; }

.PHONY: cts-top route-top finish-top gds-top picture-routed-top picture-west-top

cts-top: $(TOP)/8_cts.odb
$(TOP)/8_cts.sha: $(TOP)/7_place.sha $(SLICE_ARRIVAL_FILES) FORCE
	$(call stamp,$@,$< flow/are_top/cts.tcl flow/are_top/clock_balance.tcl flow/are_top/load_corners.tcl flow/are_top/hold_margins.tcl tools/top.mk $(TOP_SETTINGS) \
	  $(TOP_FUNC_SDC) $(SLICE_VIEW_FILES) $(SLICE_ARRIVAL_FILES))
$(TOP)/8_cts.odb: $(TOP)/8_cts.sha $(TOP)/7_place.odb
	$(call top_corner_stage,flow/are_top/cts.tcl,8_cts)
	@grep -h "^clock tree: [a-z_0-9]* *\(tap\|clock pin\)\|^cells:\|^worst slack\|^tns" $(TOP)/logs/8_cts.log | tail -24

route-top: $(TOP)/9_route.odb
$(TOP)/9_route.sha: $(TOP)/8_cts.sha FORCE
	$(call stamp,$@,$< flow/are_top/route.tcl flow/are_top/load_corners.tcl $(SLICE_EXTRACT) $(TOP_ROUTE_HOOK) $(TOP_SETTINGS) $(TOP_FUNC_SDC))
$(TOP)/9_route.odb: $(TOP)/9_route.sha $(TOP)/8_cts.odb
	$(call top_corner_stage,flow/are_top/route.tcl,9_route)
	@grep -h "^\[INFO GRT-0096\]\|^Total  \|^\[INFO DRT-.*violations\|^worst slack\|^tns" $(TOP)/logs/9_route.log | tail -8

TOP_ROUTED := 9_eco
finish-top: $(TOP)/final.odb
$(TOP)/final.sha: $(TOP)/$(TOP_ROUTED).sha FORCE
	$(call stamp,$@,$< flow/are_top/finish.tcl flow/are_top/load_corners.tcl $(SLICE_EXTRACT) $(TOP_SETTINGS) $(TOP_FUNC_SDC))
$(TOP)/final.odb: $(TOP)/final.sha $(TOP)/$(TOP_ROUTED).odb
	ROUTED=$(TOP_ROUTED) $(call top_corner_stage,flow/are_top/finish.tcl,10_finish)
	@grep -h "^worst slack\|^tns" $(TOP)/logs/10_finish.log
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# GDS: the kit's cells and the slice's own GDS merged into the routed top
# The database is named too: the DEF has no recipe of its own, so make would not see that
# it is new.
gds-top: $(TOP)/final.gds
$(TOP)/final.gds: $(TOP)/final.def $(TOP)/final.odb $(SLICE)/final.gds flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ --tech $(PLATFORM)/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF) \
	  --gds $(wildcard $(PLATFORM)/asap7sc7p5t_28_*.gds) $(SLICE)/final.gds \
	  > $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }

# The west strip and the channel's mouth, where the NACK merge's fence stands.
picture-west-top: $(TOP)/final.def
	MEMORY_LEFS="$(SLICE_LEF)" PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(TOP)/are_top_west.png \
	  PICTURE_OPTIONS="{Nets/Power false} {Nets/Ground false}" PICTURE_RESOLUTION=0.2 PICTURE_AREA="0 40 120 310" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/picture.tcl

picture-routed-top: $(TOP)/final.def
	MEMORY_LEFS="$(SLICE_LEF)" PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(TOP)/are_top_routed.png \
	  PICTURE_OPTIONS="{Nets/Power false} {Nets/Ground false}" PICTURE_RESOLUTION=$(or $(PICTURE_RESOLUTION),0.87) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/picture.tcl

# clock balance and timing repair on the routed database
eco-top: $(TOP)/9_eco.odb
$(TOP)/9_eco.sha: $(TOP)/9_route.sha $(SLICE_ARRIVAL_FILES) FORCE
	$(call stamp,$@,$< flow/are_top/eco.tcl flow/are_top/clock_balance.tcl flow/are_top/load_corners.tcl \
	  flow/hold_repair.tcl flow/are_top/hold_margins.tcl $(SLICE_EXTRACT) \
	  $(TOP_ROUTE_HOOK) $(TOP_SETTINGS) $(TOP_FUNC_SDC) $(SLICE_ARRIVAL_FILES))
$(TOP)/9_eco.odb: $(TOP)/9_eco.sha $(TOP)/9_route.odb
	$(call top_corner_stage,flow/are_top/eco.tcl,9_eco)
	@grep -h "^clock tree: [a-z_0-9]* *tap\|^\[INFO DRT-.*violations\|^worst slack\|^tns" $(TOP)/logs/9_eco.log | tail -16
