Derivative cdeq_top128: the coefficient store in layout (release 1.5)
=====================================================================

The derivative runs the top's stage scripts at 625 ps with its own store script (``flow/cdeq_top128/store.tcl``):
four fakeram7_128x64 in a 2 by 2 cluster in the north-east corner, R0 and R0, and a clock gate for each macro
in the row place nearest its clock pin. Four layouts were made before the one that stands. Each ran from the
floorplan to the ECO (``make cdeq_top128-final``, about two minutes on 8 threads). Figures are the flow's
own reports (``build/cdeq_top128/reports``), times at SS unless marked FF.

Placement
---------

The floorplan check passes on the placed DEF: cluster 47.45 by 45.36 um, channel 14.01 um without rows, the
macros 2.16 um apart in each column, every pin where the base has it (``make floorplan-check-cdeq_top128``). The
check was seen to fail on a bad input: given the base's placed DEF as the derivative's, it stops with ``FAIL
store_macros: 0 fakeram7_128x64 placed, 4 planned`` and exit 1.
The store's corner with the placer's routing demand (RUDY) and the four gates picked out is
``runs/cdeq_top128_store_rudy.png`` (the base's is ``runs/cdeq_top_store_rudy.png``). Demand is highest where
the west column's pin edge meets the band, and at the channel's mouth, where the east column's wires come
down; the channel itself and the pocket column stay below 60%. Global routing ends with no overflow on
any layer. Its first pass was short of 3,377 tracks on 1,321 gcell edges, against 4,983 on 1,533 for the
base.

============================== ========= ===========
placed (3_place)               cdeq_top  cdeq_top128
============================== ========= ===========
setup at 625 ps, ps            +9.1      +71.7
cells                          13,297    13,603
SLVT                           1.5%      2.7%
pocket and band rows, um2      2,465.9   1,848.4
pocket and band placed         13.3%     18.4%
============================== ========= ===========

At placement (ideal clocks) the worst path into a macro is ``u_bist.issue_odd`` to
``g_macro[3].u_ram/wd_in[19]``, +163.0 ps, through the pattern bit's buffer tree (fanouts 22 and 28), and the
worst out of one is ``g_macro[3].u_ram/rd_out[56]`` to ``u_bist.group_differs[15]``, +158.1 ps (240 ps of access,
four gates of the group compare). Hold into the macros at FF is +5.0 ps before any repair.

Clocks of the macros
--------------------

The clock report gives each macro's clock-pin arrival against the mean arrival at the registers that launch
its inputs and capture its outputs (158 registers a macro), and the route check fails outside -100 to
+40 ps (Kahoolawe-CDEQ specification, Clocks of the coefficient store).

.. list-table::
   :header-rows: 1
   :widths: 46 24 18 12

   * - layout
     - offsets at SS, ps
     - registers' mean
     - over
   * - 1: macros on their gates, gates as tree sinks
     - -58.5 to -39.5 (routed)
     - 343.5 ps
     - 0
   * - 2: macros and gates off the tree, each gate then on the input of the nearest ungated leaf
     - +110.7 to +150.2 (tree)
     - 315.0 ps (tree)
     - 16
   * - 3: macros off the tree, gates as sinks, then one level up; ICGx1
     - +102.6 to +144.1 (tree)
     - 319.9 ps (tree)
     - 16
   * - 4: as 3 with ICGx4 (stands)
     - -7.1 to +9.1 (routed)
     - 319.7 ps
     - 0

1. With the macros behind their gates, the tree builder gave each gate an early tap and built the whole
   tree deeper for it: the registers' mean rose to 343.5 ps, 56 ps over the base's 287.3 ps, for setup of
   -110.9 ps after the tree (+25.8 ps after routing). Fix: take the macros' clock pins off while the trees
   are built.
2. Detaching the gates too left them off every cluster, and the nearest ungated leaf stood 15 to 69 um away;
   the gate then drove its macro late. Fix: leave each gate on the tree as a sink and move it one level up
   afterwards, beside the leaf buffer that drove it, so that its own delay takes the place of the leaf's.
3. The wrapper's ICGx1 drove the 25 fF of a macro's clock pin with an edge of 143 ps and 82 ps of delay at FF
   (``report_checks -format full_clock_expanded`` on ``g_macro[0].u_ram/addr_in[0]``). Fix: each store gate
   becomes an ICGx4 at placement.
4. The offsets are -7.1 to +9.1 ps at SS and -9.3 to +2.2 ps at FF after routing, in both modes.

The tree is still 32 ps later than the base's (registers' mean 319.7 against 287.3 ps), and the balance put in
281 buffers against the base's 129: the tree builder's groups came out 290 to 349 ps apart before balancing,
against 276 to 318 ps on the base. This costs clock power, which the sign-off power figure includes.

Routed layout
-------------

====================================== ========= ===========
after the ECO (6_eco), 625 ps          cdeq_top  cdeq_top128
====================================== ========= ===========
setup SS, ps                           +27.4     +29.8
hold FF, ps                            +12.0     +12.0
shift setup SS, ns                     +5.21     +5.14
cells                                  17,025    17,184
SLVT                                   2.0%      10.7%
clock gates                            20        24
====================================== ========= ===========

The base's DEF at every stage stayed byte for byte that of release 1.4 through these changes to the shared
scripts (compared after each change).
