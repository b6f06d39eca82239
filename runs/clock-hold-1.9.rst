Release 1.9: release 1.6's clock and hold targets on both tops
==============================================================

Release 1.8 carried the request synchronizer's repair on new layouts of both tops, built by the flow of
release 1.7, and did not tune the clock tree again. Its records show three of release 1.6's targets
(Kahoolawe-CDEQ specification, Clock and hold recovery, Targets of release 1.6) missed, and the derivative's
glitch budget (release 1.7's own target, listed as a miss at 3.01% and 3.14%) 0.01% over its listed figure at
1.6 GHz:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - target
     - release 1.7
     - release 1.8
   * - derivative: registers' mean clk arrival at SS, route stage
     - at most 300 ps
     - 286.4 ps
     - 304.3 ps
   * - derivative's clock tree buffers at the virus, 1.5 and 1.6 GHz
     - no more than the base's
     - 3.73 mW, base 3.84 mW
     - 3.87 and 4.13 mW, base 3.80 and 4.06 mW
   * - base: most optimistic hold estimate of the endpoints repaired before routing
     - at most +5 ps
     - +4.1 ps
     - +7.1 ps (1 of 648)
   * - derivative: budget with the glitch ratio at 1.6 GHz, 1.25 times the virus
     - its listed 3.14%
     - 3.14%
     - 3.15%

This record covers the checks that now fail past these targets, the causes, the flow's changes, the attempts
that were not kept, the new layouts of both tops and their sign-off. The RTL (frozen at commit 52d60a3) and
the tile's layout are unchanged.

Checks that fail before the fix
-------------------------------

Commit d88e0a5 makes each check that measures one of these figures fail past its target, or past its listed
figure for a listed miss, and runs ``make hold-estimate`` in CI and both new checks in ``make signoff``. Run
in the working tree on release 1.8's layouts (flow of commit 52d60a3) and on release 1.8's record runs:

.. code-block:: text

   $ python3 flow/checks/route_check.py cdeq_top128 build/cdeq_top128/reports    (make route-check-cdeq_top128)
   cdeq_top128: registers' mean clk arrival at SS at the route stage 304.3 ps, at most 300 ps
   FAIL clk_latency_over_ps: 4.3
   route_check cdeq_top128: 8 passed, 1 failed
   $ make -k clock-power
   FAIL clock power: derivative 3.874 mW in 371 cells (build/signoff/cdeq_top128), base 3.802 mW in 382
     cells (build/signoff/cdeq_top); the derivative's may be no more than the base's
   FAIL clock power: derivative 4.132 mW in 371 cells (build/signoff/cdeq_top128-1600), base 4.056 mW in 382
     cells (build/signoff/cdeq_top-1600); the derivative's may be no more than the base's
   $ make -k hold-estimate
   FAIL repaired before routing: 100.0% within 10 ps (at least 95%), most optimistic +7.1 ps (at most +5 ps),
     1 of 648 over                                                                        (cdeq_top)
   pass repaired before routing: 100.0% within 10 ps (at least 95%), most optimistic +3.4 ps (at most +5 ps),
     0 of 627 over                                                                        (cdeq_top128)
   $ make -k ir-budget
   open ir/budget-glitch: ... cdeq_top128 ... = 2.408% against 2.4% at the virus power (3.01% against 3% at
     1.25 times, listed miss at 3.01%)
   FAIL ir/budget-glitch: ... cdeq_top128-1600 ... = 2.518% against 2.4% at the virus power (3.15% against 3%
     at 1.25 times, listed miss at 3.14%)

The base's route check passed (297.9 ps), and so did both tops' other budgets.

Causes
------

Clock tree. Placement for timing puts each clock gate near its enable's logic, and the regions of the spine
and the pocket keep every cell that is not theirs out, so the gates stood in the gaps between the regions,
up to 167 um from the registers that they gate (the derivative's output column 0 gate, 162.6 um from its 40
registers; the window column 0 gate, 109.1 um from its 272). The tree builder taps each gate where it stands.
Traced in the derivative's tree as the builder left it, before the balance: the root at x = 145 um drives a
buffer at x = 219 um, which drives one at x = 282 um; that one drives a buffer at x = 219 um, put beside the
output column 2 gate at (217.7, 120.4) um, whose 40 registers lie around x = 280 um; and that buffer drives
the branch to the control region's leaves at x = 282 um. The control region's leaves, 332.2 ps late at the
clock stage, set the balance's target, and the balance raised every other group towards them: 129 balance
buffers, the mean arrival 304.3 ps at the route stage and more tree power.

Hold estimate. The base's endpoint was ``u_window_spine.window_i[17]$_DFF_P_/D``, a window port register,
repaired by the route stage on the global routes. Timed at FF on release 1.8's routed base, extracted against
the global route with the extraction rules: the repair had made the port buffer ``input180`` an HB1xp67, 18
um from its register, and put two HB3xp67 beside the register. The global route lifts the buffer's wire to M7
through a stack of vias at each end, and so does the router; the estimate puts 4.57 fF on it against 3.43 fF
extracted (slew 34.5 against 26.5 ps), and the weak cell turns that into 3.2 ps of its own delay and 2.4 ps of
the next cell's: hold slack 46.6 ps estimated, 39.6 ps extracted. Of the window port buffers at the clock
stage, 278 of 370 stand within 5 um of their registers and 23 more than 10 um away.

Glitch budget. The derivative's drop at 1.6 GHz, at store macro 3's feed, rose from 1.775% to 1.778%.

The flow's changes
------------------

Commit 0c83abd, in the top's layout scripts alone:

- Placement: once placement for timing has run, each clock gate whose registers all lie in one region moves
  to their centre, and legal placement puts it in the free rows beside the region (now at most 33 um from
  the centre for the spine's gates; the store's gates stay by their macros' clock pins).
- Clock stage: after power recovery, each SLVT buffer that keeps 40 ps of setup slack and a slew of at most
  100 ps goes back to LVT. With the earlier tree, setup repair had made much of the ``scan_en`` tree SLVT
  (its paths are bounded by one period against the flops' clocks), and power recovery left it so: 8.0% SLVT
  routed in the derivative's first layout of this flow, against release 1.6's target of 4%.
- Route stage: a window port buffer whose wire to its register spans more than 10 um keeps its cell through
  the route stage's hold repair (19 in the derivative, 23 in the base).
- The window port registers' kind covers ``win_valid``, ``win_i`` and ``win_q``; ``win_q``'s registers had
  counted among the rest. The clock stage writes the store inputs that it repaired with their estimates, and
  the route stage sets them against its extraction in ``5_route.hold_estimate.tsv`` beside its own, so the
  target is judged on every endpoint repaired before routing.

Attempts not kept
-----------------

In a scratch build, each from the flow above but for what is named:

- Each clock gate added to the placement region of its registers before global placement: legal placement
  failed (DPL-0036) on all 40 registers of the derivative's ``column_output_1``, its gate and 11 repair
  buffers.
- The window port registers repaired in the clock stage, on the placement's wires with the flow's wire
  values, where ``make hold-estimate`` on release 1.8's base had put their estimate within -3.3 to +3.7 ps of
  extraction. The derivative's estimate came within +1.5 ps (369 endpoints, 726 hold cells), but the repair
  ended within a few ps of the margin, and the ECO put 723 hold cells on the endpoints that the routed wires
  left short: 1,982 in all and 60.3% before detailed routing, against release 1.6's three quarters.
- Every window port buffer kept through the route stage's repair: the base's window estimate came within
  +2.2 ps, but the repair put its delay cells behind the buffers, 1,580 at the route stage and 2,281 in all,
  over release 1.5's 2,119.
- Without the LVT step, the derivative's routed SLVT share was 8.0%; with a slew bound of 60 ps (that of
  ``downsize_buffers``) 501 of 611 SLVT buffers with slack stayed SLVT (5.7% routed).

The new layouts
---------------

Built by ``make cdeq_top128-final cdeq_top-final`` at commit 0c83abd with 8 threads (the same figures as the
scratch build of the same flow). Flow reports, SS unless named; release 1.8's figures from its record.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - base 1.8
     - base 1.9
     - derivative 1.8
     - derivative 1.9
   * - clock balance buffers; the balancer's target at the clock stage
     - 135; 323.1 ps
     - 122; 308.8 ps
     - 129; 332.2 ps
     - 62; 312.3 ps
   * - registers' mean ``clk`` arrival, clock stage; route stage
     - 299.8; 297.9 ps
     - 279.5; 279.2 ps
     - 308.1; 304.3 ps
     - 293.5; 290.9 ps
   * - tiles' clock pins, route stage (mean of the span)
     - 165.0 ps
     - 152.2 ps
     - 176.1 ps
     - 150.2 ps
   * - hold cells: clock stage (store inputs), route stage, ECO delay cells, ECO drivers
     - 77, 1,504, 424, 59
     - 204, 1,378, 414, 82
     - 53, 1,245, 580, 47
     - 125, 1,418, 370, 62
   * - in all; share placed before detailed routing
     - 2,064; 76.6%
     - 2,078; 76.1%
     - 1,925; 67.4%
     - 1,975; 78.1%
   * - endpoints repaired before routing: within 10 ps; most optimistic
     - 100% of 648; +7.1 ps
     - 99.0% of 734; +4.3 ps
     - 100% of 627; +3.4 ps
     - 100% of 713; +4.5 ps
   * - store's clock pins from their registers' mean, SS and FF
     - +20.6, +5.4 ps
     - +19.3, +6.9 ps
     - -22.6 to -12.1, -16.5 to +0.4 ps
     - -18.1 to +7.8, -13.5 to 0.0 ps
   * - SLVT share placed; routed
     - 0.3%; 2.1%
     - 0.3%; 2.1%
     - 1.6%; 2.8%
     - 1.5%; 2.6%
   * - worst setup slack at 625 ps after the ECO (flow)
     - +41.0 ps
     - +70.2 ps
     - +22.3 ps
     - +34.0 ps
   * - routed cells after the ECO; spare cells
     - 16,932; 290
     - 16,091; 290
     - 17,265; 311
     - 15,948; 311

The endpoints repaired before routing now include the store inputs of the clock stage (base 129, derivative
107), set against the route stage's extraction, which follows the route stage's own repairs on those paths;
release 1.8's figures are those of the route stage alone. By stage and kind (``make hold-estimate``):

.. code-block:: text

   make hold-estimate, base (build/cdeq_top/reports/5_route.hold_estimate.tsv)
   Stage                       Kind                   Endpoints  Within 10 ps  Most optimistic
   clock stage, placement      store inputs           129        94.6%         +4.3
   route stage, global routes  window port registers  369        100.0%        +3.2
   route stage, global routes  scan hops              223        100.0%        +3.3
   route stage, global routes  the rest               13         100.0%        +0.5
   both                        all                    734        99.0%         +4.3
   pass repaired before routing: 99.0% within 10 ps (at least 95%), most optimistic +4.3 ps (at most +5 ps),
     0 of 734 over

   make hold-estimate, derivative (build/cdeq_top128/reports/5_route.hold_estimate.tsv)
   clock stage, placement      store inputs           107        100.0%        +4.5
   route stage, global routes  window port registers  369        100.0%        +1.9
   route stage, global routes  scan hops              219        100.0%        +3.0
   route stage, global routes  the rest               18         100.0%        -1.5
   both                        all                    713        100.0%        +4.5
   pass repaired before routing: 100.0% within 10 ps (at least 95%), most optimistic +4.5 ps (at most +5 ps),
     0 of 713 over

The base's store inputs alone come within 10 ps on 94.6%: the estimates that miss by more are pessimistic
(the extraction gives more slack), and none is over 5 ps optimistic.

Sign-off
--------

Before the record runs, each top's ECO start was measured again on the new routed databases (``signoff run
signoff/TOP[-1600]-route.toml --only levels,power,ir``, each with an ``--out`` of its own): base 1.429% and
1.525% (VSS at u_tile1's feed), derivative 2.248% and 2.335% (VDD at store macro 3's feed, over the locked
1.8% before the straps, so those runs end SIGNOFF FAIL on ir, as expected of a start). Each ECO's own goal,
its start rounded up to 0.01%, went from 1.44, 1.54, 2.26 and 2.35 to 1.43, 1.53, 2.25 and 2.34 (commit
0dd735e). A first ``make signoff SIGNOFF_FLAGS=--record`` had begun before the starts were known: its tile
runs at commit 0c83abd (same configurations and layout) stand, and it was stopped during the base's 1.6 GHz
run. The four top configurations were then run again whole with ``--record``, one at a time, at commit
0dd735e (excerpts in ``runs/signoff/*-1.9.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - figure (release 1.8 in brackets)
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
   * - setup slack, func, SS
     - +60.4 / +18.7 ps
     - +108.3 ps (+81.5)
     - +66.6 ps (+39.8)
     - +83.7 ps (+71.1)
     - +42.0 ps (+29.4)
   * - hold slack, FF
     - +9.6 ps
     - +11.6 ps (+11.4)
     - +11.6 ps (+11.4)
     - +11.2 ps (+12.0)
     - +11.2 ps (+12.0)
   * - power at the virus (goal)
     - 21.24 / 22.66 mW
     - 211.7 mW (212.3; 217.1)
     - 225.6 mW (226.1; 231.3)
     - 225.4 mW (227.9; 231.2)
     - 239.9 mW (242.6; 246.1)
   * - clock tree buffers at the virus (``make clock-power``)
     -
     - 3.575 mW (3.802)
     - 3.813 mW (4.056)
     - 3.497 mW (3.874)
     - 3.730 mW (4.132)
   * - static drop, worst rail (ECO goal)
     - 0.354% / 0.378%
     - 1.421% VSS (1.425; 1.43)
     - 1.516% VSS (1.521; 1.53)
     - 1.701% VDD (1.711; 2.25)
     - 1.768% VDD (1.778; 2.34)
   * - registers' mean ``clk`` arrival, SS (sign-off clocks)
     - 140.1 ps
     - 282.1 ps (300.4)
     - the same
     - 292.0 ps (307.7)
     - the same
   * - port registers from the mean, func, ``clk``; ``reg_clk``
     - 3.8 ps
     - 7.5; 3.9 ps (13.5; 3.9)
     - the same
     - 7.2; 4.6 ps (7.2; 5.0)
     - the same
   * - clock slew at the registers, TT
     - 31.4 ps
     - 25.4 ps (29.7)
     - the same
     - 23.6 ps (26.4)
     - the same
   * - crossings
     - 2 of 2
     - 9 of 9
     - 9 of 9
     - 10 of 10
     - 10 of 10

The derivative's worst hold path is a ``reg_clk`` scan hop, ``u_reg_port.g_stage[5].stage[13]`` to
``u_reg_port.g_stage[7].stage[2]``/SI, 0.8 ps under the ECO's margin of 12 ps as sign-off extracts it.

Project checks
--------------

In the same ``make signoff SIGNOFF_FLAGS=--record`` after the four top runs, on the working tree at commit
0dd735e with its build folder:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result
   * - ``route-check-LEVEL``
     - tile 7 of 7; base and derivative 9 of 9, the mean ``clk`` arrival at the route stage 279.2 and
       290.9 ps against 300 ps
   * - ``floorplan-check-LEVEL``, ``slvt-check-LEVEL``
     - 12, 58 and 61 of theirs; SLVT placed 17.2%, 0.3% and 1.5% against 32%
   * - ``LEVEL-equiv``, ``scan-shift-LEVEL``
     - every final netlist proved equal to its RTL; every chain shifts (tile 2,116 flops, base 19,795,
       derivative 19,813)
   * - ``hold-estimate``
     - base 99.0% of 734 within 10 ps, +4.3 ps; derivative 100% of 713, +4.5 ps (table above)
   * - ``sources-check``, ``reset-x-check``, ``reg-port-bench``
     - both tops' bump sources as committed; reset runs 12 and 15 items; the register port's bench 23 and 23
       items at revisions 1 and 2
   * - ``flat-timing``
     - both tops, both grades: setup +61.1 ps and +19.4 ps (the tile's own worst path), hold +9.6 ps
   * - ``glitch-estimate``
     - the tile unchanged: timed 24.029 mW, zero delay 21.069 mW, ratio 1.140 over 1,994 cycles
   * - ``ir-budget``
     - base 2.34% and 2.50%, derivative 2.70% and 2.82% at 1.25 times the virus; with the glitch ratio 2.62%,
       2.80%, 3.00% and 3.14%, the last open at its listed figure, the others within 3%
   * - ``clock-power``
     - derivative 3.497 against base 3.575 mW (1.5 GHz), 3.730 against 3.813 mW (1.6 GHz)
   * - ``power-compare``
     - release 1.6's virus, traffic and the +119/-119 bank against the virus: base 76.2%, 74.6%, 74.6% and
       76.3%, 74.6%, 74.6%; derivative 73.1%, 71.6%, 71.5% and 73.1%, 71.5%, 71.5%; release 1.6's virus 159.4
       and 169.9 mW (base), 162.9 and 173.3 mW (derivative) against release 1.6's goals of 170.7 and 182.0 mW
   * - ``handoff``, ``handoff-check``
     - every level's views written; the hand-off SDCs, each read alone, within 3 ps of the grade's sign-off
       in 48 of 48 items, largest gap 0.3 ps

CI
--

``bash .ci/run`` on a clean clone of commit 0dd735e, with an empty HOME and an otherwise empty environment,
beside the project checks above: 37 of 37 steps passed (``hold-estimate-cdeq_top`` 33 s among them) in 30 min
27 s, exit 0.

Open
----

- The release runs (``--release`` on a clean clone) were not repeated for release 1.9.
- The derivative's glitch budget at 1.6 GHz stays at its listed 3.14%.
- Hold cells in all, 2,078 and 1,975, are above release 1.8's 2,064 and 1,925, and the base's share before
  detailed routing, 76.1%, is under release 1.8's 76.6%, within release 1.6's bounds. The store's inputs take
  more hold cells in the clock stage (204 and 125 against 77 and 53).
- The derivative's hold slack is +11.2 ps against release 1.8's +12.0 ps.
- The 10 um bound on the window port buffers' wires was set from the wires' spread and release 1.8's case;
  no other bound was run.
