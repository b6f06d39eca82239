Release 1.8: the request's synchronizer into ``clk``
====================================================

Kahoolawe-CDEQ specification, Clocks, resets and crossings, gives the handshake's request from ``reg_clk``
into ``clk`` a synchronizer of three flops, and the acknowledge and the ``clk`` domain's reset state into
``reg_clk`` two flops each. Up to release 1.7 the command engine built the request's synchronizer with two
flops (``cdeq_sync`` with ``STAGES (2)`` as ``u_engine.u_request_sync``), and the second flop's output fed the
start and capture terms and the enable of the staging word's capture gate. Both tops share the engine, so
both had one stage fewer than specified at both grades. The reset synchronizers (three flops into ``clk``,
two into ``reg_clk``) and the two synchronizers into ``reg_clk`` (two flops each) were as specified.

This record covers the check, the fix, the new layouts of both tops and their sign-off. The tile is
unchanged: it holds no synchronizer, its layout is release 1.7's, and its record runs gave the same figures.

The check, failing before the fix
---------------------------------

Commit c7eed6d gives the request's ``[[crossing]]`` entry ``stages = 3`` and the acknowledge's and
IN_RESET's entry ``stages = 2`` (``signoff/cdeq_top.common.toml``). Sign-off's crossings check, run alone
(``signoff run signoff/TOP-eco.toml --only crossings -v`` with an ``--out`` of its own) on release 1.7's
layouts, rebuilt on this machine from commit 9100429 (base 16,613 and derivative 16,079 routed cells, as
release 1.7), fails at both tops:

.. code-block:: text

   cdeq_top-eco:    FAIL  crossings    8 of 9 items passed, 42 s
     fail synchroniser/u_reg_port.request: u_reg_port.request to u_engine.u_request_sync.stage[0]: stage 2 of 3
       (u_engine.u_request_sync.stage[1]) must feed one flip-flop of its own clock and nothing else, and feeds
       u_bist.done, u_bist.fail_background, u_bist.fail_element[0] and 23 more
     pass synchroniser/u_engine.acknowledge: 2 crossings
   cdeq_top128-eco: FAIL  crossings    9 of 10 items passed, 44 s
     fail synchroniser/u_reg_port.request: ... stage 2 of 3 (u_engine.u_request_sync.stage[1]) ... and feeds
       u_bist.done, u_bist.fail_background, u_bist.fail_element[0] and 27 more

The fix
-------

Commit 52d60a3 sets ``STAGES (3)`` on ``u_engine.u_request_sync``. The start, the capture and the capture
gate now take the third flop's output. Nothing else in the RTL changed. The same check on the new layouts:

.. code-block:: text

   cdeq_top-eco:    PASS  crossings    9 of 9 items passed, 41 s
     pass synchroniser/u_reg_port.request: 1 crossings
     pass synchroniser/u_engine.acknowledge: 2 crossings
   cdeq_top128-eco: PASS  crossings    10 of 10 items passed, 39 s
     pass synchroniser/u_reg_port.request: 1 crossings
     pass synchroniser/u_engine.acknowledge: 2 crossings

Bench at both grades
--------------------

The extra flop delays a command's start by one ``clk`` cycle, 0.67 ns at 1.5 GHz against the ``reg_clk``
period of 10 ns. Before the commit, sign-off's bench alone (``--only bench``) on a clone with the fix passed
16 of 16 items for ``cdeq_top`` at 1.5 GHz and for ``cdeq_top128-1600`` at 1.6 GHz. The whole sign-off runs
below pass the bench at every configuration, with the BUSY bounds of 6 ``reg_clk`` cycles after a WRITE, LOAD
or SWAP and 92, 178 and 167 after a BIST, the COMMAND windows around ``rst_n`` (either outcome up to 3
``reg_clk`` cycles after its fall and up to 4 after its rise, the exact outcome outside them) and the
minimum reset lengths. The lengths' derivation (interface, Resets) counts the request's fall through the
``clk`` domain inside whole ``reg_clk`` cycles, which the one ``clk`` cycle more does not change.

