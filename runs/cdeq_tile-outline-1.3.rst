The tile on the release 1.3 outline
===================================

Release 1.2's respin took the 544 product registers out of the tile, and its netlist, counted with each flop's
scan twin, filled 62.2% of the core that release 1.0's netlist had sized (1113 sites by 223 rows). Release 1.3
sizes the outline around that netlist again, with the RTL of the power respin's freeze (commit f8ec769) and
the same ports, pin order, pin edge, constraints, grid, spares and ECO.

Outline
-------

The floorplan script adds up the synthesized cells with each flop's scan twin: 2,251.1 um2. At 68% that asks
a core of 3,310 um2. A near square on the site grid (0.054 by 0.27 um) is 1066 sites by 213 rows, 57.564 by
57.510 um (3,310.5 um2, 68.0%). The margin stays at 1.08 um (four rows, thirty M1 tracks), so rows and tracks
stay in step with the die's corner, and the die is 59.724 by 59.670 um, 3,563.7 um2, inside the locked goal
of 3,500 to 3,620 um2. The top's floorplan derives its own outline from this one (Kahoolawe-CDEQ
specification, Floorplan).

Placement and global route
--------------------------

The tile was judged at placement and at global route before it was routed (flow reports of commit c2ba7ca's
layout; the netlist, constraints and placement settings are those of release 1.2):

* Placement fills 68.6% of the core with cells (a placement density of 0.75), and 71.5% after repair, against
  the floorplan check's bounds of 66 to 80%.
* Placed timing at the slow corner, with the scan flops, the clock gates, 5% on-chip variation and 20 ps of
  setup uncertainty in: setup +27.2 ps, no failing endpoint; hold +10.4 ps at the fast corner.
* Global route on M2 to M6: no overflow on any layer, 21.3% of the resources used, and the tightest area,
  (25.1, 12.5) to (27.4, 14.8) um, at 83% of what detailed routing can fill.
* The congestion map of the placement (``runs/cdeq_tile_place_rudy.png``, the viewer's RUDY estimate of
  routing demand over the placed DEF, with the adder tree's registers and the multipliers' carry-save pair
  registers highlighted) peaks at 48.9% at (41.0, 11.4) um, near the south pin edge; 99% of its bins lie under
  38.0%. Where the carry-save pairs meet the tree the map reads no more than elsewhere: the bins that hold
  the tree's registers peak at 41.8% (mean 24.7%) and those that hold the pair registers at 45.8% (mean
  22.3%). The picture shows the pairs in bands across each multiplier's rows and the tree's registers on
  diagonals towards the output register at the south edge, with no hot spot at either.

Detailed routing then finished with no violation, and the IR ECO's router check had none either.

Clock tree
----------

With release 1.2's tree settings (leaves aiming at a 50 ps edge), sign-off's clocks check on the new tile
read a spread of 7.8 ps but a worst edge of 30.5 ps at TT, over release 1.2's 28.1 ps. The worst edge sat at
``u_tree_i.group_sum[18]`` on a leaf that the aim let grow. Three aims were built from the same placement
and their worst clock edge read at the slow corner on the routed database:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - aim at the slow corner
     - worst edge, slow corner, flow
     - leaf buffers
     - sign-off clocks (TT edge, spread) and power
   * - 50 ps (release 1.2)
     - 45.5 ps
     - 109
     - 30.5 ps, 7.8 ps; 16.882 mW
   * - 44 ps
     - 43.1 ps
     - 126
     - not run
   * - 42 ps
     - 36.4 ps
     - 126
     - 25.2 ps, 10.2 ps; 16.894 mW
   * - 40 ps
     - 40.5 ps
     - 122
     - not run

The builder's result does not follow the aim in order (40 ps gave a worse edge than 42 ps). The 42 ps aim
meets both of release 1.2's figures for 0.012 mW more at the virus (clock power 1.82 mW against 1.65 mW), and
it is the release's setting. The record run of ``signoff/cdeq_tile-eco.toml`` gives the final figures in the
README.
