Top clock: a feed repeater and a trim of the chains' last buffer (fifth attempt, not kept)
==========================================================================================

Run ``top_clock_aim`` (layout 6, commit 664f96d) left the top's registers 0.8 ps before the
chip's mean clock arrival at the slow corner and 5.1 ps after it at the fast one, by the own
flat check, where a few picoseconds are asked. This run tried two changes to the clock tree
stage on that layout, from the tree stage on, each judged first at the flow's own reading on
the routed top and the second also by sign-off's slack and the flat check. Neither narrowed
the difference, and neither is kept: the main branch keeps the clock of commit 664f96d.

Where the difference sits
-------------------------

A probe on layout 6 with the flow's extracted parasitics read, tree by tree, how the mean of
each large tree's registers moves when one level of its buffers changes threshold or size:

.. list-table::
   :header-rows: 1

   * - change on ``top_clock_0`` (740 registers)
     - slow corner
     - fast corner
   * - the tree's root buffer, SLVT to LVT
     - +4.6 ps
     - +1.4 ps
   * - its second level (4 buffers), SLVT to LVT
     - +4.5 ps
     - +1.6 ps
   * - its leaves (12 buffers), LVT to SLVT
     - -4.1 ps
     - -1.3 ps

On the flow's reading the two large trees without a delay buffer, ``top_clock_0`` and
``top_clock_1`` (the NACK merge south and north of the channel's mouth), came 7.4 to 11.2 ps
later against the aim at the fast corner than at the slow one, with whichever of the five tap
sizes they had, while the slices' link trees, whose delay is mostly a chain of LVT delay
buffers, came about 2 ps earlier there. LVT cells narrow the difference by about 3 ps for
each 4.5 ps that they add at the slow corner, and those two trees have no delay buffer to
give that time back. The third, ``top_clock_2`` (the job table and configuration under the channel's
mouth), had one LVT delay buffer and came 4.5 ps (slow) and 8.6 ps (fast) after the aim,
because the chain's 20 ps step was too coarse for its tap sizes: with the buffer in SLVT
and sized BUFx3 it came 3.4 ps before and 5.3 ps after.

Changes tried
-------------

1. A repeater halfway along the 157 um feed wire from the western node to the west strip's
   repeater, to take wire delay, which is the same at both corners, out of the strip's trees.
   Estimated parasitics gave +3 ps slow and -2 ps fast on each tree. Routed and extracted,
   the repeater made the strip's taps 11.3 ps later at the slow corner (339.5 against
   328.2 ps at ``top_clock_0``), the balance took the mouth tree's delay buffer away, and
   the flow read the top's mean 2.9 ps before its aim (slow) and 5.4 ps after it (fast),
   a difference of 8.3 ps against 5.7 ps on layout 6. Not carried to sign-off.
2. Without the repeater: the balance's last trim also chose the master of the chain buffer
   next to each tap (BUFx2 LVT, or BUFx2, BUFx3, BUFx4f or BUFx6f in SLVT), and its aim was
   calibrated again on layout 6 (3.5 ps slow and 5.0 ps fast before the slices' mean, from
   5.0 and 6.0 ps). The mouth tree took a BUFx2 in SLVT and came within 3.1 ps (slow) and
   4.4 ps (fast) of the aim, the others within 4.6 and 4.1 ps and 5.9 and 2.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 6 (664f96d)
     - change 2
   * - the flow's reading, top against its aim (slow, fast)
     - +0.7 ps, +6.4 ps (aim 5.0 and 6.0 ps before the slices)
     - -3.3 ps, +4.0 ps (aim 3.5 and 5.0 ps before the slices)
   * - flat check, top's registers against the chip's mean, with and without the derate
     - -0.8 ps, +5.1 ps
     - -1.5 ps, +5.2 ps
   * - sign-off setup (SS), hold (FF), ``--only slack``
     - +29.7 ps, +7.8 ps
     - +14.6 ps, +7.8 ps
   * - flat setup, hold
     - +27.3 ps, +7.8 ps
     - +15.9 ps, +7.8 ps
   * - flat insertion, spread
     - 586.6 ps, 81.4 ps
     - 590.9 ps, 84.8 ps

The flat check read change 2 no better than layout 6, and sign-off's setup fell by 15 ps
(the path was not traced).
Its calibrated aim missed the flat reading by 1.8 ps (slow) and 1.2 ps (fast), where on
layout 6 it had been exact: the offset between the flow's extraction and sign-off's moves by
about as much from one layout to the next as was left to gain.

Cause, as it stands
-------------------

The mean of the top's registers against the chip's is set by the three large trees in the
west strip, which take 2,588 of the top's 2,764 registers. Their buffers above the leaves
are SLVT and their feed is long wire, and both shrink less from the slow corner to the fast
one than the slices' LVT trees; sizes of tap and chain buffer move each tree by a few
picoseconds at both corners together and leave the 7 to 10 ps between the corners. Turning
the trees' upper levels to LVT would take that difference away at some 9 ps more at the slow
corner, which needs the trees to start that much earlier: the slices set the chip's latest
register (586.6 ps against the 595 ps insertion limit), so delaying the slices is not open,
and the two large trees already hang, with no delay buffer, from the node above the western
columns. That is the fifth attempt; the figure stays at -0.8 and +5.1 ps (run
``top_clock_aim``).

Not run: full sign-off of either change, and any change to the tree builder's own settings
for these trees.
