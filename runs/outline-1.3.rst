Release 1.3 against release 1.2
===============================

Release 1.3 puts release 1.2's RTL (frozen at commit f8ec769) on a smaller outline: the tile at 68% starting
utilization of its netlist, and the top derived from the tile's abstract. The figures of release 1.3 come
from the record runs of ``signoff/cdeq_tile-eco.toml`` (commit 2806eac) and ``signoff/cdeq_top-eco.toml``
(commit 94e8d20), both SIGNOFF PASS, on layouts built from commits 754298c (tile) and 2b4d48c (top), and from the flow's reports of
those layouts. Release 1.2's come from its record runs (commits 4eaf401 and 46d0b04) and its README. The
project checks of the release run (flat timing, IR budget, power compare, hand-off) are in
``runs/project-checks-1.3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - tile die
     - 62.262 by 62.370 um, 3,883.3 um2
     - 59.724 by 59.670 um, 3,563.7 um2
   * - tile core, starting utilization (floorplan)
     - 1113 by 223, 3,618.7 um2, 62.2%
     - 1066 by 213, 3,310.5 um2, 68.0%
   * - tile utilization after placement (floorplan check)
     - 65.6% (open item)
     - 71.5%
   * - tile cell area routed, of its core
     - 2,486.8 um2, 68.7%
     - 2,490.6 um2, 75.2%
   * - top die (the block's area)
     - 360.720 by 200.610 um, 72,364 um2
     - 350.352 by 194.670 um, 68,203 um2 (-5.7%)
   * - top's own cell area
     - 2,201.3 um2
     - 2,279.8 um2
   * - routed cells, whole block, spares and taps included
     - 152,160
     - 153,096 (tile 17,019, top 16,944)
   * - routed wire length, tile and top
     - 67,744 um and 420,895 um
     - 66,598 um and 455,330 um
   * - setup slack, func, SS: tile and top
     - +27.7 ps and +48.4 ps
     - +25.5 ps and +35.6 ps
   * - hold slack, FF: tile and top
     - +9.7 ps and +11.2 ps
     - +10.4 ps and +12.3 ps
   * - setup slack, shift, SS: tile and top
     - +5.78 ns and +5.22 ns
     - +5.78 ns and +5.15 ns
   * - power at the virus: tile, block
     - 16.80 mW, 162.9 mW
     - 16.89 mW, 165.7 mW (goals 17.1 and 166.0)
   * - top's own cells (block less tiles and SRAM)
     - 21.37 mW
     - 23.38 mW, 0.61 mW of it in the 205 buffers that balance the clk tree
   * - static drop at the virus: tile VDD, VSS
     - 0.208%, 0.237%
     - 0.273%, 0.257%
   * - static drop at the virus: top VDD, VSS
     - 1.075%, 1.096%
     - 1.062%, 1.121%
   * - both levels with the M6 term, at 1.25 times the virus (``make ir-budget``)
     - 1.77% (M6 term 0.086%)
     - 1.84% (M6 term 0.080%)
   * - SLVT share of placed cells: tile, top
     - 17.8%, 0.3%
     - 16.5%, 1.1%
   * - tile clock: spread, port registers from the mean, edge at TT
     - 10.6 ps, 6.9 ps, 28.1 ps
     - 10.2 ps, 5.9 ps, 25.2 ps
   * - top clock: spread, port registers from the mean, edge at TT
     - 32.0 ps, 14.3 ps, 40.2 ps (release 1.0: 35.7, 10.3, 36.2)
     - 22.0 ps, 10.2 ps, 25.3 ps
   * - top clock arrival at the registers, SS and FF: ``clk``, ``reg_clk``
     - 311.7 and 191.1 ps, 183.9 and 111.0 ps
     - 334.4 and 204.4 ps, 187.8 and 117.1 ps
   * - bumps
     - 13 VDD and 14 VSS of a 7 by 4 array, one left out
     - the same, the array centred on the smaller die
   * - spare cells: tile, top
     - 271 (1.60%), 311 (1.89%)
     - 271 (1.59%), 290 (1.71%)

The tile's routed utilization rises with the outline, by design. Its drop rises with its current density
(5.07 W/mm2 on the core, against 4.6) and stays within its 0.5%. The top's routed wire grows by 8%; the clk tree's
balance adds 205 buffers on nets of their own, and the rest of the growth was not traced. The top's routing
had no overflow and no violation. The block draws 2.8 mW more than release 1.2, of which 0.77 mW
is the tiles' (their clock leaves aim at a sharper edge) and 2.0 mW the top's own cells (the clk tree's
balance takes 0.61 mW of it, and the rest is spread over the repairs of a new layout); both goals are met.
How the outline was chosen and judged is in ``runs/cdeq_tile-outline-1.3.rst``, and the top's clock tree in ``runs/cdeq_top-clock-tree-1.3.rst``.
