Release 1.6: the flat hold at nack_ready and the slice's surplus hold cells closed, signed off in a clean clone
===============================================================================================================

Release 1.6 has the RTL, benches and constraints of release 1.5 and lays both levels out again
with three changes to the flow. Commit 4184f86 is the main branch with the retry latency figure
of *Interface* corrected (dccf8df), the slice ECO's constraints read again on each extraction
(b170662), the top's placement and clock changes (ef9c247), the top's input hold margin from the
offset of its registers (8c7eaea), ``VERSION`` at 1.6 (35671e5) and both levels' figures in
``runs/signoff.csv`` (4184f86). It was cloned into a fresh folder beside the locked limits, with
a build folder of its own, and run with an empty HOME and only the machine's tool variables
set::

    env -i HOME=(empty) PATH=... FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
      make signoff THREADS=8 SIGNOFF_JOBS=8

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - miss on release 1.5
     - cause
     - change
   * - own check ``flat_timing``: hold -0.01 ps at the fast corner, ``nack_ready`` into ``u_nack_merge.nack_valid``
     - the top's ECO gave every input 12 ps of hold, set for an offset of about 5 ps between the top's registers, from which sign-off counts the ports, and the engine's mean, from which the flat check counts them; the mended slice's tree came about 20 ps earlier and the offset grew to +14.7 ps at the fast corner
     - the margin is 6.7 ps plus the offset as the layout stands, at the corner where it is larger, taken after the trees are balanced and again before the last trim (``input_hold_margin`` in ``flow/are_top/hold_margins.tcl``); ``make hold-causes`` judges the top's cells against the same margin
   * - ``make hold-causes``: 55 surplus hold cells in the slice, 42 on input paths to registers
     - the slice's ECO stage read its constraints before any parasitics, so its ports counted from ``u_merge.slot_write_word[11]``, 6.4 ps before ``u_rollback.clear_mask[1]``, the register nearest the mean on the routed parasitics, which sign-off and the report take; every input was repaired and trimmed for 6.4 ps more hold than sign-off asks
     - the stage reads its constraints again after each extraction, as the top's stages do

The cause of the slice's surplus was found by loading release 1.5's routed slice three ways:
with the constraints read before the parasitics, as the ECO stage did, the trim found no
surplus cell; with them read again after the parasitics, 55, the report's count. The same
``jt_entry[4]`` path read 18.8 ps of hold against 25.2 ps, from the two reference registers.

The slice's new views changed the top's synthesis (5,592 cells against 5,602), and two layouts
of the top failed before this release:

- The first placed the configuration decoder and the job table in the west strip's mouth (40% of
  the strip's area there and 23% of the channel's first 16 um, against 21% and 2% on release
  1.5). Global routing left 11 edges short of tracks there, the route stage read setup -174.6 ps
  on the NACK merge's entry records before its repair, and the detailed router ended with 16
  violations at x 1 to 12 um, y 168 to 170 um. Global placement now keeps the mouth to 25% of
  cells (``MOUTH_DENSITY``), with the blockages removed after it, since taps and row ends under
  them fail the placement check; the mouth came to 13% and routed with 0 violations.
- The second, with the mouth kept, routed clean, but the job table's done flags of slices 5 and
  7, placed by their slices at 265 to 599 um, fell on the mouth's register tree. The tree
  builder bounds skew, so the whole tree came 150 ps after the slices' mean (615.6 against
  465.4 ps at the clock tree stage), and the ECO ended with setup -66.1 ps and hold -6.1 ps.
  A cluster of fewer than 32 sinks that lies nearer to a slice's link tap than to any other
  cluster now hangs on that tap (4 sinks on slice 5's, 2 on slice 7's); the mouth's tree came
  to 466.6 ps against the aim of 465.3 ps.

A try that kept only the strip part of the mouth, without the channel's first 16 um, failed
setup at placement by 40.9 ps inside the NACK merge's fence and was not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - ``make signoff``, slice
     - SIGNOFF PASS are_slice: 29 passed (the record compared, 24 of 24)
     - DRC 817 s, mutants 871 s
   * - ``make signoff``, top
     - SIGNOFF PASS are_top: 30 passed (the record compared, 20 of 20)
     - DRC 2,404 s, mutants 1,708 s
   * - ``make signoff``, own checks
     - 9 passed, 0 failed
     - 65 minutes in all
   * - ``signoff run --release``, slice then top, in the clean clone after ``make signoff``
     - SIGNOFF PASS are_slice: 29 passed; SIGNOFF PASS are_top: 30 passed
     - 14.3 and 38.9 minutes
   * - ``.ci/run`` in a fresh clone of 4184f86, empty HOME
     - 9 passed, 0 failed
     - 13.0 minutes
   * - slice ``--only drc --seed 1`` and ``--seed 2``, ``-j 3`` each, on the build of the working copy
     - drc PASS at each, 58 of 289 windows, 25,054 and 24,361 markers in 11 stock rules
     - 690 s and 653 s
   * - ``make views HANDOFF_RUN=release_1_6``, ``make check-views``, ``make pin-order``, on the build of the working copy
     - every interface within its budget at the slow, fast and typical corners; the bad input (``views_late_ingress``) fails as it must; both pin CSVs unchanged
     - 82 s together
   * - ``make hold-causes``, same build
     - top 239 cells of the hold class, none surplus; slice 1,406, none surplus
     - 21 s

