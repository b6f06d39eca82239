The top's clk tree on the release 1.3 outline
=============================================

The smaller outline moves every tile column, the spine's register regions and the pocket, so the top's clock
tree was built again. The aim was release 1.0's figures or better in sign-off's clocks check: a spread of
35.7 ps over the top's registers, port registers at most 10.3 ps from the mean arrival, and a worst edge of
36.2 ps at TT.

First build
-----------

The first top on the new outline, built with release 1.2's tree settings (one pass of the tree builder with
a skew bound of 15 ps), read these figures in the flow's clock report after the tree stage (slow corner,
placement wires): ``clk`` registers from 290.3 to 370.9 ps, a spread of 80.6 ps, and port registers up to
41.5 ps from the mean. The arrivals were read leaf by leaf and gate by gate on that database:

* The tree builder brings the branches behind the clock gates in unevenly. The window's four column gates,
  each driving 272 registers through two levels of buffers, had their inputs at 234.9, 240.5, 290.6 and
  301.1 ps, so column 1's registers came at 392 to 398 ps and column 0's at about 330 ps. The builder's own
  report said that the reserve it keeps for routing took up the whole 15 ps bound, and named 51 ps as a
  bound that leaves room.
* Legal placement keeps a cell out of every region that it does not belong to, and the spine is divided into
  the regions of its register groups (window input, four columns, four column outputs, output port). The
  tree's buffers belong to none, so they stood in the gaps between the regions (x = 70.1, 140.1, 211.7,
  219.3 and 281.7 um), and their leaf wires reached up to 60 um to the registers. This is the cause that
  release 1.2 found for the control pocket, and it holds for the whole spine.
* Each spare flop hung after the tree on the ungated leaf nearest it. In the spine most leaves are gated, so
  the nearest ungated leaf of the west clusters was 40 to 60 um away: one leaf carried three spare flops
  and one register over x = 30 to 90 um and came 60 ps late.

Attempts
--------

Each attempt was built from the same placement and judged on the flow's clock report at the tree stage (slow,
placement wires) before anything was routed.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - build
     - register spread
     - port registers from the mean
     - kept
   * - release 1.2's settings, one pass, skew bound 15 ps
     - 80.6 ps
     - 41.5 ps
     - no
   * - one pass, skew bound 51 ps, the bound that the builder named
     - 39.2 ps
     - 17.8 ps
     - no: the bound is a limit, not the cause
   * - one pass, skew bound 30 ps
     - 60.8 ps
     - 35.4 ps
     - no
   * - one pass that leaves the data paths out of view
     - 96.4 ps
     - 45.2 ps
     - no
   * - 1: the trees behind the 20 clock gates first, then the tree above them
     - 50.3 ps
     - 16.9 ps
     - yes, as the first step; gate inputs now 239 to 261 ps
   * - 1 with the spare flops as sinks of the tree
     - 70.7 ps
     - 25.1 ps
     - no
   * - 2: 1, then every group of sinks that one cell drives brought up to the latest group by buffers ahead of
       that cell (BUFx2, 22 ps, and BUFx4f, 17 ps, to within 8 ps), spare clusters on twin leaves
     - 189.3 ps
     - 71.6 ps
     - no: legal placement threw the 252 new buffers, which joined no region, up to 75 um from their places
   * - 3: 2, with every tree buffer whose loads all lie in one region joined to that region, and legal
       places for the tree before it is balanced and after each round
     - 20.0 ps
     - 4.7 ps
     - as a step: the routed top read 35.6 ps and 10.4 ps (flow), 33.7 ps and 8.7 ps in sign-off
   * - 4: 3 on the tile of the 42 ps clock edge aim (its views changed)
     - 45.8 ps
     - 6.5 ps
     - no: setup repair placed the crowded control pocket again, tree buffers included, and moved its leaves
       29 ps late (routed: 39.4 ps and 14.1 ps)
   * - 5: 4 with the tree's cells held in place, neither resized nor moved, once balanced
     - 22.0 ps
     - 7.7 ps
     - yes: routed 24.6 ps and 10.8 ps (flow)
   * - 6: 5, balanced once more on the global routes before detailed routing
     - 22.0 ps
     - 7.7 ps
     - no: routed 37.9 ps and 17.8 ps, setup -1.4 ps after the ECO; the global routes' estimate did not
       foretell the extracted arrivals

The one-pass builds with other bounds show how far the builder's own result moves with its settings; they
were not kept, since they leave both causes in place. Build 5 is the flow of release 1.3
(``flow/cdeq_top/cts.tcl``, ``flow/cdeq_top/clock_balance.tcl``, ``flow/common/spares.tcl``). On the final
layout, whose spares no longer take the two grid anchors that fall on u_tile6 and on the SRAM, it inserts
205 buffers in three rounds (the sink groups span 306.2 to 355.4 ps before and 343.0 to 360.0 ps after), and
keeps the tree's cells, the inserted buffers and the clock gates from later repairs and in their places. The
flow's report reads a spread of 19.7 ps and port registers 11.1 ps from the mean after the tree stage, and
23.6 ps and 12.2 ps once routed. Routing moves the groups: with the extracted wires their means lie from
14.2 ps before to 10.1 ps after the mean of all sinks. On build 5's first layout the window's input
registers were among the latest groups, 10.4 to 11.1 ps after the mean.

Result
------

Sign-off's clocks check on the final layout passed 16 of 16 items. The table gives the figures of the record
run of ``signoff/cdeq_top-eco.toml`` (``runs/signoff.csv``, commit 94e8d20, the README's table):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0
     - release 1.2
     - release 1.3
   * - spread of the clk tree at the registers (``clock_skew_ns``)
     - 35.7 ps
     - 32.0 ps
     - 22.0 ps
   * - port registers from the mean, SS (``clk``, ``port_skew_ns``)
     - 10.3 ps
     - 14.3 ps
     - 10.2 ps (``u_out_spine.out_valid``)
   * - worst clock edge at a register, TT
     - 36.2 ps
     - 40.2 ps
     - 25.3 ps

All three are at release 1.0's figures or better, the port registers by only 0.1 ps. The margin there is
thin because the tree is balanced on the placement's wire estimates and routing then moves each group by up
to about 14 ps; balancing once more on the global routes (build 6) made it worse. On build 5's first layout
the same check read 11.9 ps. The 205 inserted buffers draw 0.61 mW at the virus (sign-off power's
instance table of the record run), which the block's 165.7 mW includes.
