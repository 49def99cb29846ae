# are_top settings, by stage

# floorplan
# The die is a 2:1 rectangle round two rows of four slices, each a wide and b high as its
# abstract gives them. With strips of m north and south, channels of c and a west strip of w,
# H = 2b + c + 2m and W = 2H, and the east strip takes the rest, e = W - w - 4a - 3c. Vertical
# sizes are rounded to whole rows and horizontal ones to the M5 pitch, so that the slices sit
# on the rows and their bus pins on the top's M5 tracks. No strip or channel may pass 12 um.
set SLICE_LEF build/are_slice/views/are_slice.lef
set SLICE_MASTER are_slice
set SLICES 8
set NORTH_STRIP 8.0
set SOUTH_STRIP 8.0
set CHANNEL 12.0
set WEST_STRIP 12.0
set STRIP_LIMIT 12.0
set ROW_HEIGHT 0.27
set SLICE_X_GRID 0.048

if {![file readable $SLICE_LEF]} {
  error "settings: no slice abstract at $SLICE_LEF"
}
set lef_text [read [set channel [open $SLICE_LEF]]][close $channel]
if {![regexp "MACRO\\s+$SLICE_MASTER\\M.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)\\s*;" $lef_text -> SLICE_WIDTH SLICE_HEIGHT]} {
  error "settings: $SLICE_LEF has no size for $SLICE_MASTER"
}
unset lef_text channel

set SOUTH_STRIP [expr {round($SOUTH_STRIP / $ROW_HEIGHT) * $ROW_HEIGHT}]
set NORTH_STRIP [expr {round($NORTH_STRIP / $ROW_HEIGHT) * $ROW_HEIGHT}]
set CHANNEL_Y [expr {floor($CHANNEL / $ROW_HEIGHT + 1e-6) * $ROW_HEIGHT}]
set SLICE_PITCH_X [expr {floor(($SLICE_WIDTH + $CHANNEL) / $SLICE_X_GRID + 1e-6) * $SLICE_X_GRID}]
set CHANNEL_X [expr {$SLICE_PITCH_X - $SLICE_WIDTH}]
set WEST_STRIP [expr {floor($WEST_STRIP / $SLICE_X_GRID + 1e-6) * $SLICE_X_GRID}]
set die_height [expr {2 * $SLICE_HEIGHT + $CHANNEL_Y + $SOUTH_STRIP + $NORTH_STRIP}]
set die_width [expr {2 * $die_height}]
set EAST_STRIP [expr {$die_width - $WEST_STRIP - 3 * $SLICE_PITCH_X - $SLICE_WIDTH}]
foreach {name width} [list south $SOUTH_STRIP north $NORTH_STRIP channel $CHANNEL_Y \
    "column channel" $CHANNEL_X west $WEST_STRIP east $EAST_STRIP] {
  if {$width < 0 || $width > $STRIP_LIMIT + 1e-6} {
    error [format "settings: the %s strip comes out %.3f um, outside 0 to %.1f um" $name $width $STRIP_LIMIT]
  }
}
set DIE_SIZE [list [format %.3f $die_width] [format %.3f $die_height]]
set SLICE_COLUMNS [lmap column {0 1 2 3} {format %.3f [expr {$WEST_STRIP + $column * $SLICE_PITCH_X}]}]
set SLICE_ROWS [list [format %.3f [expr {$SOUTH_STRIP + $SLICE_HEIGHT + $CHANNEL_Y}]] [format %.3f $SOUTH_STRIP]]
unset die_width die_height name width

set CORE_MARGIN 1.08
set MACRO_PLACE_HALO {0.54 0.54}
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25
set TAP_ROW_MIN_WIDTH 5

# pins
# Bus pins face their slice's pins straight across the strip on M5. The west edge takes
# the configuration, NACK and scan pins on M4, centred on the channel, and the clocks and
# resets at its south end.
set BUS_PIN_LAYER M5
set WEST_PIN_LAYER M4
set PIN_WIDTH 0.024
set PIN_LENGTH 0.5
set SCAN_PIN_PITCH 0.192
# The west pins stand on every twelfth M4 track. On every fourth, the 200 nets of the
# configuration and NACK ports met the NACK port queue and the command's pin registers at the
# channel's mouth, and the detailed router left 1,412 violations there, and 116 on every eighth.
set WEST_PIN_PITCH 0.576
set WEST_TRACK_PITCH 0.048
set WEST_TRACK_OFFSET 0.012
set CORNER_PINS {clk ref_clk rst_n ref_rst_n}
set CORNER_PIN_START 2.0

