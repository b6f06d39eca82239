Release 1.3 against release 1.4 at both grades
==============================================

Release 1.3 is its record runs (commits 2806eac and 94e8d20, layouts of 754298c and 2b4d48c). Release 1.4
is one layout, built at 625 ps from commit 075ca87, signed off by the record runs of
``signoff/cdeq_tile-eco.toml`` and ``signoff/cdeq_top-eco.toml`` at 1.5 GHz and of
``signoff/cdeq_tile-1600.toml`` and ``signoff/cdeq_top-1600.toml`` at 1.6 GHz, all four SIGNOFF PASS
(``runs/signoff/*-1.4.txt``). Figures come from those runs' reports unless the row names another source:
the flow's reports of 6_eco for the routed cell counts and SLVT share, ``make slvt-check-LEVEL`` for the
placed SLVT share, and the project's scripts on the record runs (``make flat-timing``, ``make ir-budget``,
``make power-compare``, ``make stage-paths``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - release 1.3, 1.5 GHz
     - release 1.4, 1.5 GHz
     - release 1.4, 1.6 GHz
   * - clk period
     - 666.7 ps
     - 666.7 ps
     - 625.0 ps
   * - setup slack, func, SS: tile, top
     - +25.5, +35.6 ps
     - +60.4, +83.2 ps
     - +18.7, +41.5 ps
   * - hold slack, FF: tile, top
     - +10.4, +12.3 ps
     - +9.6, +10.4 ps
     - +9.6, +10.4 ps
   * - shift mode setup, SS: tile, top
     - +5.78, +5.15 ns
     - +5.79, +5.23 ns
     - +5.79, +5.23 ns
   * - worst path of the tile, and its stage
     - ``partial_sum`` to ``group_sum``, edges 3 to 4 (19 cells)
     - ``rst_n`` to ``u_gate_out`` enable, tile input (3 cells)
     - the same; the datapath's worst is edges 2 to 3, +19.4 ps
   * - worst path of the top, and its stage
     - a tile's ``scan_out`` to its port, scan ports through the tiles
     - ``u_bist.issue_enable`` to the SRAM's ``wd_in``, SRAM and loader (13 cells)
     - the same
   * - flat timing, top and eight tiles: setup, hold
     - +25.5, +10.4 ps
     - +61.1, +9.6 ps
     - +19.4, +9.6 ps
   * - power at the virus: tile, block
     - 16.89, 165.7 mW
     - 16.92, 165.1 mW (goals 17.4, 170.7)
     - 18.05, 175.9 mW (goals 18.55, 182.0)
   * - clock network power: tile, top's own
     - not recorded
     - 1.68, 4.6 mW
     - 1.80, 4.9 mW
   * - static drop at the virus: tile, top (worst rail)
     - 0.273% VDD, 1.121% VSS
     - 0.248% VDD, 1.124% VSS
     - 0.265% VDD, 1.199% VSS
   * - static drop before the ECO: tile, top
     - 0.420%, 1.128%
     - 0.361%, 1.129%
     - 0.385%, 1.204%
   * - IR budget, both levels and the M6 term, at 1.25 times the virus
     - 1.84% (M6 term 0.080%)
     - 1.81% (M6 term 0.080%)
     - 1.94% (M6 term 0.085%)
   * - virus against traffic and the +119/-119 bank, top
     - 98.0%, 97.9%
     - 97.9%, 97.9% (virus 161.6 mW in the script)
     - 97.9%, 97.9% (virus 172.4 mW in the script)
   * - SLVT share, placed (routed): tile, top
     - 16.5%, 1.1% (16.6%, 2.1%)
     - 17.2%, 1.5% (22.8%, 2.0%)
     - the same cells
   * - cell area: tile, top's own
     - 2,490.6, 2,279.8 um2
     - 2,464.2, 2,266.3 um2
     - the same
   * - routed utilization: tile, top's sign-off figure
     - 75.8%, not recorded
     - 75.0%, 71.0%
     - the same
   * - tile utilization at the start (cells with their scan twins) and after placement
     - 68.0%, 71.5%
     - 67.7% (2,242.7 um2), 71.4%
     - the same
   * - routed wire length: tile, top's own
     - 66,598, 455,330 um
     - 65,414, 405,210 um
     - the same
   * - clock spread at the registers: tile, top
     - 10.2, 22.0 ps
     - 6.4, 26.4 ps
     - the same
   * - port registers from the mean arrival: tile, top clk, top reg_clk
     - 5.9, 10.2, 8.8 ps
     - 3.8, 7.7, 9.8 ps
     - the same, against 31.25 ps
   * - clock edge at the registers, TT: tile, top
     - 25.2, 25.3 ps
     - 31.4, 24.6 ps
     - the same
   * - mean clk arrival, SS: tile, top
     - not recorded, 334.4 ps
     - 140.1, 290.3 ps
     - the same
   * - registers at synthesis: tile
     - 2,056
     - 2,090
     - the same
   * - synthesized cells: tile, top's own
     - 14,226, 6,685
     - 13,970, 6,652
     - the same
   * - routed cells: tile, top, block
     - 17,019, 16,944, 153,096
     - 16,352, 17,025, 147,841
     - the same
   * - spares: tile, top
     - 271 (1.59%), 290 (1.71%)
     - 271 (1.66%), 290 (1.70%)
     - the same
   * - hold buffers of the top's ECO
     - 200
     - 2,119 (hold is repaired there alone)
     - the same

The tile's setup slack at 1.5 GHz is the 1.6 GHz slack plus 41.7 ps, since the worst paths of both are the
same; the top's likewise. The edge at the tile's registers rose from 25.2 to 31.4 ps, within 60 ps; the top's
clock spread rose from 22.0 to 26.4 ps, and its ``clk`` port registers came from 10.2 to 7.7 ps of the mean.
The block's cells fell by 5,255: the shorter carry chains need less sizing in the tile, and the top's hold
buffers, now placed on extracted wires, replace the placement-time padding.
