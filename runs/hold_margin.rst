Top input ports: hold margin of the ECO stage at 20 ps
======================================================

The ECO stage gives every input path of the top with less hold slack than
``PORT_HOLD_MARGIN`` delay cells at its register, so that the flat check, which counts the
ports from the chip's mean clock arrival, meets hold where sign-off, which counts them from
the top's own mean, does. The margin of 25 ps was set (commit 427b23b) while the flat check
read the top's registers 13 to 19 ps after the chip's mean at the fast corner. Since commit
664f96d they come 5.1 ps after it (run ``top_clock_aim``), and the top still carried 8,691
hold buffers, 3,459 of them these port delay cells.

Trials
------

Each trial ran the ECO and finishing stages again on the routed layout of commit 664f96d
(layout 6), at eight threads, then sign-off's ``--only slack`` and the own flat check
(``make check-flat-timing``) on the slice's record run.

.. list-table::
   :header-rows: 1

   * - margin
     - port delay cells
     - sign-off setup (SS), hold (FF)
     - flat setup, hold
     - worst flat hold at the fast corner
   * - 25 ps (layout 6)
     - 3,459
     - +29.7 ps, +7.8 ps
     - +27.3 ps, +7.8 ps
     - a scan path in the NACK merge
   * - 20 ps
     - 2,442
     - +27.9 ps, +7.8 ps
     - +26.2 ps, +7.4 ps
     - ``cfg_data`` into ``u_cfg.beat_entry[31]``
   * - 15 ps
     - 383
     - +28.8 ps, +5.4 ps
     - +26.7 ps, +0.5 ps
     - the configuration inputs into ``u_cfg``

At 15 ps the flat check read the configuration inputs some 14.5 ps below the ECO stage's own
reading, which leaves no room for the 4 to 6 ps by which flat hold inside a block can fall
short of the block's own. At 20 ps it leaves 7.4 ps there, about the chip's other worst
hold. Commit 2c6dc5d sets the margin to 20 ps. The clock tree and the routes up to the ECO
stage are those of layout 6, so the clock figures do not change.

Sign-off
--------

``signoff run signoff/are_top.toml --record -j 10`` on commit 2c6dc5d (layout 7)::

    PASS  slack        36 of 36 items passed, 74 s
    PASS  routing      5 of 5 items passed, 494 s
    PASS  ir           2 of 2 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 937 s
            note: survivor 17 (all): rtl/are_slice.sv:293: u_slice3.u_rollback.arrival_pending stuck at 0
    PASS  drc          3 of 3 items passed, 1544 s
            note: the deck ran on 490 of the die's 2450 windows; --seed draws others
            note: 766989 markers lie in 13 rules that stock blocks break too, and are not judged
    figures: ... cell_area_um2=2614.1 wire_length_um=3.5726e+05 power_mw=656.2 period_ns=1 setup_slack_ns=0.027903 hold_slack_ns=0.007766 ...
    SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks (``make checks``) on the slice's record run and this one::

    flat_timing: PASS setup 26.2 ps slow, 204.9 ps fast, hold 26.4 ps slow, 7.4 ps fast, clk insertion 586.6 ps, spread 81.4 ps
    slvt_share: PASS are_slice 0.7%, are_top 0.5%, chip 0.6% (limit 35%)
    ir_sum: PASS VDD 2.26%, VSS 2.15% (limit 3%)
    cell_classes_top: PASS 22338 cells: 2767 registers, 409 clock, 112 gates, 7674 hold, 6233 port, 5143 logic, 10997 taps, 110788 fill
    9 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - top figure
     - layout 6 (664f96d)
     - layout 7 (2c6dc5d)
   * - setup (SS, at ``nack_ready``), hold (FF)
     - +29.7 ps, +7.8 ps
     - +27.9 ps, +7.8 ps
   * - the flow's final setup, hold; gap to sign-off
     - +30.9 ps, +8.5 ps; 1.2 ps, 0.7 ps
     - +29.6 ps, +8.5 ps; 1.7 ps, 0.8 ps
   * - hold buffers (cell_classes)
     - 8,691
     - 7,674
   * - cells besides taps and fill
     - 23,355
     - 22,338
   * - cell area, wire length, power
     - 2,673.4 um2, 359,006 um, 656.35 mW
     - 2,614.1 um2, 357,258 um, 656.20 mW
   * - IR drop (VDD, VSS)
     - 1.80%, 1.68%
     - 1.80%, 1.68%
   * - top's registers against the chip's mean (slow, fast)
     - -0.8 ps, +5.1 ps
     - -0.8 ps, +5.1 ps

.. image:: are_top_routed.png
   :alt: the routed top of layout 7

The other 5,232 hold buffers of the top were not sorted by cause.

Hold buffers by cause
---------------------

``make hold-causes`` (``scripts/hold_causes.tcl``, added after this run) traces every cell of
the hold class in the routed top through buffers to where its path starts and ends. On layout
7::

    hold_causes: 7674 cells of the hold class
    hold_causes:   5013 hold repair, input port to slice pin
    hold_causes:   2434 port delay cell, input port to slice pin
    hold_causes:    121 hold repair, register to register SI
    hold_causes:     60 hold repair, input port to register D
    hold_causes:     22 hold repair, input port to register SE
    hold_causes:   4986   from the ports hold repair, s<k>_in_data
    hold_causes:   2420   from the ports port delay cell, s<k>_in_data
    hold_causes:     59   from the ports hold repair, cfg_data

7,406 of the 7,674 cells, 1.8 for each of the 4,096 ingress data bits, lie between the
``s<k>_in_data`` ports and the slice pins. One such path at the fast corner, read on the
routed top with the flow's parasitics (``s0_in_data[100]``): the input delay of 0 counts from
the early arrival of the register nearest the mean, 317.4 ps, with the 5% early derate on
its whole clock path; the slice pin's clock comes at 246.9 ps with the late derate, and the
slice's view asks 75.6 ps of hold behind it, plus 8 ps of uncertainty. The two clock paths
share the trunk up to ``clock_trunk_2`` (92.9 ps early, 106.0 ps late), and the timer
removes no pessimism there for a port's reference pin. So the data must take some 13 ps
through the port buffer and delay cells before it reaches the pin; it takes 40.9 ps, and
the path keeps 27.8 ps of hold. The derates on the two clock paths are what most of the
ingress delay cells pay for. The constraints count the budgets as the specification states
them, so nothing here was changed.
