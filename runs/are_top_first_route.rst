Top, clock tree, first route and first sign-off
===============================================

We took the placed top through the new stages (``make finish-top gds-top``, 8 threads) with
the views of the routed slice: the designed ``clk`` trunk and the register trees hung on it,
routing on M2 to M7, a clock balance and timing ECO on the extracted layout, fill and the GDS
with the slice's own GDS merged in. From placement to GDS the flow takes about eight minutes:
the clock tree 0.6, routing 2.2, the ECO 3.5, finishing 0.5 and the GDS merge 1.4.

Clock tree
----------

The trunk runs from the southwest corner up the west strip on M7 and along the centre
channel on M6 to a root between the middle columns, then as a balanced binary tree to the
four columns, where each last wire splits to the two facing slices' clock pins. Ten buffers
(BUFx16f, LVT) stand at sites placed by script, each level of the channel in a lane of its
own. The top's registers hang on taps: the 22 link registers of each slice on that slice's
column wire, and the two clusters of the remaining top logic (876 registers in and beside the
west strip, 1,605 in the NACK merge) on a buffer beside the root pair, at the depth of the
branch points above the columns. Delay chains ahead of the taps bring every tree to the
slices' mean register arrival, which the slice view gives as the latest register less half
of the 50 ps skew budget.

The arrivals below are late arrivals at the slow corner with the 5% derate, from the
extraction after the ECO.

.. list-table::
   :header-rows: 1

   * - point
     - arrival (ps)
   * - slice clock pins, columns 0, 2 and 3 (budget 300, or 315 with the derate)
     - 319 to 333
   * - slice clock pins, column 1 (slices 1 and 5)
     - 364 to 366
   * - link registers, eight trees of 22 (4 to 7 delay buffers each)
     - 537 to 549
   * - west cluster, 876 registers (1 delay buffer)
     - 535 to 550
   * - NACK merge cluster, 1,605 registers (1 delay buffer)
     - 517 to 550
   * - slices' latest registers (clock pin plus the view's insertion)
     - about 530 to 575

The top's registers thus spread over 33 ps, and lie within 30 ps of the slices' mean except
where column 1 comes late. Column 1's last wire runs through the NACK merge cluster, where the
router still detours it (wire capacitance 15.7 fF against 11 fF on the other three columns),
so that its two slices come 45 ps after the others, past the 20 ps that the specification
allows between slices.

Three things decided the tree.

* The rule is single width with double spacing. M6 and M7 take only the widths of their width
  table (32, 160, 288 nm and up), so the router wrote a 64 nm rule as default-width taper, and
  a 160 nm wire does not fit between the via stacks that join each rail to the M7 straps in
  the channel. Left to itself, the router stepped the trunk between two tracks at every strap
  (two V6 vias each 2.7 um) and the slices' clock pins came at 366 to 417 ps (extracted),
  50 ps apart. Each long run is now laid before global routing on the nearest M6 track that
  clears the stacks, and the trunk nets keep to M6 or M7 alone: 306 to 320 ps, 14 ps apart.
* The tree builder's own double-spacing rule on the upper levels of the register trees
  filled the channel. The NACK merge's 96 clock gates each drive registers over 60 to 120 um
  of the channel, and with the rule the tightest gcell came to 134% of what the detailed
  router can fill (106% before the tree). Detailed routing then stopped at 4,700 to 14,000
  violations (M2 and M4 spacing and shorts at x 230 to 280 um). Without the rule the tightest
  gcell is 114% and the route closes with none.
* Hung on a column, the NACK merge's tree came 20 to 30 ps after the slices with no delay
  buffer at all (the tree builder had also delayed it for hold between the trees), and its
  latest registers reached 588 to 639 ps once routed, past the 595 ps insertion limit. Hung a
  level higher, it needs one or two delay buffers.

The balance point is squeezed from both sides. Aimed at the slices' latest registers, all
eight ``s*_out_ready`` ports missed setup by 9 to 25 ps, since their 400 ps budget counts
from the mean arrival of the top's registers and the enable's tree inside the slice takes
most of the rest. Aimed at the slices' mean, the ingress ports miss hold at the fast corner
by up to 51 ps: the trunk is mostly wire, which the fast corner does not speed up, so at
that corner the slices' clock pins lie nearer the top's registers than at the slow corner.
The ECO pays that with hold buffers at the ingress ports.

