Glitch power of the routed tile, release 1.7
============================================

Sign-off reads the tile's activity from a run without cell delays, so the glitches in the multipliers and
the adder tree are counted nowhere. ``make glitch-estimate`` gives them on the routed tile at 1.5 GHz. It
runs the top bench twice over the same measured window of ``GLITCH_TEST`` (``virus`` by default), first with
the tile's SDF on ``cdeq_tb.dut.u_tile0`` and then without delays, and puts both windows' activity through
the project's power script at TT with the tile's TT parasitics. The other seven tiles and the top's RTL run
without delays in both runs, and the top's own cells are counted at zero delay.

The check was first run on release 1.6's virus, which was ``virus`` at the time, and then on release 1.7's
virus. Both runs are below, the later one first.

Release 1.7's virus
-------------------

On commit 277499c, with the tile's netlist and TT parasitics from the sign-off run
``build/signoff/v17-cdeq_tile-eco`` (``--only power,ir`` on the tile's unchanged layout)::

   make glitch-estimate GLITCH_NETLIST=<that run>/layout/final.v GLITCH_SPEF=<that run>/parasitics/TT.spef

With ``+virus_ns=200`` the window runs from 1098.549 to 2428.217 ns, 1,994.4 cycles, since the virus's first
LOAD and SWAP pair is followed by a BIST and a WRITE before the loop ends. The simulator matched all 16,342
cells and applied all 216,424 IOPATH and 44,462 INTERCONNECT entries, and no timing check.

.. list-table::
   :header-rows: 1

   * - tile at TT, 1.5 GHz, release 1.7's virus
     - zero delay
     - timed
     - timed / zero delay
   * - internal
     - 11.678 mW
     - 13.389 mW
     - 1.147
   * - switching
     - 9.317 mW
     - 10.566 mW
     - 1.134
   * - total
     - 21.069 mW
     - 24.029 mW
     - 1.140
   * - transitions of the tile's nets in the window
     - 19,816,886
     - 24,866,273
     - 1.255

The multipliers (1.246) and the 16-to-4 adder tree (1.254) hold nearly all of the glitches, 4,398,723 and
577,027 transitions, and no register output glitches. The ratio is lower than on release 1.6's virus,
because the inverting stream makes more of the multipliers' transitions real ones. ``make ir-budget`` reads
this run's ``report.txt`` for its second budget.

How the estimate is made
------------------------

``flow/checks/glitch_sdf.tcl`` writes the SDF in OpenSTA from the tile's final netlist, its TT parasitics
and ``constraints/cdeq_tile/func.sdc`` with propagated clocks. It reads the TT Liberty of both flavours
(``cell_libs TT``). ``write_sdf -include_typ`` gives each delay as early, typical and late, where typical is
the midpoint, and the simulator takes the typical values. The cell models come from
``tests/cells/liberty_models.py --specify`` (``cells_timed.v``). That writes a zero-delay path for each
Liberty delay arc from an input, with the arc's ``sdf_cond`` as its condition where it has one. The default
output is unchanged and matches the build's ``cells.v`` byte for byte.

The top's RTL changes the tile's inputs at the very clock edge, while the tile's registers sample them about
100 ps later behind the tile's clock tree. The first timed run therefore failed at clk edge 1627 with lane 0
wrong, because input registers took the new value one cycle early. In the chip the inputs arrive after the
tile's clock, as the functional constraints' input delays say. So the check adds the mean clock arrival at
the tile's registers (103.4 ps, without derates) and the constraints' minimum input delay (20 ps) to the 331
wires from the data inputs in the SDF. After that the bench passes. The input ports' own buffers and hold
buffers see this shifted edge. Their power is the same in both runs.

``flow/checks/power_activity.tcl`` now also writes a table of each instance's power when
``POWER_INSTANCES`` is set, in sign-off's columns. Without that setting its output is unchanged.
``flow/checks/glitch_units.py`` gives the ratio by unit from the two tables with ``power_units.py``'s unit
rules. It also counts the transitions of each unit's nets in both windows' dumps, by the unit of the cell
that drives each net.

The run on release 1.6's virus
------------------------------

On commit 50f5a2d, with the tile's latest sign-off run as input. That run is ``cdeq_tile-eco`` (SIGNOFF
PASS, 2026-12-25 13:21), and its sources hash equal to release 1.6's commit bdeef45. We took its
``layout/final.v`` and ``parasitics/TT.spef``. The command was::

   make glitch-estimate BUILD_DIR=<build> CHECK_SIGNOFF_DIR=<folder of the sign-off runs>

