Top, power grid for the slices' current
=======================================

Sign-off 1.6d counts each slice with the 80 mW of its own run, 114 mA at 0.7 V, and the
top's second full sign-off failed static IR drop on both rails:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1386 s
           fail drop/VDD: 4.5357 % (at most 2), 31.7 mV at u_slice1 (266.727, 260.637)
           fail drop/VSS: 3.6063 % (at most 2), 25.2 mV at u_slice4 (92.919, 88.587)

The solver joins a slice's supply to each of its 30 M6 pin straps at one node, in the
slice's middle column, so every slice draws its whole current through the M7 straps next to
that column. The largest currents in ``ir/VDD.current.csv`` were 12.4 mA along single M9
straps next to a bump, 10.1 mA along M8 and 3.7 mA in one M6-M7 via array at a slice's
middle. Three things added up: every bump fed the mesh at one 1.6 um point, the M8 and M9
straps (1.6 um on a 10 um pitch, so 2.5 ohm a square at sign-off's 0.4 ohm a square) were
thin, and the VDD bump columns stood 17 um from the slices' middles.

Drop budget
-----------

The top may take 2% of the supply (14 mV). For one net of one slice, 3.8 mA comes into each
M6 pin strap, and sign-off takes 0.4 ohm a square on M7 to M9 and 8.2 ohm (V6, V7) or 6.3
ohm (V8) a cut.

.. list-table::
   :header-rows: 1

   * - part of the path
     - sizing
     - drop
   * - M6 pin strap to the middle node
     - nearest M7 strap of the net 1 to 2.7 um away (1.3 ohm/um)
     - 3 to 5 mV
   * - V6 arrays
     - 4 by 7 cuts, 0.29 ohm
     - 0.8 mV
   * - M7 from an M8 crossing to an M6 crossing
     - 0.544 um straps, M8 crossings 6 um apart, runs up to 3 um
     - 1 to 2 mV
   * - V7 and V8 arrays
     - 26 by 7 and 17 by 18 cuts, 0.05 and 0.02 ohm
     - 0.2 mV
   * - M8 across to the middle column
     - 2.0 um straps on a 6 um pitch (1.2 ohm a square), pad edge 2.9 um from the middle
     - 2.5 mV
   * - M9 between the rows of pads
     - 2.0 um straps on a 6 um pitch, 13.5 um from a pad's edge to the midpoint
     - 2.5 mV
   * - total
     -
     - about 12 mV (1.7%)

M8 and M9 now take the widest strap that the kit allows (2.0 um) at its wide-metal spacing
(1.0 um). Each bump is a 16 um square pad on the same arrays as before (43.4 by 43.1 um for
each net, the other net at the centres, so neighbouring bumps stand 30.6 um apart, which
suits micro-bumps), and it feeds every crossing of its net's M9 and M8 straps under the pad
(four to nine points, seven on average). The arrays are shifted so that a column of each net stands 10.9 um
either side of every slice's middle, and only bumps whose pad lies wholly on the core are
kept (120 for VDD, 128 for VSS). The M7 straps stay as they were, so the channels keep their
tracks.

The slice's abstract offers all 30 M6 straps of each net as pins (M6, 1.08 to 160.76 um
along the slice), so the top lands on every one of them and the slice side needs no change.

Runs
----

Each grid was first judged at the grid stage with a drop estimate in OpenROAD on the grid
stage's DEF, with the slices at 80 mW and sign-off's resistances. On the old database it read
31.6 mV against sign-off's 31.7.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - denser M7 over the slices
     - M7 as before (kept)
     - M8 as before
   * - M7 over the slices
     - 0.544 um, 5.4 um pitch
     - 0.544 um, 2.16 um pitch
     - 0.544 um, 5.4 um pitch
     - 0.544 um, 5.4 um pitch
   * - M8
     - 1.6 um, 10 um pitch
     - 2.0 um, 6 um pitch
     - 2.0 um, 6 um pitch
     - 1.6 um, 10 um pitch
   * - M9
     - 1.6 um, 10 um pitch
     - 2.0 um, 6 um pitch
     - 2.0 um, 6 um pitch
     - 2.0 um, 6 um pitch
   * - bumps
     - one point each
     - 16 um pads
     - 16 um pads
     - 16 um pads
   * - IR VDD
     - 4.54% (31.7 mV), u_slice1
     - 1.13% (estimate)
     - 1.77% (12.4 mV), u_slice1
     - 2.31% (estimate)
   * - IR VSS
     - 3.61% (25.2 mV), u_slice4
     - 1.04% (estimate)
     - 1.65% (11.6 mV), u_slice3
     - 2.27% (estimate)
   * - own check ``ir_sum``
     - 5.00%, 4.07%
     -
     - 2.23%, 2.11%
     -
   * - setup WNS (sign-off, SS)
     - +4.7 ps
     - -18.0 ps (s6_out_ready)
     - -12.7 ps (s2_out_ready)
     - not built
   * - hold WNS (sign-off, FF)
     - +1.5 ps
     - +3.2 ps
     - +1.7 ps
     - not built
   * - router violations, overflow
     - 0, none
     - 0, none
     - 0, none
     - not built

The denser M7 over the slices gave the lowest drop, but it changed the placer's routing
estimate, the placement and the clock tree, and sign-off then found 8 setup misses at the
slices' ``out_ready`` ports and an unbuffered ``rst_n`` port. With the M7 straps as before
the placement is the same as before, yet the clock tree still comes out differently from its
first step (top taps 285.6 and 304.4 ps against 281.9 and 300.7 ps), and the same port paths
miss by 12.7 ps (8 endpoints, 67.5 ps in all). The old grid rebuilt with the same thread
count gives exactly the old clock tree and slack (-2.59 ps at the flow's finish), so the
flow is repeatable and the change comes from the grid, most likely from the new M7-M8 via
positions, which shift global routing's capacity by 138 of 11,060,749 tracks. These ports
had 4.7 ps of margin, and their slack follows the clock arrival at the registers that the
SDC takes for the port budgets.

Keeping M8 exactly as before leaves M1 to M8 and the M7-M8 vias unchanged, so that the
layout below M9 would be rebuilt as it was, but the estimate then reads 2.31% on VDD, since
M8 carries the slices' current across to their middles. That grid was not built. The kept
grid passes the drop with 0.23% to spare and misses setup at these ports, which stays listed
until the port budgets or the clock balance take up the shift.

Sign-off's routing check, whose router checker reads the grid's wires and vias with the
technology LEF's rules, passed (5 of 5 items, 0 markers). Not run: the DRC deck (about 70
minutes at the top), the rest of sign-off and the project's other checks. The new vias use
the cut pitches that passed before (0.078 um for M6-M7 and M7-M8, 0.114 um for M8-M9), and
the M8 and M9 straps sit exactly at the 1.0 um wide-metal spacing. The IR pictures (``are_top_ir_before.png`` and
``are_top_ir_after.png``, VDD above and VSS below, 0 to 35 mV from blue to red, each slice
drawn with the drop at its supply node) come from ``scripts/ir_map.py`` on sign-off's
``ir`` folder.

The grid then went into the closing run with the clock tree of ``are_top_clock_tree`` and the
slice of commit f7d3842 (commit fda8600). Its full sign-off read the same drop, 1.77% on VDD
and 1.65% on VSS, ``ir_sum`` read 2.28% and 2.13% with the new slice's 0.51% and 0.48%, and
its DRC draw of 490 windows found no marker beyond the stock rules, so the grid's vias break
no rule there.
