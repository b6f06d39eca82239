cdeq_top IR ECO
===============

The top's ECO starts from its routed database, ``build/cdeq_top/5_route.odb``, which make rebuilds from
the frozen RTL and scripts with the tile's ECO'd views, and ``flow/cdeq_top/eco_ir.tcl`` runs as the stage
``6_eco`` after it. ``signoff/cdeq_top-eco.toml`` judges the result with the top's limits, the start database
as ``[frozen]`` and the ECO's goal, and its run uses the tile's ECO'd views and GDS. The before figures come
from ``signoff run signoff/cdeq_top.toml --only power,ir`` on the start database, with each tile at the
19.61 mW of its own final run.

Hot spots before the ECO
------------------------

Sign-off's analysis feeds each tile's current in at one point at the middle of its M6 pins, and those
points are the top's worst: 3.7 to 8.3 mV on VDD and up to 9.0 mV on VSS (1.285% of 0.7 V, at ``u_tile1``).
Their order follows the distance from the point to the nearest bump of the net, 11 um for ``u_tile4``
(3.7 mV) and 30 to 40 um for ``u_tile0``, ``u_tile1`` and ``u_tile7``. The path from there runs over M8 and
M9 straps that are already 2.0 um wide, the kit's widest, with 1.125 um between nets, and the bumps stand on
the specification's 50 um array. No strap or via can be added on that path, so the ECO leaves the feed
points as they are. The grid's M7 pair beside each point (Kahoolawe-CDEQ specification, Power grid and IR
drop) already takes the current up at once.

Outside the feed points the spine is the hottest part, up to 7.3 mV at its west end, where the window's
input registers and the clock root sit, with lighter bands over the channels between tile columns, where
the column output registers sit. Its M7 straps of each net stand 8 um apart.

The ECO
-------

The ECO adds an M7 strap midway between each pair of the grid's M7 straps over the spine, from the west core
edge to the east edge of the last tile column: 71 straps, 0.544 um wide like the grid's, each of the net of
its western neighbour, with the grid's own via arrays to every M6 and M8 strap of its net that it crosses
(1,597 arrays). The router took 534 signal nets off the M7 tracks under the new straps and routed them
again, with no violation. No cell moved.

Run: ``make cdeq_top-eco``, then ``signoff run signoff/cdeq_top-eco.toml --record --out
build/signoff/cdeq_top`` at the commit of this record. Maps: ``runs/ir/cdeq_top_VDD_before.png`` and
``_after.png`` (VSS alike), at one scale for each rail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - VDD drop, worst point
     - 8.33 mV, 1.190%, ``u_tile7``
     - 8.26 mV, 1.180%, ``u_tile7``
   * - VSS drop, worst point
     - 9.00 mV, 1.285%, ``u_tile1``
     - 8.96 mV, 1.280%, ``u_tile1``
   * - VDD drop in the spine, worst and mean
     - 7.34 mV, 2.65 mV
     - 6.83 mV, 2.50 mV
   * - VSS drop in the spine, worst and mean
     - 6.37 mV, 2.19 mV
     - 6.07 mV, 2.06 mV
   * - setup, func SS
     - +74.2 ps (the flow's report of 5_route)
     - +71.9 ps
   * - hold, func and shift FF
     - +11.3 ps (the flow's report)
     - +10.7 ps
   * - setup and hold, shift SS
     -
     - +5219.0 / +24.7 ps
   * - clock skew, latency, slew (sign-off)
     -
     - 35.7 ps, 321.1 ps, 36.2 ps
   * - frozen
     -
     - no cell added, moved or resized; 656 nets rerouted
   * - power at the virus
     - 189.3 mW
     - 189.3 mW

The straps took 0.5 mV off the spine's worst, 7% of it, and the feed points moved by under 0.1 mV. Most of
the spine's drop is therefore on the way to the bumps over M8 and M9 as well, which no ECO within the
kit's widths and the bump array can shorten. The ECO's goal, a worst drop of at most 1.29%, held.
