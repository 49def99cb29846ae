Hold cells of both levels taken out at their cause
==================================================

Release 1.3 (commit 052eff5) carried 7,674 cells of the hold class in the top and 1,906 in each
slice, 22,922 in the chip. This run sorts them by the stage that placed them and by what their
paths keep, finds why the top's input margin stood at 20 ps, changes the flow where the
surplus arises, and lays out both levels again (commits d57034d and 356c45e). The RTL, the
constraints and the benches are those of release 1.3.

Every figure of this record was read at the fast corner, where hold binds. ``make hold-causes``
(``scripts/hold_causes.tcl``) reads each level's checkpoint at the end of each stage that
places hold cells, on that stage's own parasitics: the placement estimates after the clock
tree, the extraction of the routed layout after routing, and that of the ECO's routes after
the ECO stage and on the final layout. For each cell of the hold class it traces where its
paths start and end, takes the worst hold slack at its output and its own delay for each
edge, and calls the cell surplus where its paths keep more slack than their margin plus its
delay, that is where they would meet the margin without it. A cell's margin is that of the
repair whose paths it serves: the ECO stage's hold margin, or the input ports' margin for a
cell on a path from a padded input (``hold_cell_margin`` in ``flow/hold_repair.tcl``).

Where the cells came from (release 1.3)
---------------------------------------

