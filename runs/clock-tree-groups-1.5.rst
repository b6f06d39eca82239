Clock tree groups of release 1.5 before the balance
===================================================

The balance brings every group of clk's sinks (the registers or the tile that one cell drives) up to the
latest group, so the latest groups set the tree's depth. We rebuilt the clock stage of both tops from release
1.5's placed databases (``3_place.odb`` of the release run on a clean clone of d44701c) with the release's
scripts and one addition, the group report ``4_cts.clock_groups.rpt`` that the balance now writes before its
first round. Both runs gave a DEF byte for byte equal to release 1.5's ``4_cts.def``, so the groups below are
exactly those that release 1.5 balanced. Times are at SS on the placement's wire estimates, and a tile counts
with its flops (pin arrival plus the insertion latency of its view).

Groups of the derivative at 330 ps and later
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - mean (ps)
     - driver
     - depth
     - sinks
     - driver at (um)
     - region
   * - 349.2
     - ``clkbuf_leaf_1_clk``
     - 3
     - tile 4
     - 211.7, 127.4
     - none
   * - 346.2
     - ``clkbuf_leaf_8_clk``
     - 4
     - tile 3
     - 140.1, 67.2
     - none
   * - 344.8
     - ``clkbuf_leaf_2_clk``
     - 3
     - tile 5
     - 211.7, 67.0
     - none
   * - 341.1
     - ``clkbuf_leaf_9_clk``
     - 4
     - tile 2
     - 140.1, 127.2
     - none
   * - 338.6
     - ``clkbuf_leaf_9__03283_``
     - 8
     - 2 registers
     - 220.3, 105.6
     - column_3
   * - 334.9
     - ``clkbuf_leaf_2__03282_``
     - 9
     - 8 registers
     - 150.3, 120.7
     - column_2
   * - 333.6
     - ``clkbuf_leaf_10__03283_``
     - 8
     - 4 registers
     - 220.3, 73.2
     - column_3
   * - 332.4
     - ``clkbuf_leaf_0__03282_``
     - 9
     - 15 registers
     - 150.3, 80.7
     - column_2
   * - 332.0
     - ``clkbuf_leaf_1__03282_``
     - 9
     - 21 registers
     - 150.3, 114.2
     - column_2

The base's latest group is at 317.5 ps (``clkbuf_leaf_0__03283_``, 20 registers of column_output_2), and its
tiles come at 288.5 to 313.1 ps. The derivative's four latest groups are tiles, at 341 to 349 ps, and its
other four tiles at 317 to 327 ps. Its groups span 290 to 349 ps against the base's 276 to 318 ps.

Cause
-----

The tiles' pins come late. Their mean pin arrival is 211.1 ps at SS against 174.6 ps in the base, with the same
pin places and the same leaf buffers. A trace from each tile's pin to the root in the clock stage's database
(``flow/checks/clock_trace.tcl``) shows where the time goes:

.. list-table::
   :header-rows: 1

   * - point on the way to tile 4
     - base
     - derivative
   * - root buffer output, its net's extent
     - 52.5 ps, 5 x 32 um
     - 66.8 ps, 144 x 13 um
   * - first level output
     - 81.9 ps
     - 115.6 ps
   * - second level output
     - 124.4 ps
     - 165.4 ps
   * - tile's leaf buffer output
     - 172.7 ps
     - 221.9 ps

In the base the root drives two buffers beside it, each of which takes one half of the die over 62 to 66 um.
In the derivative the root drives both halves itself, over one 144 um wire, and the first level's buffers
stand at the far ends, so the first two levels take 49 ps against 29 ps. In the west half the tree then puts
a repeater of fanout one in front of the tiles (``clkbuf_2_0_0_clk``, ``clkbuf_2_1_0_clk``), which makes
tiles 0 to 3 one level deeper than the base's.

The store's gates are what moved the root. They stand as sinks of the register tree in the north-east corner,
some 60 um east of the last registers, and the tree builder's first split follows its sinks' extent. With the
gates taken off while the tree is built (the same placement otherwise), the derivative's groups span 254 to
318 ps, and the balance needs 198 buffers instead of 281. The smaller pocket, the channel without rows and the
longer wire, the other candidates, do not enter the trace: the groups in the pocket are not among the late
ones. The same effect shows in the base once it has its own store gate: with the gate on the tree its tiles'
pins come at 215.8 ps and the balance puts in 250 buffers.

Not measured: the clock routes' share of the difference after routing, since the groups are read at
placement.
