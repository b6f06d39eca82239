The top's clk tree on the respin
================================

Release 1.1 handed off a looser ``clk`` tree than release 1.0. Sign-off's clocks check read a spread of
43.5 ps over the top's registers (35.7 ps in 1.0), port registers up to 21.7 ps from the mean arrival (10.3
ps) and a worst edge of 54.3 ps at TT on ``u_engine.word[232]`` (36.2 ps), against the limit of 60 ps. The
tree's settings did not change between the releases, so we looked for the cause on the respin's first top
layout, built with the same settings.

Cause
-----

The arrivals below were read by the flow's timer on the first routed top of the respin (slow scene, routed
parasitics), leaf by leaf. The 2,532 ``clk`` registers ran from 262.0 to 317.6 ps.

.. list-table::
   :header-rows: 1

   * - leaf
     - registers (spare flops)
     - arrival, ps
     - where
   * - ``clknet_leaf_41_clk``
     - 9 (4)
     - 315.5 to 317.6
     - the ``clk`` reset synchronizer; the spares stretch its sinks over x = 269 to 330 um
   * - ``clknet_leaf_28_clk``
     - 27 (0)
     - 311.3 to 313.3
     - command engine, BIST and loader control in the pocket
   * - ``clknet_leaf_31_clk``
     - 27 (8)
     - 311.0 to 312.8
     - pocket, with the engine's and loader's spare flops
   * - ``clknet_leaf_30_clk``
     - 14 (0)
     - 309.0 to 311.3
     - pocket
   * - ``clknet_leaf_20_clk``
     - 16 (0)
     - 262.0 to 262.3
     - column 0

The latest leaves are all in the control pocket. Their buffers stood at y = 128 to 131 um while their
registers sat at y = 133 to 153 um, because legal placement keeps cells that belong to no region out of
the pocket's region, and the leaf wires climbed 5 to 25 um into it. The spares added to this: release 1.1
put double-size spare clusters in the pocket, and hung each spare flop, once the tree stood, on the leaf
whose buffer was nearest, which on leaf 41 spread nine sinks over 61 um. The engine's gated leaves, outside
the pocket in the same way, gave the worst edge.

The tree builder's own result also moves with the placement and the data path's repair: two builds of the
same settings on the respin, with tile views that differ by a few ps, read 52.0 and 28.7 ps of register
spread in the flow's report.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - register spread, flow (slow)
     - port registers from the mean
     - kept
   * - first respin top
     - the release 1.1 settings
     - 52.0 ps
     - 14.0 ps
     - no
   * - final
     - the power changes (repair's power recovery, buffers taken down, hold delay cells); the tree itself
       unchanged
     - 28.7 ps
     - 13.6 ps
     - yes
   * - regions
     - every clock buffer whose loads all belong to one region joins it after the tree (128 buffers)
     - 100.5 ps
     - 49.1 ps, setup -1.9 ps
     - no: the tree was balanced on the buffers' first places
   * - tighter tree
     - ``-max_skew 10 -max_slew 30`` in place of ``-max_skew 15``
     - 49.8 ps
     - 14.1 ps, 309 clock buffers against 242
     - no

Result
------

Sign-off's clocks check on the final top (the record run of ``signoff/cdeq_top-eco.toml``) reads the
figures in the README's table: the spread is back under release 1.0's, and the port registers and the worst
edge are better than release 1.1's but not yet at release 1.0's. They stay open. A fix at the cause would
build the pocket's leaves inside its region from the start, which the tree builder does not do for a region
that excludes other cells.
