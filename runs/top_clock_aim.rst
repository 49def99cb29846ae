Top clock aimed at the chip's mean, and hold at nack_ready
==========================================================

Run ``merge_stale_at_commit`` left the main branch with both sign-offs passing and the own
flat check failing hold by 0.97 ps at the fast corner, from ``nack_ready`` into
``u_nack_merge.read_select[1]``. The top's registers came 6.5 ps (slow) and 13.1 ps (fast)
after the chip's mean clock arrival, so the flat check, which counts the ports from the
chip's mean, read 13.1 ps less hold there than sign-off. The ECO stage had put no port delay
cell on that path, because its endpoint had only about 25 ps of setup.

Hold at nack_ready
------------------

The hold path and the setup path into ``read_select[1]`` part at the AND gate behind the
port buffer. The setup path runs through a hold buffer and an inverter into one input of
the AO33 gate, the hold path straight into another (``_07936_/B2``), where the setup slack
through the pin is 95 ps. Commit 9e32840 puts an input port's delay cell on the last load
pin of its hold path whose setup slack, over every path through it, is at least 45 ps,
instead of on the endpoint or nowhere. On layout 5 (the top rebuilt from the ECO stage):

.. list-table::
   :header-rows: 1

   * - figure
     - layout 4 (79e8672)
     - layout 5 (9e32840)
   * - sign-off setup, hold
     - +21.0 ps, +7.3 ps
     - +18.2 ps, +7.4 ps
   * - flat setup (slow), hold (fast)
     - +27.5 ps, -1.0 ps
     - +26.7 ps, +6.4 ps
   * - top's registers against the chip's mean (slow, fast)
     - +6.5 ps, +13.1 ps
     - +7.4 ps, +14.1 ps

Layout 5 gave SIGNOFF PASS at the top with ``--record`` (29 passed, DRC with 761,092 stock
markers, commit 313ec82), and with it the main branch passed every check. The clock
reference was no better, so the top's clock was taken up once more.

Where the clock gap comes from
------------------------------

The flow's balance read the top's registers 2.4 ps (slow) and 8.1 ps (fast) after the
slices' mean on layout 5, where the flat check read 7.4 and 14.1 ps. Loading the same
database with sign-off's parasitics instead of the flow's moved the balance's own reading to
+10.9 and +16.2 ps, so most of the offset is in the extraction: sign-off's reads about 18%
more capacitance on the trunk's nets than the flow's (27.3 fF against 23.1 fF on
``clock_trunk_1_net``), and the slice pins at 333 to 344 ps where the flow reads 298 to
306 ps. The top's register trees have more of their delay in that wire than the slices'
trees. The rest of the offset, about 2 to 3 ps the other way, is between the slices' mean
from their views and from their own sign-off parasitics.

Two causes kept the balance from closing the gap. The top's two large trees had no delay
buffer left to take away, so they could not come earlier. And their SLVT buffers sped up
less from the slow corner to the fast one than the slices' LVT trees: in the flat check's
paths a slice leaf buffer takes 41.7 ps slow and 18.3 ps fast, a top leaf 30.1 and 21.3 ps,
which left the top 6.7 ps later against the chip at the fast corner than at the slow one.

Commit 664f96d makes three changes to the clock tree stage:

- A second buffer ahead of each column's buffer delays the slices by some 18 ps (sign-off's
  extraction, slow corner), which gives the top's trees room below the slices' mean.
- The trees' leaf buffers are swapped to LVT after the tree is built.
- The balance aims 5.0 ps (slow) and 6.0 ps (fast) before the slices' mean, the offset
  between its own reading and the flat check's measured on layout 5.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 5
     - layout 6 (664f96d)
   * - top's registers against the chip's mean, with the derate (slow, fast)
     - +7.4 ps, +14.1 ps
     - -0.8 ps, +5.1 ps
   * - the same without the derate
     - +7.4 ps, +14.1 ps
     - -0.8 ps, +5.1 ps
   * - the balance's own reading against its aim (slow, fast)
     - (no aim)
     - +0.7 ps, +6.4 ps
   * - flat setup (slow), hold (fast)
     - +26.7 ps, +6.4 ps
     - +27.3 ps, +7.8 ps
   * - flat insertion, spread
     - 570.6 ps, 84.4 ps
     - 586.6 ps, 81.4 ps
   * - flow's final setup, hold
     - +16.2 ps, +8.3 ps
     - +30.9 ps, +8.5 ps