With ``+virus_ns=200`` the measured window runs from 1098.549 to 1418.217 ns, which is 479.5 clk cycles at
0.6667 ns and the same in both runs. The virus issues its LOAD and SWAP commands in pairs of about 160 ns,
so the window is 320 ns long rather than 200 ns. Sign-off's window is 2080 ns. Over this shorter window the
zero-delay run gives 16.916 mW, against sign-off's 16.917 mW.

.. list-table::
   :header-rows: 1

   * - tile at TT, 1.5 GHz, release 1.6's virus
     - zero delay
     - timed
     - timed / zero delay
   * - internal
     - 9.658 mW
     - 11.286 mW
     - 1.169
   * - switching
     - 7.189 mW
     - 8.467 mW
     - 1.178
   * - leakage
     - 0.0697 mW
     - 0.0697 mW
     - 1.000
   * - total
     - 16.916 mW
     - 19.823 mW
     - 1.172
   * - transitions of the tile's nets in the window
     - 3,662,671
     - 4,834,535
     - 1.320

The glitches add 17.2% to the tile's power and 1,171,864 transitions (32.0%) over 479 cycles. The
specification's budget assumed 20%.

By unit, from ``units.rst`` of the run, with the smaller units in one row:

.. list-table::
   :header-rows: 1

   * - unit
     - zero delay mW
     - timed mW
     - ratio
     - glitch transitions
   * - multipliers, Booth and compressors
     - 6.683
     - 8.884
     - 1.329
     - 991,139
   * - carry-save sum registers
     - 2.109
     - 2.287
     - 1.085
     - 0
   * - carry-save carry registers
     - 1.615
     - 1.715
     - 1.062
     - 0
   * - clock tree buffers
     - 1.567
     - 1.568
     - 1.001
     - 93
   * - adder tree, 16 terms to 4
     - 1.081
     - 1.370
     - 1.267
     - 146,290
   * - sample registers
     - 1.071
     - 1.072
     - 1.001
     - 0
   * - repair buffers, sample registers
     - 0.680
     - 0.680
     - 1.000
     - 66
   * - group sum registers
     - 0.660
     - 0.710
     - 1.076
     - 0
   * - port buffers
     - 0.305
     - 0.306
     - 1.001
     - 160
   * - adder tree, 4 terms to 1
     - 0.172
     - 0.223
     - 1.294
     - 26,622
   * - total registers
     - 0.116
     - 0.125
     - 1.077
     - 0
   * - rounding and saturation
     - 0.052
     - 0.069
     - 1.317
     - 5,776
   * - 20 other units
     - 0.806
     - 0.814
     - 1.011
     - 1,718
   * - all cells of the tile
     - 16.916
     - 19.823
     - 1.172
     - 1,171,864

The multipliers carry 2.20 of the 2.91 mW, and the adder tree 0.34 mW. No register's output glitches, as
expected. The carry-save, group sum and total registers draw 6% to 9% more all the same, because their
internal power counts the glitches at their D pins. The clock tree's 93 and the port buffers' 160 extra
transitions come from the window's ends. The timed run's clock edges fall about 100 ps after the zero-delay
run's, so a few edges near the ends cross them.

What the simulator annotated
----------------------------

.. list-table::
   :header-rows: 1

   * - SDF entries
     - in the SDF
     - applied
   * - cells (the tile and its instances)
     - 16,342
     - 16,342 matched, 0 not found
   * - IOPATH (174,279 with COND)
     - 216,424
     - 216,424
   * - INTERCONNECT (332 from ports, 25 to output ports)
     - 44,462
     - 44,462
   * - timing checks, on 2,127 cells
     - 80,606
     - 0, switched off

