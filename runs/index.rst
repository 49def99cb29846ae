Runs
====

Each row is a run that decided something, with its record beside this file. Timing is at the
slow corner for setup and the fast corner for hold, from sign-off where the run reached it and
from the flow's own estimate otherwise. Area is the cell area without macros, taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit or date
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - ``are_slice_first_place``
     - ca0047c
     - detailed placement
     - +53.8 (ideal clock)
     - 0
     - +4.6 (ideal clock)
     - none (scratch global route)
     -
     - 4,934
     - 32,273
   * - ``are_slice_first_route`` (router stopped)
     - 2026-12-21
     - detailed route
     - +25.2 (global route)
     - 0
     - +4.1 (global route)
     - none
     - 6 (router)
     -
     -
   * - ``are_slice_first_route`` (first sign-off)
     - 2026-12-21
     - GDS, sign-off
     - not timed (SPEF unread)
     -
     -
     - none
     - 0 (router), 120 (deck)
     - 5,146
     - 36,096
   * - ``are_slice_first_route`` (second sign-off)
     - 2026-12-21
     - GDS, sign-off
     - +44.5
     - 0
     - +7.9
     - none
     - 0
     - 5,146
     - 36,096