A trial of the first and third changes alone at four threads gave +0.8 and +7.4 ps, and the
LVT leaves took another 1.6 and 2.3 ps off; the layout at eight threads gave the same
figures as the trial. The calibrated reading agrees with the flat check within 1.5 ps.

The insertion rises by 16 ps to 586.6 ps, 8.4 ps under the 595 ps limit. By sign-off's
extraction the trunk reaches the slice pins at 352 to 361 ps at the slow corner (313 to 317
ps by the flow's), against the plan's budget of 300 ps, which layout 5 already missed at 333
to 344 ps (298 to 306 ps by the flow's, the figure that the documents gave). The slices'
trees take 189 ps of the plan's 250 ps below the pin (their views, slow corner), so the sum holds. The fast corner's gap is still above
the few picoseconds asked: the top's tree above its leaves is SLVT, and a whole LVT tree
would be some 20 ps later at the slow corner, which the top cannot take away.

Sign-off
--------

The top on layout 6, with ``signoff run signoff/are_top.toml --record -j 10``::

    PASS  slack        36 of 36 items passed, 66 s
    PASS  ir           2 of 2 items passed, 531 s
    PASS  clocks       16 of 16 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 886 s
            note: survivor 17 (all): rtl/are_slice.sv:293: u_slice3.u_rollback.arrival_pending stuck at 0
    PASS  drc          3 of 3 items passed, 1571 s
            note: 766981 markers lie in 13 rules that stock blocks break too, and are not judged
    figures: ... cell_area_um2=2673.4 wire_length_um=3.5901e+05 power_mw=656.35 period_ns=1 setup_slack_ns=0.029691 hold_slack_ns=0.007766 ...
    SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's layout is that of run ``merge_stale_at_commit``. Its bench gained the run
``held_duplicate_epoch_wrap``, so its function checks ran again on the sources of commit
609fc0f (``--only lock,design,bench,coverage,mutants,gatesim -j 4``): 6 passed, the bench
15 of 15 items, gate-level 24 of 24, and the default draw's one survivor is 11, which the
proof answers. The own checks, on the slice's sign-off of that run and this top::

    scan_flush_slice: PASS 8 chains flushed, 875 to 876 cells
    scan_flush_chip: PASS 67 chains flushed, 3 to 1384 cells
    reset_x_top: PASS no control output X from cycle 5 to 1032, reset released at 32
    reset_x_slice: PASS no control output X from cycle 2 to 616, reset released at 16
    flat_timing: PASS setup 27.3 ps slow, 204.9 ps fast, hold 26.4 ps slow, 7.8 ps fast, clk insertion 586.6 ps, spread 81.4 ps
    slvt_share: PASS are_slice 0.7%, are_top 0.5%, chip 0.6% (limit 35%)
    ir_sum: PASS VDD 2.26%, VSS 2.15% (limit 3%)
    cell_classes_slice: PASS 36337 cells: 7006 registers, 335 clock, 16 gates, 1906 hold, 1130 port, 25944 logic, 3299 taps, 56411 fill
    cell_classes_top: PASS 23355 cells: 2767 registers, 409 clock, 112 gates, 8691 hold, 6233 port, 5143 logic, 10997 taps, 110330 fill
    9 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - top figure
     - layout 4 (79e8672)
     - layout 6 (664f96d)
   * - setup (SS), hold (FF)
     - +21.0 ps, +7.3 ps
     - +29.7 ps, +7.8 ps
   * - IR drop, the larger rail
     - 1.79%
     - 1.80% (VDD; VSS 1.68%)
   * - cell area, wire length
     - 2,535.8 um2, 355,959 um
     - 2,673.4 um2, 359,006 um
   * - hold buffers (own check)
     - 8,319
     - 8,691
   * - flat hold (FF)
     - -1.0 ps
     - +7.8 ps

The flow's own timing of the finished database gives +30.9 ps of setup and +8.5 ps of hold,
so sign-off reads 1.2 ps less setup and 0.7 ps less hold than the flow's extraction, which
the top's margins cover several times over.

``runs/signoff.csv`` holds the top's figures of this run and the slice's of run
``merge_stale_at_commit``.

What was not run
----------------

- ``make signoff`` in a clean clone, ``--release``, the extra DRC draws and the views were
  not run on layout 6 in this run.
- A whole LVT tree and a finer delay step for the chains were not tried.