The simulator reported 14,214 of 16,341 instances fully annotated and 2,127 in part. The 2,127 are the
sequential cells, whose timing checks were left out on purpose. Interconnect delays were applied,
including the 25 wires to the tile's output ports. Those need the simulator's option for wires to a scope's
ports, which ``SIM_GATE_TIMED`` in ``tools/sim.mk`` sets, and a first trial without it left them out.
Timing checks are off by another option of ``SIM_GATE_TIMED``, and the cell models have none. The
simulator's own lines are in ``tools/logs/glitch-1.7.txt``. The summary
also counts 22 empty typical values. These are the rise delays of the clock gates' two conditional CLK to
GCLK arcs, which Liberty does not give. Those paths keep no rise delay from the SDF, while the gates'
unconditional CLK to GCLK path has both. The check fails unless
every cell is matched and every IOPATH and INTERCONNECT entry is applied, and unless the only partly
annotated cells are those with timing checks.

Run time and memory
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - SDF and clock arrival, sta
     - 14 s
     - 414 MB
   * - timed run, 4 threads, 1498 ns of bench (2,247 clk cycles)
     - 70 s
     - 701 MB
   * - zero-delay run, 4 threads
     - 3 s
     - 712 MB
   * - power of the timed and zero-delay windows, sta
     - 32 s and about 24 s
     - about 440 MB
   * - whole target, models already built
     - 167 s
     - 729 MB

The timed run takes minutes, so the window was not shortened further.

The check failing
-----------------

With the code of commit 9d2f94a, which differs from 50f5a2d only in a count of the note lines, we gave the check a scope
that names no instance (``GLITCH_SCOPE=cdeq_tb.dut.u_tile9``). The simulator stopped at once, since that scope
is not in the design::

   FAIL glitch/timed/bench: test virus, exit 1, no BENCH PASS, 1 s, 461 MB, log .../timed/virus.sim.log
   FAIL glitch/timed/annotation: 0 SDF summaries in the log (one expected)
   glitch estimate: 3 passed, 2 failed
   GLITCH ESTIMATE FAIL

Then we gave it the written SDF with every instance name prefixed by ``nowhere_``
(``GLITCH_SDF=...``). The wires still matched by pin name, so the inputs arrived late at registers that were
clocked without delay, and the bench failed as well::

   FAIL glitch/timed/bench: test virus, exit 1, no BENCH PASS, 3 s, 560 MB, log .../timed/virus.sim.log
   FAIL glitch/timed/annotation: cells 1/16342 of 16342, 16341 not found, 0 of another type; IOPATH 0 of
        216424 applied; 16341 cells unannotated, 0 partly (the 2127 with timing checks expected), 216424
        paths at default, ...
   glitch estimate: 4 passed, 2 failed
   GLITCH ESTIMATE FAIL

Both ended with make's exit status 2.

Open and unchecked
------------------

- These figures are on release 1.6's virus. The stronger virus is still to come (``GLITCH_TEST`` names
  it).
- Path delays in the simulator are inertial, so it drops pulses shorter than a cell's delay, which a real
  gate passes in part. The power script counts each glitch that does pass as a full transition. The two
  errors pull in opposite directions, and we have not measured either.
- Where a cell has conditional and unconditional paths between the same pins, the simulator's own rule
  picks which delay applies. We did not check that rule path by path.
- The inputs arrive at the earliest time that the constraints allow. The top's spine may deliver them
  later, up to the 400 ps maximum input delay. Only the input and hold buffers see that edge.
- The window is 480 cycles against sign-off's 3120. The zero-delay power agrees with sign-off's to
  0.001 mW, but the timed ratio over the full window was not run.
- Only ``u_tile0`` is timed. The top's own cells and the other tiles stay at zero delay, and the top's
  glitches are not estimated.