# power grid
# Rails on M1 and M2 under the rows, M7 straps across the die that also pick up the slices'
# M6 straps, and the M8 and M9 mesh under the bumps. M8 and M9 take the widest strap that
# the kit allows (2.0 um) at its wide-metal spacing (1.0 um), since M9 is thin and the
# slices' whole current crosses both layers. Straps: width, spacing, pitch and offset from
# the core edge.
set PDN_RAIL_WIDTH 0.018
set PDN_M7_STRAP {0.544 2.156 5.4 1.0}
set PDN_M8_STRAP {2.0 1.0 6.0 2.0}
set PDN_M9_STRAP {2.0 1.0 6.0 2.0}
set PDN_PIN_LAYER M9
# M8 and M9 have no resistance in the platform's RC values, which stops the drop analysis,
# so they take the figures of the kit's extraction rules.
set PDN_UPPER_LAYER_RESISTANCE {M8 8.4e-3 M9 8.9e-3}
# Vias above M6 need wider cut pitches than the generated arrays, or V6 and V8 spacing fails.
set PDN_M6_M7_CUT_PITCH 0.078
set PDN_M8_M9_CUT_PITCH 0.114
set PDN_STACK_COLUMNS 2

# Bumps of each net on a rectangular array at a quarter of the slice pitch, the same pattern
# over every slice, with the other net's bumps at the centres between them. Each bump lands
# on a square pad of BUMP_PAD um.
set BUMP_DIVISION 4
set BUMP_PAD 16.0

# placement
# Port buffers and repairs take no SLVT cells. The top's 8,600 port buffers would otherwise
# all be SLVT, and the chip keeps its SLVT share (35% at most) for the slices' logic.
set PORT_BUFFER_CELL BUFx4_ASAP7_75t_R
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR* DFFL* DHL* DLL* *_ASAP7_75t_SL}
# Hold repair at the clock tree also takes the kit's delay cells, which the list above bars
# with the other small cells. One of them does the work of two or three BUFx2 on each
# ingress input.
set HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set PLACE_DENSITY 0.60

# The top's registers at a slice's inner edge (link ends, tick and reset stages) stand in a
# fence in the channel at that slice's inner pins.
set LINK_FENCE_HEIGHT 2.16
set LINK_FENCE_DENSITY 0.5
set LINK_FENCE_MIN_WIDTH 4.32

# The NACK merge stands in a fence in the west strip, in two boxes north and south of the
# channel's mouth, sized to hold its cells at the fence density and clear of the clock and
# reset corner. The column between the fence and
# the die edge takes the west ports' buffers and the clock and repair buffers that the
# legalizer moves out of the fence, which join no group.
set WEST_FENCE_CELLS u_nack_merge.*
set WEST_FENCE_PORT_CLEARANCE 2.7
set WEST_FENCE_CORNER_CLEARANCE 21.6
# The fences keep 16.2 um clear of the channel for the port buffers and the merge's mux.
set WEST_FENCE_MOUTH 16.2
set WEST_FENCE_DENSITY 0.35
# Global placement keeps the mouth between the fences to this density of cells (percent),
# so that the west ports' nets find their tracks there (flow/are_top/west_logic.tcl).
set MOUTH_DENSITY 25

# extraction
# Resistance of one cut of each via layer, in ohms, as sign-off extracts it. The kit's
# technology LEF gives the cut layers none, so the router's extraction took every via for a
# short and read the trunk's via stacks faster than the delay chains' cells.
set VIA_RESISTANCE {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# scan
# Three chains, two on clk and one on ref_clk. The resets are the asynchronous inputs whose
# first synchronizer stages may not end a chain.
set SCAN_CHAINS 3
set SCAN_CHAIN_CLOCKS {clk clk ref_clk}
set SCAN_ENABLE_PORT scan_en
set SCAN_ENABLE_DELAY 0
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set ASYNCHRONOUS_INPUTS {rst_n ref_rst_n}
