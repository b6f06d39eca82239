The tile's own bench and its surviving mutants
==============================================

The tile is handed off as a hardened block, so its ports are an interface of their own. Three control
mutants of the tile survived every run of the top's bench, which reaches the tile only through the spine
registers and a reset of at least 64 cycles::

    91,control,survived,,rtl/cdeq_tile.sv:101: out_enable stuck at 1
    97,control,survived,,"rtl/cdeq_tile.sv:37: rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of partial_valid"
    98,control,survived,,"rtl/cdeq_tile.sv:37: rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of total_valid"

The interface now has a Tile ports section: the latency, the beat and swap timing, what one edge of
``rst_n`` low does (every valid bit clears at once, so no result of earlier samples appears), and that
``out_i`` and ``out_q`` hold the last result through a reset. ``tb/cdeq_tile_tb.sv`` was written from that
section, with its own model of the tile, and checks every output in every cycle. Its three runs are listed
in the tile's sign-off configuration as an extra bench. The RTL did not change.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - run
     - edges
     - what it covers (seed 1)
   * - ``tile_traffic``
     - 3,012
     - 1,346 results, 114 beats taken at the edge of a swap, 24 strobes while ``rst_n`` is low, 48 reset edges
   * - ``tile_reset``
     - 2,512
     - 40 one-edge and 53 longer resets, 62 with the last stage valid, samples at and just after reset edges
   * - ``tile_extremes``
     - 894
     - 372 half-way sums (236 negative), 101 saturated high and 91 low

Before it went in, the bench was run on scratch copies of the RTL with each survivor made by hand, and with
two arithmetic faults: each failed ``tile_reset`` (the survivors) or ``tile_extremes`` (the arithmetic)
for seeds 1 to 5, in Verilator and in the simulator.

Run: ``signoff run signoff/cdeq_tile-eco.toml`` at the commit of this record, mutants and coverage:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - before
     - after
   * - mutants, all
     - 30 of 30
     - 30 of 30
   * - mutants, control
     - 17 of 20 (91, 97, 98 survive)
     - 20 of 20 (91, 97, 98 caught by ``tile_reset``)
   * - lines, branches
     - 100%, 100%
     - 100%, 100%

Sign-off counts an extra bench for mutants and coverage but not at a release, where the top's bench alone
stands and the control figure returns to 17 of 20, still above the bar of 70%.