The longest BUSY after a BIST, by the bench's ``+busy_bist_short`` on the fixed RTL (``+test=bist``, the
simulator in four states, seed 1, each design file's ``+period_ns``), is the same as release 1.7's:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - top, grade
     - bound set to
     - the bench's line
   * - ``cdeq_top`` 1.5
     - 90, then 89
     - ``BUSY read 0 91 ... bound 90: read 1 at 87, so BUSY lasted 87 to 90 cycles``, BENCH PASS; ``BENCH FAIL
       bist: BUSY still high in the read acknowledged 90 reg_clk cycles ..., bound 89``
   * - ``cdeq_top`` 1.6
     - 85, then 84
     - ``... bound 85: read 1 at 82, so BUSY lasted 82 to 85 cycles``, BENCH PASS; ``BENCH FAIL ... 85 reg_clk
       cycles ..., bound 84``
   * - ``cdeq_top128`` 1.5
     - 176, then 175
     - ``... bound 176: read 1 at 173, so BUSY lasted 173 to 176 cycles``, BENCH PASS; ``BENCH FAIL ... 176
       reg_clk cycles ..., bound 175``
   * - ``cdeq_top128`` 1.6
     - 165, then 164
     - ``... bound 165: read 1 at 162, so BUSY lasted 162 to 165 cycles``, BENCH PASS; ``BENCH FAIL ... 165
       reg_clk cycles ..., bound 164``

So the longest BUSY after a BIST stays 90 and 85 in the base and 176 and 165 in the derivative, two cycles
inside each bound; the one ``clk`` cycle did not move any BIST's end across a ``reg_clk`` edge in these runs.

New layouts of both tops
------------------------

The RTL change reaches only the tops, so the tile's layout, views and sign-off figures are release 1.7's
(and release 1.6's): its record runs at commit 52d60a3 wrote the same figures to ``runs/signoff.csv``. Both
tops were laid out again from synthesis by the flow of commit 52d60a3, with no script changed, and their IR
ECOs ran as before, the derivative's with its store straps (``flow/cdeq_top128/eco_store.tcl``: 132 M5, 78 M6
and 33 M7 straps, 405 nets routed again). No functional ECO was made, so no ECO script or patch belongs to
this change. One more flop moves placement a little, and from it the clock tree and the repairs; the figures
below set the new layouts against release 1.7's, rebuilt on this machine from commit 9100429 with the same
cell counts as release 1.7's records.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure (flow reports, SS unless named)
     - base 1.7
     - base 1.8
     - derivative 1.7
     - derivative 1.8
   * - synthesized cells (sign-off size)
     - 6,653
     - 6,655
     - 6,722
     - 6,751
   * - routed cells after the ECO
     - 16,613
     - 16,932
     - 16,079
     - 17,265
   * - clock balance buffers; the balancer's target at the clock stage
     - 115; 319.2 ps
     - 135; 323.1 ps
     - 98; 311.8 ps
     - 129; 332.2 ps
   * - registers' mean ``clk`` arrival, route stage; sign-off
     - 293.7; 296.6 ps
     - 297.9; 300.4 ps
     - 286.4; 287.7 ps
     - 304.3; 307.7 ps
   * - clock tree buffers' power at the virus, 1.5 GHz (``flow/checks/power_units.py`` on sign-off's table)
     - 3.84 mW
     - 3.80 mW
     - 3.73 mW
     - 3.87 mW
   * - tiles' clock pins, route stage
     - 158.7 ps
     - 165.0 ps
     - 146.9 ps
     - 176.1 ps
   * - hold cells: clock stage (store inputs), route stage, ECO delay cells, ECO drivers
     - 88, 1,480, 369, 83
     - 77, 1,504, 424, 59
     - 0, 1,084, 468, 61
     - 53, 1,245, 580, 47
   * - in all; share placed before detailed routing
     - 2,020; 77.6%
     - 2,064; 76.6%
     - 1,613; 67.2%
     - 1,925; 67.4%
   * - hold estimate before routing against extraction: within 10 ps; most optimistic
     - 100%; +4.1 ps
     - 100%; +7.1 ps (1 of 648)
     - 100%; +5.2 ps
     - 100%; +3.4 ps
   * - store's clock pins from their registers' mean, SS and FF
     - +12.6, +3.0 ps
     - +20.6, +5.4 ps
     - -38.2 to -11.4, -27.4 to -14.4 ps
     - -22.6 to -12.1, -16.5 to +0.4 ps
   * - SLVT share placed; routed
     - 0.8%; 1.6%
     - 0.3%; 2.1%
     - 2.7%; 2.1%
     - 1.6%; 2.8%
   * - spare cells
     - 290 (1.75%)
     - 290 (1.71%)
     - 311 (1.93%)
     - 311 (1.80%)

