Base layers with spare cells
============================

Both levels were rebuilt from the release 1.0 RTL (frozen at 93add60) with spare cells put in after the first
global placement (``flow/common/spares.tcl``, Kahoolawe-CDEQ specification, Spare cells). Floorplan, grid,
constraints and the IR ECO stages are those of release 1.0, apart from the changes below. The layouts were
built by ``make cdeq_top-final`` from commit cdc8c67, and the figures come from the sign-off runs named under
Results.

Spares
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - level
     - clusters
     - cells (flops)
     - routed cells
     - share
   * - tile
     - 9 on a 20 um grid, 2 large
     - 271 (26)
     - 18,547
     - 1.46%
   * - top
     - 7 on a 60 um grid, 4 large
     - 311 (30)
     - 16,921
     - 1.84%

Each cluster fits in three rows of about 3 um (normal) or 6 to 8 um (large). ``build/LEVEL/reports/spares.txt``
lists every cluster with its anchor and box. The spare flops joined the chains of their domain: the tile's
four chains hold 651 or 652 flops, the top's clk chains 632 or 633 and its reg_clk chain 338.

What the spares changed
-----------------------

The first top build took the 30 spare flops as sinks of its clock tree. The tree's spread after CTS went from
41.9 ps (release 1.0) to 80.8 ps, with the spare flops in the loader's cluster the latest sinks (417.8 ps).
The output port registers came out 20 ps late, repair put six hold buffers on each output path, and after
routing ``out_i[59]`` missed setup by 28.4 ps (flow report of 6_eco). The top's CTS stage now takes the spare
flops off their clock nets while the tree is built and hangs each on the nearest ungated leaf of its clock
afterwards (``flow/cdeq_top/cts.tcl``). The tile's tree takes its spare flops as sinks and came out tighter
than before (8.4 ps spread against 15.2 ps), so it stays as it is.

A first version of that hook cached the ungated test by net alone, so ``spare_reg_f3_reg_clk`` landed on a
``clk`` leaf while it sat on the ``reg_clk`` chain. The revision 1 ECO then read a 4.9 ns miss on a path into
it, which showed the fault. The cache is keyed by net and clock now, and every spare flop sits on a leaf of
its own clock (the 6_eco netlist: 26 on ``clk`` leaves, 4 on ``reg_clk`` leaves).

On the spared top, repair on the global routes left ``scan_in[33]`` to the first flop of chain 33 with 3.4 ps
of hold in the flow and -7.9 ps at sign-off (``signoff run signoff/cdeq_top-eco.toml``, slack). The flop is
the reference register of the port budgets, so the port's 0 ps minimum delay leaves only its buffer's delay
against the clock's uncertainty. The top's ECO stage now repairs hold again on the routed database's
parasitics, with every existing cell locked: 127 buffers, 36 cells resized, nothing moved. Its frozen check
keeps logic instead of netlist.

The tile's IR ECO moved ``clkbuf_leaf_19__02585_`` by name, the buffer that had shared a VDD rail with
another on the release 1.0 layout. On the spared tile the two are 12 um apart, so the move now follows a rule:
each clock leaf buffer that meets another on a VDD rail in the row below moves up. On the spared tile that is
``clkbuf_leaf_9__02584_``, which ``signoff/cdeq_tile-eco.toml`` lists with its reason.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0
     - tile, spared
     - top, spared
   * - setup, func SS
     - tile +28.3, top +71.9 ps
     - +24.3 ps
     - +73.2 ps
   * - hold, both modes, FF
     - tile +9.5, top +10.7 ps
     - +10.6 ps
     - +10.5 ps
   * - shift setup, SS
     - tile +5.77, top +5.22 ns
     - +5.77 ns
     - +5.16 ns
   * - clock spread at the registers
     - tile 15.4, top 35.7 ps
     - 8.4 ps
     - 43.5 ps
   * - port registers from the mean (limit 33.3 ps)
     - tile 9.8, top 10.3 ps
     - 4.3 ps
     - 21.7 ps
   * - clock slew at the registers, TT (limit 60 ps)
     - tile 28.4, top 36.2 ps
     - 23.9 ps
     - 54.3 ps
   * - IR drop at the virus
     - tile 0.306%, top 1.280%
     - 0.236% VDD, 0.265% VSS
     - 1.193% VDD, 1.300% VSS (1.202% and 1.306% before the ECO)
   * - power at the virus
     - tile 19.61 mW, block 189.3 mW
     - 19.76 mW
     - block 193.2 mW
   * - routed cells
     - 17,874 and 16,288
     - 18,547
     - 16,921

Tile: ``signoff run signoff/cdeq_tile-eco.toml --record --out build/signoff/cdeq_tile``, SIGNOFF PASS, 28
checks (record not compared in a recording run). Top: ``signoff run signoff/cdeq_top-eco.toml --record
--out build/signoff/cdeq_top-base``, SIGNOFF PASS, 30 checks, with the IR goal at 1.31%. A first whole run
of the top failed only its goal, then 1.30%: 1.3003%. The start, 5_route, read 1.306% in
``signoff run signoff/cdeq_top-route.toml --only power,ir``, and the goal is the start rounded up to 0.01%,
as in release 1.0 (1.285% to 1.29). Excerpts of both whole runs are in ``runs/signoff`` (``*-spares.txt``).

Weak points
-----------

- The top's clock slew is 54.3 ps at ``u_engine.word[232]`` (TT), against 60 ps, where release 1.0 had
  36.2 ps. The pin sits on a gated leaf of the command engine, not on a leaf that carries spares.
- The top's spread is 43.5 ps against 35.7 ps, and its port registers stand up to 21.7 ps from the mean.
  The tree builder's result moves with the placement, and no setting was changed to recover it.
- The block draws 3.9 mW more at the virus (193.2 against 189.3 mW). The tiles add 1.2 mW (0.15 mW each);
  the other 2.7 mW is the top's own, where the spares, the 127 hold buffers and the repair differ from
  release 1.0. These parts were not measured apart; the spares are tied and switch nothing.
- The top's IR ECO now lowers the worst drop by 0.006% only (1.306% to 1.300%), against 0.005% in release
  1.0: the worst points are the tiles' feed points, which the spine straps do not reach.
