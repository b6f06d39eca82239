Release 1.10: hold cells within release 1.5's on both tops
==========================================================

Release 1.6's targets (Kahoolawe-CDEQ specification, Clock and hold recovery, Targets of release 1.6) bound
each top's hold cells by release 1.5's. Until release 1.9 the project counted them from the flow's log lines
after its own hold repairs and the ECO's drivers. That count left out the buffers of the hold step that the
layout tool's setup repair runs on its own, which stay in the final netlist under hold names, and it counted
release 1.5's base without its ECO's 65 drivers. Counted alike in the final netlists, release 1.9 was over
release 1.5 on both tops:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - hold cells in the final netlist, the ECO's drivers included
     - release 1.5 (db9311a)
     - release 1.9 (15ff4fa)
     - release 1.10
   * - base
     - 2,189
     - 2,220
     - 1,837
   * - derivative
     - 1,977
     - 1,984
     - 1,847

Each figure is ``flow/checks/hold_cells.py`` on the final netlist of a build from a clean state: release 1.5
from a clone of commit db9311a with ``make cdeq_tile-final cdeq_top-final cdeq_top128-final``, release 1.9
from its placement databases (commit 15ff4fa, the clock, route and ECO stages run again in a scratch build,
which gave the flow's logged counts), release 1.10 from the build of commit 1501d52.

The check
---------

``make hold-cells`` (``flow/checks/hold_cells.py``, commit ff33dd4) counts every cell that a hold repair put
into a top's final netlist: the cells named ``hold`` followed by digits, which the clock stage's, the route
stage's and the ECO's hold repairs and the hold step of setup repair all name so (HB1xp67 to HB4xp67, BUFx2,
BUFx4), and the ECO's drivers of hold cells on long wires (``hold_driver``, BUFx4f). It fails past release
1.5's figures counted the same way, and below three quarters placed before detailed routing, which it reads
from the route stage's netlist. It runs in CI for each top and in ``make signoff``.

It failed on release 1.9's layouts: base 2,220 over 2,189, derivative 1,984 over 1,977. Given the route
stage's netlist of a later scratch build beside release 1.9's final netlist, it failed on 1,060 route-stage
hold cells missing from the final netlist.

Cause
-----

Release 1.9's base aimed its SRAM's clock gate at the whole of the SRAM's window (+2 to +25 ps at SS against
the mean of its 358 registers) and left it at +22.6 ps on the placement's wires, +19.3 ps at SS and +6.9 ps
at FF after routing. The SRAM's 256 write-data inputs come from ``u_engine.word``, whose registers are clocked
ahead of that mean: on the extracted ECO database the SRAM's clock came 30.9 ps after theirs at FF
(``wd_in[57]``: launch 161.0 ps, SRAM 191.9 ps). That pin needs 41.1 ps of wire, logic and delay cells
behind its register's output at FF, 53.1 ps with the flow's 12 ps margin. In the clock stage:

