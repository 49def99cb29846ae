# are_slice settings, by stage

# floorplan
# The slice starts at 54% of its core. The synthesized netlist (SLOTS = 768) covers 13,655 um2
# by its LEF outlines, 4,167 of cells and 9,489 of the 13 memories, so the core needs 25,290 um2.
# The chip's 2:1 die, with two rows of four slices, 12 um channels, 8 um strips north and south,
# a 12 um west strip and a 2 um east strip, makes a slice 1.5 um wider than tall. With the core
# 1.08 um inside the die, (b - 0.66)(b - 2.16) = 25,290 gives a height b of 160.38 um and a width
# of 161.84 um, once the core is cut to whole rows and sites. Scan and repair come on top later.
set START_UTILIZATION 54
set START_UTILIZATION_TOLERANCE 2
set PLACED_UTILIZATION_LIMIT 70
set DIE_SIZE {161.838 160.38}
set CORE_MARGIN 1.08
set MACRO_PLACE_HALO {2.16 2.16}
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25
set TAP_ROW_MIN_WIDTH 14

# macros
set STAGING_MEMORY fakeram7_64x256
set SLOT_MEMORY fakeram7_128x64
set RANK_MEMORY fakeram7_256x34
set MACRO_GRID_Y 2.16
set NORTH_STRIP 10.8
set SOUTH_STRIP 5.4
set MERGE_CHANNEL 20
# A memory's pin edge keeps this far from the M5 supply straps. Under a strap pair, the grid's
# vias onto the memory's M4 supply bars land 31 nm from the router's wires into the pins.
set PIN_EDGE_STRAP_CLEARANCE 0.5

# pins
set PIN_LAYER M5
set PIN_TRACK_PITCH 0.048
set PIN_TRACK_OFFSET 0.012
set PIN_TRACK_STEP 2
set PIN_WIDTH 0.024
set PIN_LENGTH 0.5

# power grid
# The slice may lose 1% of its 0.70 V supply (7 mV), with its M6 straps as the supply pins. The
# worst load is the slot cluster at 4.2 W/mm2 (a 128x64 draws 1.5 mW on 361 um2), 6.0 uA/um2.
# A VDD rail (M1 and M2, 28 ohm/um together) carries 0.54 um of rows and drops 0.3 mV between
# M5 straps 5.4 um apart. An M5 strap 0.12 um wide (3.9 ohm/um) carries a 5.4 um stripe and
# drops 1.8 mV between M6 straps 10.8 um apart, and the 5.4 um M5 pitch puts three straps over
# every slot memory's M4 supply bars. The vias count for more than the metal, though: sign-off
# takes 11.8 ohm for each M5-M6 cut, and an M5 strap meets an M6 strap with two cuts. With M6
# straps 10.8 um apart the routed slice (80 mW) dropped 9.2 mV (1.31%) beside the staging
# memories, where one crossing carried up to 1.5 mA. The M6 straps are therefore 5.4 um apart,
# which doubles the crossings and halves the M5 runs. The M5 straps start 4.8 um into the core,
# which puts a pair just inside the rows that end at the halo of the east staging memories.
# With the first pair at 0.3 um those rows ended 0.4 um short of a strap, and the strap
# before it fed 7.7 um of rows, which dropped 7.5 mV there against 4 mV elsewhere.
# Straps: width, spacing, pitch and offset from the core edge
set PDN_PIN_LAYER M6
set PDN_M5_STRAP {0.12 0.072 5.4 4.8}
set PDN_M6_STRAP {0.288 0.096 5.4 0.513}

# placement
# The same cells are barred as in synthesis, for the repairs of every later stage.
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR* DFFL* DHL* DLL*}
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set PLACE_DENSITY 0.60

# scan
set SCAN_CHAINS 8
set SCAN_ENABLE_PORT scan_en
set SCAN_ENABLE_DELAY 0
set SCAN_ENABLE_MAX_FANOUT 64
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
