Slice, memory pin edges against the M5 straps
=============================================

The top's second full sign-off (``are_top_west_merge``) found 94 markers of M4.S.2 (M4
spacing, 31 nm against 40 nm, on facing edges 12 nm long) inside every slice, all about
70.8 um from the slice's west edge. The slice's own sign-off had passed, because its deck
ran on 58 of the slice's 289 windows and none of them lay there.

Cause
-----

The four slot banks of the west column are placed flipped (MY), so their pins stand on their
east edge, at x 70.919 um. The slice's M5 supply straps come in pairs on a 5.4 um pitch, and
one pair (VSS 70.620 to 70.740, VDD 70.812 to 70.932) lay right over that edge. The power grid
drops a VIA45 wherever an M5 strap crosses a memory's M4 supply bar, and the bars end 48 nm
inside the edge, so the via's M4 enclosure (x 70.818 to 70.864) ended 31 nm from the router's
wire into the pin beside it (from x 70.895). A marker in the top's window at slice 6 reads::

   M4 (430.434,160.788;430.480,160.812)   enclosure of VIA45 on the VDD bar
   M4 (430.511,160.776;430.824,160.800)   the router's wire into a pin, from the pin's inner end

Nothing of the kind happens at the other nine memories, whose pin edges lay 0.5 to 2.5 um
from the nearest strap. The memories ship as abstracts, so only the grid's vias and the
router's wires are drawn there; the bars and pins themselves come from the LEF.

Pin edges against the nearest M5 strap, read from the routed slice (script in the session,
not kept):

.. list-table::
   :header-rows: 1

   * - memories
     - orientation
     - pin edge (um)
     - nearest strap, before
     - pin edge, after
     - nearest strap, after
   * - slot banks 0 to 3
     - MY
     - 70.919
     - under the pair (0)
     - 70.120
     - 0.500
   * - slot banks 4 to 7
     - R0
     - 90.919
     - 1.301
     - 90.919
     - 1.301
   * - rank table
     - R0
     - 43.109
     - 0.511
     - 42.310
     - 1.310
   * - staging, west
     - MY
     - 34.330
     - 1.198
     - 34.330
     - 1.198
   * - staging, east
     - R0
     - 127.508
     - 2.512
     - 127.508
     - 2.512

Fix
---

The slice's macro script (``flow/are_slice/macros.tcl``) now moves a pin edge that lies
within ``PIN_EDGE_STRAP_CLEARANCE`` (0.5 um) of a strap pair off it, away from the pins' side,
so that the channel in front of the pins keeps its width, and the floorplan stops if any
memory's pin edge still lies that close. The west slot column moved 0.8 um west, and the
rank table with it. Nothing in the deck or the sign-off configuration changed.

The moved column cost 3 ps at detailed placement (worst slack -3.2 ps against +13.4 ps after
global placement, on a rollback-to-merge path), so the placement stage now runs one setup
repair after legalisation, with a 5 ps margin.

Runs
----

The DRC runs below are on the slice of commit 359057d (the fix, before the RTL change of
commit f7d3842), each with its own ``--out``. Each draw ran the deck on 58 of the 289
windows, and the windows over the moved pin edge are counted from their GDS clips.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - windows over the west column's pin edge
   * - ``signoff run signoff/are_slice.toml --only drc`` (default draw)
     - PASS, 1,060 s at 4 threads
     - 9, from y 27.7 to 85.5 um
   * - the same with ``--seed 1``
     - PASS, 2,681 s at 3 threads beside other runs
     - 12, from y 0.3 to 85.5 um
   * - the same with ``--seed 2``
     - PASS, 2,566 s at 3 threads beside other runs
     - 9, from y 0.3 to 76.1 um

Together the three draws cover the pin edge of the west column from 0.3 to 85.5 um, which
is slot banks 0 to 3 except the top 14 um of bank 3.

The slice was then routed again on the fixed RTL of commit f7d3842, with the same floorplan,
and its full sign-off passed (SIGNOFF PASS, see ``function_misses``). Its DRC was run on the
same three draws:

.. list-table::
   :header-rows: 1

   * - run, slice of commit f7d3842
     - result
     - windows over the west column's pin edge
   * - full sign-off (default draw)
     - PASS, 0 markers beyond the stock rules
     - 12, from y 18.3 to 104.4 um
   * - ``--only drc --seed 1``
     - PASS, 1,161 s at 3 threads
     - 10, from y 0.5 to 85.5 um
   * - ``--only drc --seed 2``
     - PASS, 1,102 s at 3 threads
     - 10, from y 0.5 to 104.4 um

On this layout the three draws together cover the whole pin edge of the column, y 0.5 to
104.4 um (the column spans 6.5 to 99.4 um). Each draw still runs the deck on 58 of the
slice's 289 windows, so most of the slice stays unchecked by any one sign-off run; the top's
own DRC draws further windows over all eight slices.