Release 1.3's databases, read with release 1.3's margins (top 8 ps for hold repair and 20 ps
on the input ports' paths, slice 5 ps), the last row on sign-off's own parasitics of the
release run:

.. list-table:: the top
   :header-rows: 1

   * - end of stage
     - hold class
     - on the ``s<k>_in_data`` paths
     - surplus cells (largest)
     - ingress hold slack, worst and median
   * - clock tree, repair at 5 ps on the placement estimates
     - 4,015
     - 3,871 (1,422 hold repair, 2,449 port buffers sized to delay cells)
     - 4 (12.9 ps)
     - 10.2 ps, 17.8 ps
   * - routing (the router's own extraction)
     - 4,017
     - 3,871
     - 4 (16.7 ps)
     - 10.7 ps, 16.9 ps
   * - ECO: repair at 8 ps, port delay cells below 20 ps
     - 7,674
     - 7,406 (2,537 hold repair, 2,449 port buffers, 2,420 port delay cells)
     - 863 (17.2 ps)
     - 18.2 ps, 27.4 ps
   * - final layout
     - 7,674
     - 7,406
     - 875 (17.3 ps)
     - 18.2 ps, 27.6 ps
   * - final layout on sign-off's parasitics
     - 7,674
     - 7,406
     - 1,281 (22.9 ps)
     - 16.8 ps, 28.3 ps

.. list-table:: the slice
   :header-rows: 1

   * - end of stage
     - hold class
     - on the ``in_data`` paths
     - surplus cells (largest)
     - ingress hold slack, worst and median
   * - clock tree, repair at 10 ps on the placement estimates
     - 1,473
     - 1,191
     - 325 (17.8 ps)
     - 13.8 ps, 17.4 ps
   * - routing, repair at 10 ps on the global routes
     - 1,832
     - 1,224
     - 1,221 (30.0 ps)
     - 9.2 ps, 21.4 ps
   * - ECO: repair at 5 ps
     - 1,906
     - 1,235
     - 1,320 (30.0 ps)
     - 13.9 ps, 21.8 ps
   * - final layout on sign-off's parasitics
     - 1,906
     - 1,235
     - 1,262 (31.5 ps)
     - 13.1 ps, 21.0 ps

By cause on the final top (``cells, above margin mean and max, surplus (largest)``)::

    2540   9.7 18.3 ps   837 ( 5.5 ps)  hold repair, input port to slice pin
    2473   6.4 18.3 ps     6 ( 1.4 ps)  port buffer, input port to slice pin
    2434   8.0 15.3 ps     0 (-0.4 ps)  port delay cell, input port to slice pin
     121  16.1 39.0 ps    25 (17.3 ps)  hold repair, register to register SI

Diagnosis:

- The top's ingress bits are padded at two levels. The slice pads its ``in_data`` paths for
  its own constraint (2.4 cells a bit at 10 ps on its estimates, of which 1,224 of 1,906
  cells kept more hold than 5 ps plus their own delay once routed), and its view then asks
  the top for 75.6 ps behind the pin. The top pads the same bits again, first at the clock
  tree stage on estimates that leave the slices' clock pins 10 to 30 ps off, then to 20 ps
  in the ECO stage. Each level adds its own margin and each cell's quantum to the same path.
- The 20 ps input margin paid for a gap between the flow's reading and the flat check's.
  On release 1.3's layout the configuration input ``cfg_data[31]`` read 22.4 ps of hold in the
  flow, 12.7 ps in sign-off and 7.4 ps in the flat check. Sign-off's and the flat check's
  reference registers differ by 5.2 ps of early arrival (356.7 against 351.5 ps), which is the
  5.3 ps between those two readings. The other 9.7 ps lay between the flow and sign-off: with
  sign-off's own parasitics loaded, the flow's timer read 12.7 ps on that path and 28.5 ps on
  ``s0_in_data[100]``, as sign-off does, so the timer agrees and the extraction does not. The
  router's extraction of the same DEF with the same rules and cut resistances gave the trunk's
  net ``clock_trunk_2_net`` 21.0 fF against sign-off's 24.0 fF, and its clock paths at the fast
  corner came up to 19 ps faster (``clock_trunk_2`` at 106.0 against 124.8 ps late), which
  moved the reference register and the endpoints' clocks apart by 6 ps on that path; the
  data path read 3.8 ps longer. Its options (``-cc_model``, ``-context_depth``,
  ``-coupling_threshold``) moved that net by under 1 fF.
- The slice's scan shift paths and the top's register paths kept cells that the clock tree
  stage's repair had placed on estimates and the routed layout no longer needed.

The fix
-------

- Extraction (``flow/extract.tcl``): the route, ECO and final stages of both levels write
  their DEF and have OpenROAD extract it as sign-off does; the slice's views and clock arrivals
  are written from these parasitics. On the new layouts the flow's final SPEF and sign-off's
  differ only in the names of a few nets, and the flow's final slack equals sign-off's within
  0.3 ps of setup and 0.0 ps of hold at the top.
- One repair for the ingress paths, after the tree is balanced on extracted parasitics: the
  clock tree and route stages leave them out (``set_false_path -hold`` for that repair alone),
  and the ECO stage gives each path one delay cell of the size that it lacks
  (``pad_input_hold``: the smallest of HB1 to HB4 that reaches the margin, a second where the
  largest is short).
- The slice carries the ingress delay. Its margin on the ``in_data``, ``in_valid`` and ``in_last``
  paths is 36 ps (``flow/are_slice/hold_margins.tcl``): the top's path from the port through
  its port buffer to the slice pin kept some 22 ps less hold than the slice's own reading of
  the bit, and the top wants 12 ps. The top then needs no cell on any of its 4,096 ingress
  bits.
- The top's input margin is 12 ps: the 5.3 ps measured between sign-off's and the flat check's
  readings, the 5 ps of hold that each is to keep, and 1.7 ps for the ECO's own routes
  (``flow/are_top/hold_margins.tcl``). On the new layout the gap on ``cfg_data[31]`` reads
  0.0 ps between the flow and sign-off (16.9 and 16.9 ps) and 3.9 ps to the flat check (13.0
  ps), with the top's registers 4.7 ps after the chip's mean.
- Take-back (``trim_hold_cells``): in each ECO stage every hold cell whose paths keep more
  than their margin plus its own delay goes, before the hold repair, after it (the router's
  hold repair also pads paths that meet the margin narrowly, RSZ-9495) and once more after
  the ECO's routes, with those nets routed again. A round takes at most one cell of a chain of
  buffers, since each cell is judged with the others in place.
- The slice's ECO hold margin is 7 ps: sign-off read its worst hold 1.3 ps below the stage's
  own reading (5.96 against 7.23 ps on a trial with 5 ps).
- The top's trees aim at the slices' mean. The aim of 5.0 and 6.0 ps before it made up for the
  old extraction; kept, it left the top's registers 7.3 ps before the chip's mean at the slow
  corner and the flat setup at 18.1 ps (trial 6).

Trials
------

Each trial laid out the levels that its change touched, at eight threads, and read the flow's
final figures; trials 6 and 7 also ran sign-off's ``--only slack`` and the flat check.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - extraction as sign-off's; ingress repaired once, slice margin 36 ps, top 12 ps; take-back before the repair
     - slice 1,482 cells (465 surplus: the repair's narrow padding); top 747, of them 438 port delay cells that kept about 2 ps more than needed once routed; top setup 3.7 ps at ``nack_ready``, where an upsized delay cell took it
   * - 2
     - take-back after the repair too; larger port cells kept only with 30 ps of setup at their output
     - slice 1,094, top setup 29.5 ps; but with the slice's new views the top's placement made 2,261 egress port buffers HB1xp67 in SLVT (let in with all SLVT cells), 2,583 cells of the hold class
   * - 3
     - take-back once more after the ECO's routes; SLVT let in without the delay cells
     - top 324 cells, but setup 18.0 ps on the job table's broadcast to ``jt_entry``
   * - 4
     - ECO setup margin 25 ps; take-back guard 0 ps; slice hold margin 7 ps
     - top setup 21.6 ps at ``nack_ready``: the hold repair kept only 15 ps of setup
   * - 5
     - hold repair keeps the 28 ps setup margin; a cell's margin from the inputs its paths serve
     - the top's placement failed its setup check (-445 ps): legalization moved a cell 327 um, and the NACK link of slice 7 missed its clock gates' enables by 498 ps before repair
   * - 6
     - electrical repair again after legalization
     - top 746 cells, sign-off +25.4 and +8.0 ps; flat setup 18.1 ps, the top's registers 7.3 ps before the chip's mean at the slow corner
   * - 7 (kept)
     - the trees aim at the slices' mean
     - top 260 cells, slice 1,121, no surplus cell; sign-off top +34.0 and +8.4 ps, slice +70.5 and +6.8 ps; flat +36.6 and +8.3 ps

After
-----

``make hold-causes`` on the kept layouts (commit 356c45e), each stage on its own parasitics:

.. list-table::
   :header-rows: 1

   * - end of stage
     - top: hold class, surplus, ingress worst and median
     - slice: hold class, on ``in_data``, surplus, ingress worst and median
   * - clock tree
     - 144, 3, 14.5 and 22.0 ps
     - 300, 23, 18, -30.5 and -12.6 ps (ingress left to the ECO)
   * - routing
     - 144, 2, 14.8 and 25.4 ps
     - 679, 28, 564, -28.8 and -11.9 ps
   * - ECO and final
     - 260, 0, 13.0 and 23.4 ps
     - 1,121, 940, 0, 35.8 and 42.2 ps

By cause on the final layouts::

    are_top
     148  14.1 19.9 ps  0 (-0.1 ps)  hold repair, register to register SI
      77  17.4 47.7 ps  0 (-2.2 ps)  hold repair, input port to register D
       9  untimed                    hold repair, input port to register SE (scan_en, held in this mode)
      26  the rest, none surplus
    are_slice
     913   6.2 13.0 ps  0 (-3.0 ps)  port delay cell, input port to register D
     100  16.7 26.1 ps  0 (-0.0 ps)  hold repair, register to register SI
      92   6.9 16.7 ps  0 (-0.7 ps)  hold repair, input port to register D
      16  the rest, none surplus

The need: none of the top's 4,096 ingress bits takes a cell of the top's. Before its ECO
stage the slice's ingress paths lack 48.6 ps at the median to reach 36 ps (-12.6 ps of slack),
and HB4, the kit's largest delay cell, gives some 40 ps there, so most of the 512 bits take an
HB4 and a smaller cell: 914 port delay cells, 484 of them HB4, 9 HB3, 157 HB2 and 264 HB1.
The chip carries 8 x 1,121 + 260 = 9,228 hold cells, against 22,922 in release 1.3.

The slice's views
-----------------

Input requirements of the slice's fast view, by pin group, in ps (``python3
scripts/view_requirements.py``: the first entry of each table and its largest, over the
group's pins and both edges; before is release 1.3):

.. list-table::
   :header-rows: 1

   * - pin group
     - setup, before
     - setup, after
     - hold, before
     - hold, after
   * - ``in_data``
     - 23.4 (63.5)
     - 22.2 (61.7)
     - 84.7 (97.3)
     - 63.1 (75.5)
   * - ``in_valid``
     - -23.2 (15.5)
     - -7.1 (34.3)
     - 70.5 (83.1)
     - 54.3 (66.6)
   * - ``in_last``
     - -22.5 (19.2)
     - -14.1 (32.4)
     - 68.6 (81.2)
     - 57.1 (69.4)
   * - ``out_ready``
     - 60.9 (96.7)
     - 51.4 (91.5)
     - 77.3 (89.9)
     - 78.2 (90.6)
   * - ``jt_entry``
     - -4.3 (43.9)
     - -32.5 (21.0)
     - 74.1 (87.4)
     - 91.6 (104.7)
   * - ``jt_index``
     - -18.2 (36.3)
     - -34.3 (19.4)
     - 62.8 (76.1)
     - 91.0 (104.1)
   * - ``jt_valid``
     - -13.9 (30.4)
     - -45.4 (-2.6)
     - 56.4 (69.7)
     - 86.1 (99.2)
   * - ``nack_credit``
     - -8.5 (31.9)
     - -39.4 (12.5)
     - 55.4 (68.7)
     - 83.5 (96.6)
   * - ``rst_n``
     - -28.9 (27.9)
     - -47.4 (9.4)
     - 70.0 (83.3)
     - 87.7 (100.8)
   * - ``scan_in``
     - -20.8 (35.0)
     - -34.1 (21.5)
     - 81.0 (94.4)
     - 88.4 (101.5)
   * - ``tick``
     - -24.8 (15.1)
     - -41.2 (-1.7)
     - 70.7 (84.1)
     - 86.0 (99.2)

The ingress pins ask 21.6 ps less hold. The other inputs ask 7 to 30 ps more: the views now come
from parasitics extracted as sign-off's, which put the slice's clock tree later at the fast
corner, and the slice's own hold cells on the job table inputs were taken back to its margin.
The top meets them with its register paths' repair (77 cells on ``cfg_data`` and the rest).

Sign-off
--------

Both levels ran the whole sign-off with ``--record`` on the kept layouts (commit 356c45e), the
slice first, then the top, one at a time (``signoff run signoff/NAME.toml --record -j 8``), and
then the own checks (``make checks``) on those two runs::

    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=30540 cell_area_um2=5410.2 wire_length_um=3.8828e+05 power_mw=80.882
             setup_slack_ns=0.070513 hold_slack_ns=0.006767 ...
    PASS  drc          3 of 3 items passed, 823 s
            note: the deck ran on 58 of the die's 289 windows; --seed draws others
            note: 24908 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 897 s
            note: survivor 11 (all): rtl/are_fifo.sv:51: u_rollback.u_nack_queue.count[3] stuck at 0 ...

    SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=5535 cell_area_um2=2255.4 wire_length_um=3.5332e+05 power_mw=652.63
             setup_slack_ns=0.034001 hold_slack_ns=0.008354 ...
    PASS  ir           2 of 2 items passed, 628 s
            ir drop/VDD | 1.787 % (at most 2), 12.5 mV at u_slice1 (266.727, 260.637)
            ir drop/VSS | 1.669 % (at most 2), 11.7 mV at u_slice3 (614.343, 260.253)
    PASS  drc          3 of 3 items passed, 2141 s
            note: the deck ran on 490 of the die's 2450 windows; --seed draws others
            note: 765244 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1269 s
            note: survivor 17 (all): rtl/are_slice.sv:293: u_slice3.u_rollback.arrival_pending stuck at 0

    scan_flush_slice: PASS 8 chains flushed, 875 to 876 cells
    scan_flush_chip: PASS 67 chains flushed, 3 to 1383 cells
    reset_x_top: PASS no control output X from cycle 5 to 1032, reset released at 32
    reset_x_slice: PASS no control output X from cycle 2 to 616, reset released at 16
    flat_timing: PASS setup 36.6 ps slow, 213.6 ps fast, hold 26.4 ps slow, 8.3 ps fast, clk insertion 578.0 ps, spread 81.9 ps
    slvt_share: PASS are_slice 1.5%, are_top 0.6%, chip 1.5% (limit 35%)
    ir_sum: PASS VDD 2.25%, VSS 2.14% (limit 3%)
    cell_classes_slice: PASS 35552 cells: 7006 registers, 335 clock, 16 gates, 1121 hold, 1133 port, 25941 logic, 3299 taps, 56557 fill
    cell_classes_top: PASS 17292 cells: 2767 registers, 425 clock, 112 gates, 260 hold, 8702 port, 5026 logic, 10997 taps, 108603 fill
    9 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run ``release_1_3``)
     - this run
   * - slice setup (SS), hold (FF)
     - +43.8 ps, +10.0 ps
     - +70.5 ps, +6.8 ps
   * - top setup (SS), hold (FF)
     - +27.9 ps, +7.8 ps
     - +34.0 ps, +8.4 ps
   * - flat setup, hold; clock insertion
     - +26.2 ps, +7.4 ps; 586.6 ps
     - +36.6 ps, +8.3 ps; 578.0 ps
   * - the flow's final setup and hold against sign-off's, top
     - 1.7 ps and 0.8 ps apart
     - 0.3 ps and 0.0 ps apart
   * - hold class: slice, top, chip
     - 1,906, 7,674, 22,922
     - 1,121, 260, 9,228
   * - cells besides taps and fill: slice, top
     - 36,337, 22,338
     - 35,552, 17,292
   * - cell area without macros, taps and fill: slice, top
     - 5,490.5 um2, 2,614.1 um2
     - 5,410.2 um2, 2,255.4 um2
   * - wire length: slice, top
     - 388,628 um, 357,258 um
     - 388,280 um, 353,320 um
   * - power with the workload (TT): slice, top with its slices
     - 81.24 mW, 656.2 mW
     - 80.88 mW, 652.6 mW
   * - IR drop: slice, top, chip (VDD)
     - 0.47%, 1.80%, 2.26%
     - 0.47%, 1.79%, 2.25%
   * - top's registers against the chip's mean (slow, fast)
     - -0.8 ps, +5.1 ps
     - +1.6 ps, +4.7 ps

The power figures are estimates, since the SRAMs' power is the specification's assumed figure.
The top's extra DRC draws (seeds 1 to 4) and the slice's (seeds 1 to 4) on these GDS were not
part of this run; run ``release_1_4`` gives them.

.. image:: are_top_routed.png
   :alt: the routed top of this run

.. image:: are_slice_routed.png
   :alt: the routed slice of this run