In the derivative the control region's clock leaves (engine, BIST and register port on ``clk``, around
x = 280 to 310 um, y = 130 um) are the latest groups at the clock stage, 332.2 ps against release 1.7's
311.8 ps. Traced in the clock stage's DEF, their branch runs from the root at x = 145 um east to a buffer at
x = 219 um, on to x = 281 um, back west to a leaf buffer at x = 219 um and east again to x = 282 um before
the region's buffers. The balancer raises every group to within 8 ps of the latest, so the tiles' clock
pins got two or three balance buffers each (one in release 1.7) and the mean arrival rose by 18 ps. The
tree was not tuned again. Release 1.6's own targets for the tree are then missed in the derivative: the mean
arrival at the route stage, 304.3 ps against 300 ps (the base's 297.9 ps meets it), and its clock tree
buffers' power, 3.87 mW against the base's 3.80 mW (4.13 against 4.06 mW at 1.6 GHz). Every sign-off limit
on the clock passes.

Sign-off
--------

Whole record runs with ``--record`` of all six configurations at commit 52d60a3, one at a time (excerpts in
``runs/signoff/*-1.8.txt``), each SIGNOFF PASS; ``runs/signoff.csv`` holds the recorded figures, committed
in 258f5ef.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - figure
     - tile 1.5 / 1.6
     - base 1.5
     - base 1.6
     - derivative 1.5
     - derivative 1.6
   * - checks passed
     - 28 / 28
     - 30
     - 30
     - 30
     - 30
   * - crossings
     - 2 of 2
     - 9 of 9
     - 9 of 9
     - 10 of 10
     - 10 of 10
   * - setup slack, func, SS
     - +60.4 / +18.7 ps
     - +81.5 ps
     - +39.8 ps
     - +71.1 ps
     - +29.4 ps
   * - hold slack, FF
     - +9.6 ps
     - +11.4 ps
     - +11.4 ps
     - +12.0 ps
     - +12.0 ps
   * - power at the virus (goal)
     - 21.24 / 22.66 mW
     - 212.3 mW (217.1)
     - 226.1 mW (231.3)
     - 227.9 mW (231.2)
     - 242.6 mW (246.1)
   * - static drop, worst rail (ECO goal)
     - 0.354 / 0.378%
     - 1.425% VSS (1.44)
     - 1.521% VSS (1.54)
     - 1.711% VDD (2.26)
     - 1.778% VDD (2.35)
   * - routed start of the ECO (``-route`` runs, ``--only power,ir``)
     - release 1.7's
     - 1.434%
     - 1.530%
     - 2.257%
     - 2.346%
   * - mutants, coverage
     - 30 and 20; 100%
     - 30 and 20; 100% lines, 99.07% branches
     - the same
     - 30 and 20; 100% lines, 99.14% branches
     - the same

The first whole run of the base was started beside the derivative's and ran out of memory in its timing
step; it was run again alone, and every later run went one at a time.

Project checks
--------------

On the record runs and layouts above, in the working tree at commit 52d60a3 and its records:

- ``make cdeq_top-equiv`` and ``make cdeq_top128-equiv``: EQUIVALENT, each final netlist against its RTL
  with the three-flop synchronizer.
- ``make scan-shift-cdeq_top`` and ``-cdeq_top128``: 38 of 38 each, all 37 chains, 19,795 and 19,813 scan flops
  (one more than release 1.7's, the new synchronizer flop).
- ``make reset-x-check``: 12 and 15 passed; ``make route-check-TOP``: 8 and 8; ``make floorplan-check-TOP``:
  58 and 61; ``make slvt-check-TOP``: 0.3% and 1.6%; ``make sources-check``: as committed.
- ``make handoff`` and ``make handoff-check``: 48 of 48 within 3 ps, largest gap 0.0 ps.
- ``make flat-timing``: base setup +61.1 and +19.4 ps, hold +9.6 ps; derivative the same (the tile's paths
  bind). The derivative's flat hold, +6.3 ps on release 1.7's layout, is now +9.6 ps.
- ``make ir-budget``: base 2.35% and 2.51%, derivative 2.71% and 2.83% at 1.25 times the virus; with the
  glitch ratio base 2.63% and 2.81%, derivative 3.01% and 3.15%, reported open against release 1.7's own
  target of 3%.
- ``make glitch-estimate``: 24.029 against 21.069 mW, ratio 1.140 over 1,994 cycles, as in release 1.7 (the
  tile is unchanged).
- ``make hold-estimate``: as in the table above.

Release run and CI
------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 8d3261c gave SIGNOFF PASS in all six
release runs, with the lock and the record checks, and passed every project check
(``runs/project-checks-1.8.rst``), 194 min 33 s, exit 0. ``bash .ci/run`` on a clean clone of commit 3ec2234,
with an empty HOME and environment, passed 35 of 35 steps in 36 min 7 s. The final DEFs of the tile and both
tops are identical in the working tree, the release clone and the CI clone.