- The setup repair's own hold step padded 110 write-data pins at no margin with BUFx2 cells, since the delay
  cells are kept from setup repair (122 buffers in all; 18 and 2 more in the route stage's setup repair).
- The store step, which repairs the store's inputs at the flow's 12 ps margin, added 204 delay cells.
- The ECO added its own on the extracted wires, with drivers on the long ones.

On the ECO database every store input held 23.1 to 59.6 ps of hold at FF (mean 37.6 ps; flow timing on
``6_eco.spef``; commit 1501d52's message gives 23 to 48 ps, from two paths). Counted by the pins that each
hold cell reaches through buffers and delay cells alone, 553 of the base's hold cells reached the SRAM's
write data, against 135 on the new layout; the derivative's macros took 245, against 113.

The derivative aimed its macros at -20 to +10 ps, and macro 0 stood at +7.8 ps at SS after routing.

Fix (commit 1501d52)
--------------------

- The base aims its SRAM at +8 to +18 ps at SS on the placement's wires, the early part of its window, and
  the derivative at -20 to 0 ps. The routed wires put the base's SRAM about 5 ps earlier than the
  placement's, which the aim's early bound keeps above the window's +2 ps.
- A gate early of its aim gets the balance buffer that brings it nearest the aim's centre, a BUFx4f (17 ps
  at SS) or a BUFx2 (22 ps). With the BUFx2 alone the base went from +22.6 ps, one level up, to -4.2 ps,
  with a BUFx2 to +17.7 ps, one level up again to -3.1 ps, and after routing to -8.0 ps, outside its window.
  With the choice it goes from -4.2 ps with a BUFx4f to +13.2 ps.

The flow's figures on the new layouts (commit 1501d52, identical to the scratch build's):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - base
     - derivative
   * - store clock at SS, clock stage
     - +13.2 ps (release 1.9: +22.6 ps)
     - -14.6 to -8.8 ps (-15.3 to +7.4 ps)
   * - store clock after routing, SS and FF
     - +8.1 and -0.7 ps (+19.3 and +6.9 ps)
     - -17.5 to -13.8 and -15.4 to -12.9 ps (-18.1 to +7.8 and -13.5 to 0.0 ps)
   * - hold cells: setup repair's hold step, clock and route stage
     - 9 and 11 (122 and 20)
     - 5 and 15 (9 and 0)
   * - hold cells: store's inputs in the clock stage
     - 45 (204)
     - 56 (125)
   * - hold cells: route stage, ECO, ECO's drivers
     - 1,397, 368, 19 (1,378, 414, 82)
     - 1,428, 298, 46 (1,418, 370, 62)
   * - hold cells in the final netlist; share before detailed routing
     - 1,837; 78.9% (2,220; 77.7%)
     - 1,847; 81.4% (1,984; 78.2%)
   * - store inputs' hold at FF on the ECO database, min and mean
     - 21.5 and 37.5 ps (23.1 and 37.6 ps)
     - 23.7 and 39.2 ps (16.1 and 38.8 ps)
   * - registers' mean clk arrival at SS, route stage
     - 279.9 ps (279.2 ps)
     - 292.3 ps (290.9 ps)
   * - balance buffers; routed SLVT
     - 122; 1.6% (122; 2.1%)
     - 62; 3.0% (62; 2.6%)
   * - hold estimate of the endpoints repaired before routing
     - 100% of 603 within 10 ps, most optimistic +3.9 ps
     - 99.8% of 614, +2.3 ps
   * - flow slack at 625 ps after the ECO: setup, hold
     - +68.9 ps, +12.1 ps (+70.2, +12.1 ps)
     - +46.7 ps, +12.0 ps (+34.0, +12.2 ps)

In the base the clock stage's setup repair took a longer course than release 1.9's: it went on past the
point where release 1.9's stopped as out of reach and closed the stage's setup at +7.2 ps against -56.3 ps,
with 1,510 buffers put in and 975 taken out. The base's routed netlist has 6,247 repair buffers against
5,504, and 16,309 cells against 16,091. Hold cells that reach register data pins through buffers and delay
cells rose from 1,158 to 1,244.

Attempts not kept
-----------------

Scratch builds from release 1.9's placement databases, each through the ECO; in ``runs/runs.csv``:

- The setup repair's own hold buffers taken out again after it: base 2,304, since the route stage's setup
  repair put 55 back and the store step took 257.
- Hold exceptions on every endpoint while setup repair runs: its hold step still put in 117 buffers. With
  the exceptions taken off again the route stage's repair put in 2,680 cells, and the stage stopped in its
  hold estimate report; the cause was not looked into further.
- Hold repair that pads no endpoint beyond the margin: at the route stage, base 2,216 and derivative 2,001;
  at the clock stage's store step alone, 2,207 and 2,001; at both stages, with the setup repair's own hold
  buffers taken out, 2,054 and 1,990, but the ECO then took 789 and 833 cells and only 55.6% of the base's
  were placed before detailed routing, against release 1.6's three quarters.
- The clock stage's setup repair without its last steps: the same 109 hold buffers.
- The base aimed at +2 to +12 ps (and at +2 to +8 ps) with the BUFx2 alone: base 1,871, derivative 1,847,
  but the SRAM ended at -3.1 ps at the clock stage and -8.0 ps after routing, outside its window.

Sign-off
--------