The working copy's build and the clean clone built byte-identical GDS at both levels (top
``dfafe7c3...``, slice ``881679a7...``), so the views, pictures and hold report made on the first
build read the release layouts.

From the log of ``make signoff``::

    PASS  drc          3 of 3 items passed, 817 s
            note: 24947 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 871 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS are_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1708 s
            note: survivor 10 (all): rtl/are_fifo.sv:60: bit 1 of a constant inverted in 'entries[entry]', in the logic of u_slice6.u_rollback.u_nack_queue.contents ...
            note: survivor 17 (all): rtl/are_slice.sv:293: u_slice3.u_rollback.arrival_pending stuck at 0
            note: survivor 91 (control): rtl/are_merge.sv:298: u_slice4.u_merge.rolled_back_now stuck at 0
            note: survivor 101 (control): rtl/are_rollback.sv:94: u_slice6.u_rollback.time_now[26] stuck at 0 ...
    PASS  drc          3 of 3 items passed, 2404 s
            note: 760324 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS setup 15.3 ps slow, 190.0 ps fast, hold 28.8 ps slow, 5.9 ps fast, clk insertion 560.8 ps, spread 87.9 ps
    slvt_share: PASS are_slice 2.0%, are_top 5.6%, chip 2.2% (limit 35%)
    ir_sum: PASS VDD 2.28%, VSS 2.15% (limit 3%)
    cell_classes_slice: PASS 36888 cells: 7049 registers, 421 clock, 16 gates, 1406 hold, 1134 port, 26862 logic, 3299 taps, 54650 fill
    cell_classes_top: PASS 17331 cells: 2768 registers, 405 clock, 112 gates, 239 hold, 8695 port, 5112 logic, 10997 taps, 109149 fill
    9 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (ca90ee1)
     - release 1.6 (4184f86)
   * - slice setup (SS), hold (FF)
     - +33.6 ps, +5.8 ps
     - +33.6 ps, +5.9 ps
   * - top setup (SS), hold (FF)
     - +37.2 ps, +8.3 ps
     - +34.5 ps, +8.1 ps
   * - flat setup (SS), hold (FF)
     - +32.9 ps, -0.01 ps
     - +15.3 ps (at ``nack_job``), +5.9 ps (inside the slices)
   * - top's registers against the chip's mean clock arrival (SS, FF)
     - +12.5 ps, +14.7 ps
     - +3.9 ps, +6.3 ps
   * - the top ECO's input hold margin
     - 12 ps
     - 14.6 ps (offset read at +7.9 ps)
   * - flat insertion, spread
     - 568.0 ps, 92.7 ps
     - 560.8 ps, 87.9 ps
   * - trunk to the slice pins (SS)
     - 340.7 to 353.7 ps
     - 338.3 to 340.5 ps
   * - IR drop, slice (VDD, VSS), top (VDD, VSS), chip sum
     - 0.48%, 0.48%; 1.80%, 1.68%; 2.28%, 2.15%
     - 0.48%, 0.48%; 1.80%, 1.68%; 2.28%, 2.15%
   * - hold cells, slice and top (surplus)
     - 1,452 (55) and 290 (0)
     - 1,406 (0) and 239 (0)
   * - cells besides taps and fill, slice and top
     - 36,934 and 17,398
     - 36,888 and 17,331
   * - synthesized cells, slice and top
     - 31,579 and 5,602
     - 31,579 and 5,592
   * - cell area, slice and top
     - 5,578.9 and 2,320.8 um2
     - 5,571.6 and 2,290.8 um2
   * - wire length, slice and top
     - 384,924 and 353,706 um
     - 384,895 and 357,186 um
   * - SLVT share, slice, top, chip
     - 2.0%, 2.4%, 2.0%
     - 2.0%, 5.6%, 2.2%
   * - power with the workload (TT), slice and the top with its slices (estimates)
     - 81.30 and 656.0 mW
     - 81.29 and 655.9 mW
   * - mutants, default draws, slice and top
     - 30 of 30 and 28 of 30 (control draws 20 of 20 and 18 of 20)
     - 30 of 30 and 28 of 30 (control draws 20 of 20 and 18 of 20)

The top's SLVT share rose from 2.4% to 5.6% (limit 35%). In the final DEF the top has 578 SLVT
repair buffers against 192 on release 1.5, 203 SLVT logic cells against 77, and 5,627 SLVT fill
cells against 2,578; which stage chose them was not traced.

.. image:: are_top_routed.png
   :alt: the routed top of release 1.6

.. image:: are_top_west.png
   :alt: the west strip and the channel's mouth of release 1.6

What was not run or is open
---------------------------

- The top's DRC was drawn once (the default draw); no seed was run at the top.
- The top's mutant survivors 10, 91 and 101 have no catching run yet; 17 is answered by the
  proof as before.
- The trunk reaches the slice pins at 338.3 to 340.5 ps against the plan's 300 ps.
- The flat setup fell from +32.9 to +15.3 ps; its worst path is now the top's ``nack_job[1]``
  output, which sign-off's reading of the top meets with at least its worst, +34.5 ps. The
  top's registers coming 3.9 ps after the engine's mean at the slow corner account for 3.9 ps
  of the gap between the two readings; the rest, some 15 ps, was not traced.