Route and ECO
-------------

Global routing used 3.8% of the tracks with no overflow, and its tightest gcell came to 108%
of what the detailed router can fill. Setup was repaired on the global routes (27 buffers),
and detailed routing closed with no violation in 17 s. Hold waits for the extraction: on it,
the ingress ports missed hold by up to 51 ps at the fast corner, and the out_ready ports
setup by 13 ps.

The ECO stage (``make eco-top``) reads the extracted layout, sets the delay chains once more
from it, repairs setup and then hold, and routes the changes. Hold repair added 10,241
buffers, nearly all on the ingress data between the port buffers and the slice pins, and
the route closed again with no violation. Hold repair also delayed ``s1_out_ready`` and
``s5_out_ready``, which reach the late column 1, and these two then missed setup by 51 and
54 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - router violations
     - hold buffers
   * - clock tree (estimate)
     - +2.2
     - 0
     - -21.9
     -
     - 5,411
   * - global route (estimate)
     - -29.0
     -
     - -17.0
     -
     - 5,432
   * - detailed route (extracted)
     - -12.6
     - -43.7
     - -51.4
     - 0
     - 5,432
   * - ECO (extracted)
     - -53.6
     - -104.0
     - +2.5
     - 0
     - 15,673

Tried and dropped on the way: 116 um spans between trunk buffers (slower than 175 um, since
the 30 ps of each BUFx16f outweigh the wire), a buffer for each slice after the column split
(30 ps more insertion, and no slice nearer the budget), and a global-routing cut of half the
M6 tracks for the trunk, which overflowed the channel on 537 gcell edges.

Sign-off
--------

We ran ``signoff run signoff/are_top.toml -j 8 --record`` on the final database, after the
slice's own run had passed. At the time of writing, 22 minutes in, these checks had ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, equiv, rtl, parasitics, placement, corners, crossings, grid,
       bench, macros, coverage, power, routing, ir
     - pass (IR with the 264 bump sites of the grid as sources)
   * - slack
     - setup -54.5 ps at SS in ``func`` (``s5_out_ready`` and ``s1_out_ready``, 5 endpoints,
       -115.9 ps in all); hold -0.4 ps at FF in both modes (``s5_out_ready``)
   * - electrical
     - four pins of one 20-load repair net at 321.6 ps slew against 320 ps
   * - structure
     - the 13 reserved bits ``cfg_data[55:43]`` are unread inputs; they are now listed under
       ``[[allow]]`` with their reason, for the next run
   * - gatesim
     - all 12 runs, on the synthesized netlist too: the slice's ``credit_overflow``
       assertion fires at the first edge from a random start
   * - lvs
     - the GDS was the previous build's, since make did not see the new DEF; the rule is
       mended and the GDS must be streamed again

The drc, clocks, sdc, constrained, exceptions, mutants, levels, goals and record checks were
still running. Each miss stands in the pending list with its figure and cause. Not run
after the fixes: a new GDS, and the timing, structure, lvs and drc checks on it.

Excerpt of the sign-off log:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 65 s
   FAIL  electrical   11 of 13 items passed, 174 s
           fail slew/func/SS: 4 pins over; worst rebuffer82/A 0.3216 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed, 176 s
           fail setup/func/SS: -0.054524 ns (at least 0), s5_out_ready to u_slice5/out_ready; 5 of 10024 endpoints miss
           fail hold/func/FF: -0.000413 ns (at least 0), s5_out_ready to u_slice5/out_ready; 1 of 10020 endpoints miss
   FAIL  gatesim      0 of 12 items passed, 539 s
           fail synth/test=workload: ... Assertion failed in are_top_tb.dut.u_u_slice2.u_rollback.u_nack_link.credit_overflow
   PASS  routing      5 of 5 items passed, 783 s
   FAIL  lvs          0 of 3 items passed, 925 s
   PASS  ir           2 of 2 items passed, 1301 s