The ECO goals come from the new routed starts (commit c54653f), measured with ``signoff run
signoff/TOP[-1600]-route.toml --only levels,power,ir``: base 1.435% and 1.531% (goals 1.44 and 1.54, against
release 1.9's 1.43 and 1.53), derivative 2.247% and 2.335% (goals 2.25 and 2.34, unchanged).

``make signoff SIGNOFF_FLAGS=--record`` ran the six configurations whole, one at a time, the tops first, at
commit 233eb86; all six gave SIGNOFF PASS with the lock (tile 28 checks, tops 30). Excerpts are in
``runs/signoff/*-1.10.txt``. The tile's layout is unchanged and its recorded figures came out unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - base 1.5 GHz
     - base 1.6 GHz
     - derivative 1.5 GHz
     - derivative 1.6 GHz
   * - setup slack, SS
     - +111.0 ps (+108.3)
     - +69.3 ps (+66.6)
     - +81.9 ps (+83.7)
     - +40.2 ps (+42.0)
   * - hold slack, FF
     - +11.7 ps (+11.6)
     - +11.7 ps (+11.6)
     - +10.0 ps (+11.2)
     - +10.0 ps (+11.2)
   * - power at the virus
     - 212.1 mW (211.7)
     - 226.0 mW (225.6)
     - 225.3 mW (225.4)
     - 239.8 mW (239.9)
   * - static drop, worst rail
     - 1.426% (1.421%)
     - 1.521% (1.516%)
     - 1.700% (1.701%)
     - 1.767% (1.768%)
   * - registers' mean clk arrival, SS and FF
     - 280.9, 173.3 ps
     - the same
     - 293.6, 176.2 ps
     - the same
   * - crossings
     - 9 of 9
     - 9 of 9
     - 10 of 10
     - 10 of 10

Release 1.9's figures are in brackets. The setup targets (no more than 5 ps below release 1.5's +78.2 and
+36.5 ps in the base and +67.1 and +25.4 ps in the derivative) and the hold target (+9.6 ps) hold. The
derivative's worst hold path is a ``clk`` scan hop, ``u_window_spine.g_column[2].held_i[114]`` to
``u_window_spine.column_valid[2]``/SI, which sign-off extracts 2.0 ps under the ECO's 12 ps margin.

Project checks
--------------

Once the six record runs had passed, ``make signoff``'s serial loop was stopped and its project checks ran
in two ``make`` calls side by side on the runs' output and the new layouts: the four power comparisons in
one, every other check in the other, each step in the loop's order. All passed:

- Route, floorplan and SLVT checks of each level; equivalence of each final netlist to its RTL (exit 0); the
  scan shift through every chain, the tile's 4 and the 37 of each top.
- ``make hold-estimate``: 100% of 603 within 10 ps, most optimistic +3.9 ps (base); 99.8% of 614, +2.3 ps
  (derivative).
- ``make hold-cells``: 1,837 and 1,847, 78.9% and 81.4% before detailed routing.
- Sources, four-state reset and register port benches.
- ``make flat-timing``: setup +61.1 and +19.4 ps, hold +9.6 ps, on both tops (the tile's own paths).
- ``make glitch-estimate``: 24.03 against 21.07 mW, ratio 1.140, unchanged.
- ``make ir-budget``: at 1.25 times the virus 2.35% and 2.51% (base), 2.69% and 2.82% (derivative); with
  the glitch ratio 2.63%, 2.81%, 3.00% and 3.13% (the derivative's listed miss at 3.14%).
- ``make clock-power``: derivative 3.498 against base 3.574 mW at 1.5 GHz, 3.731 against 3.812 mW at
  1.6 GHz.
- ``make power-compare``: the virus draws the most at both tops and both grades; release 1.6's virus in the
  script 159.7 and 170.2 mW (base) and 162.8 and 173.2 mW (derivative) at 1.5 and 1.6 GHz, under its goals
  of 170.7 and 182.0 mW; against the virus it draws 76.2% (base) and 73.1% (derivative).
- ``make handoff`` and ``make handoff-check``: 48 of 48 within 3 ps of sign-off, largest gap 0.3 ps.

CI: ``bash .ci/run`` on a clean clone of commit 233eb86, with an empty HOME and environment, beside the
record runs, passed 39 of 39 steps in 42 min 26 s, and on a clean clone of commit 37e504f, alone on the
machine, in 32 min 16 s.

Commit 211bb70 changes one comment in ``flow/cdeq_top/store.tcl`` after the record runs. The tile and both
tops rebuilt from it in a scratch build to DEFs identical to those of the record runs (``6_eco.def``, byte
for byte).
