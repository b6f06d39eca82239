Release 1.1 power at the virus, by unit
=======================================

The block drew 193.2 mW at the power virus in release 1.1: 8 tiles at 19.76 mW (158.1 mW), the SRAM at
7.2 mW (4.2 mW of its Liberty clock pin and the 3 mW that the specification counts), and 27.9 mW of the
top's own cells. The figures below were read from the sign-off runs that recorded release 1.1, on the
layouts built from commit cdc8c67 (tile, ``signoff/cdeq_tile-eco.toml``) and 43c089d (top with register
port revision 1, ``signoff/cdeq_top-rev1.toml``): the power check's figures from ``report.json`` and its
per-instance table ``power/instances.tsv``. Sign-off computes power at TT from the activity of the bench's
``test=virus`` run in its steady window (1098 to 3178 ns), which runs without cell delays, so glitches are
not counted in any figure here.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - mW
     - total
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macros
   * - tile
     - 19.764
     - 11.777
     - 7.933
     - 0.054
     - 2.598
     - 7.055
     - 10.111
     - 0
   * - top
     - 193.217
     - 20.134
     - 11.787
     - 0.185
     - 3.515
     - 6.889
     - 17.540
     - 165.273

The top's macro figure is the 8 tiles at the 19.76 mW of the tile's own run plus the SRAM (4.16 mW from its
Liberty clock pin and 3 mW from ``power.macro_mw``).

By unit
-------

The tables were written by ``flow/checks/power_units.py`` (``--fold 0.05``) from each run's
``power/instances.tsv`` and the level's final netlist. Registers are named by the unit in their instance
name. Synthesized logic is given the unit of the registers that it feeds, traced back from their data
pins. Repair buffers and the inverters behind each scan flop's QN are given the unit that drives them
(window and output spine registers count as the spine's repeaters). Hold buffers are split into those whose
loads are only scan inputs and the rest. Totals are instance power, each cell with the switching power of
the net that it drives.

Tile:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - internal mW
     - switching mW
     - leakage uW
     - total mW
     - share
   * - multipliers, Booth and compressors
     - 9828
     - 3.166
     - 3.643
     - 11.0
     - 6.820
     - 34.5%
   * - clock tree buffers
     - 172
     - 1.130
     - 1.357
     - 0.9
     - 2.488
     - 12.6%
   * - product registers
     - 545
     - 1.579
     - 0.330
     - 4.6
     - 1.913
     - 9.7%
   * - carry-save sum registers
     - 586
     - 1.547
     - 0.254
     - 3.3
     - 1.805
     - 9.1%
   * - carry-save carry registers
     - 448
     - 1.213
     - 0.182
     - 3.0
     - 1.397
     - 7.1%
   * - sample registers
     - 256
     - 0.810
     - 0.212
     - 5.7
     - 1.027
     - 5.2%
   * - adder tree, 16 terms to 4
     - 916
     - 0.293
     - 0.418
     - 1.7
     - 0.712
     - 3.6%
   * - group sum registers
     - 152
     - 0.451
     - 0.106
     - 1.8
     - 0.558
     - 2.8%
   * - multipliers, final adders
     - 980
     - 0.270
     - 0.280
     - 2.9
     - 0.553
     - 2.8%
   * - repair buffers, sample registers
     - 238
     - 0.068
     - 0.482
     - 0.8
     - 0.551
     - 2.8%
   * - hold buffers, functional paths
     - 946
     - 0.352
     - 0.085
     - 1.1
     - 0.439
     - 2.2%
   * - hold buffers, scan paths
     - 897
     - 0.271
     - 0.082
     - 0.9
     - 0.354
     - 1.8%
   * - port buffers
     - 847
     - 0.107
     - 0.203
     - 9.4
     - 0.319
     - 1.6%
   * - adder tree, 4 terms to 1
     - 237
     - 0.075
     - 0.096
     - 0.4
     - 0.171
     - 0.9%
   * - coefficient bus registers
     - 72
     - 0.128
     - 0.000
     - 0.2
     - 0.128
     - 0.6%
   * - clock gates
     - 11
     - 0.042
     - 0.068
     - 0.5
     - 0.110
     - 0.6%
   * - total registers
     - 30
     - 0.085
     - 0.017
     - 0.1
     - 0.102
     - 0.5%
   * - rounding registers
     - 40
     - 0.061
     - 0.016
     - 0.3
     - 0.077
     - 0.4%
   * - 20 other units, each under 0.05 mW
     - 2129
     - 0.130
     - 0.103
     - 5.2
     - 0.239
     - 1.2%
   * - all cells of cdeq_tile
     - 19330
     - 11.777
     - 7.933
     - 53.8
     - 19.764
     - 100%

Top, its own cells (the tiles are macros here and count as above):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - internal mW
     - switching mW
     - leakage uW
     - total mW
     - share
   * - window spine repeaters
     - 4718
     - 5.983
     - 7.147
     - 12.5
     - 13.142
     - 40.9%
   * - window spine registers
     - 1461
     - 4.190
     - 0.733
     - 4.2
     - 4.927
     - 15.3%
   * - coefficient SRAM
     - 1
     - 4.033
     - 0.000
     - 128.9
     - 4.162
     - 13.0%
   * - clock tree buffers
     - 235
     - 1.568
     - 1.782
     - 1.1
     - 3.351
     - 10.4%
   * - hold buffers, functional paths
     - 1986
     - 1.185
     - 0.273
     - 2.0
     - 1.460
     - 4.5%
   * - output spine repeaters
     - 679
     - 0.428
     - 0.758
     - 1.0
     - 1.187
     - 3.7%
   * - output spine registers
     - 322
     - 0.949
     - 0.177
     - 1.0
     - 1.127
     - 3.5%
   * - port buffers
     - 1328
     - 0.487
     - 0.503
     - 17.2
     - 1.007
     - 3.1%
   * - loader registers
     - 685
     - 0.541
     - 0.001
     - 1.2
     - 0.543
     - 1.7%
   * - repair buffers, other
     - 608
     - 0.155
     - 0.172
     - 2.0
     - 0.329
     - 1.0%
   * - hold buffers, scan paths
     - 757
     - 0.192
     - 0.042
     - 0.9
     - 0.234
     - 0.7%
   * - clock gates
     - 20
     - 0.061
     - 0.102
     - 1.3
     - 0.164
     - 0.5%
   * - BIST registers
     - 89
     - 0.163
     - 0.000
     - 0.3
     - 0.163
     - 0.5%
   * - output spine logic
     - 108
     - 0.018
     - 0.058
     - 0.1
     - 0.076
     - 0.2%
   * - repair buffers, hold buffers
     - 104
     - 0.048
     - 0.018
     - 0.1
     - 0.066
     - 0.2%
   * - command engine registers
     - 537
     - 0.053
     - 0.000
     - 1.0
     - 0.054
     - 0.2%
   * - 21 other units, each under 0.05 mW
     - 6492
     - 0.080
     - 0.023
     - 10.0
     - 0.113
     - 0.4%
   * - all cells of cdeq_top
     - 20130
     - 20.134
     - 11.787
     - 184.8
     - 32.106
     - 100%

Causes
------

The largest item that the design can change is the same in every tap of every tile: the product is
registered twice. The carry-save pair (992 flops) and then the resolved product (544 flops, 1.91 mW, and
0.55 mW of final adders) sit in two stages, where the adder tree could take the pairs directly. Each of the
tile's 2,592 flops draws about 2.7 uW with its share of the clock tree, mostly on its clock pin, whatever its
data does.

.. list-table::
   :header-rows: 1

   * - cause
     - what the reports show
     - change weighed
     - saving it could give
   * - the product registered after the carry-save pair
     - product registers 1.91 mW, final adders 0.55 mW, 21% of the tile's sinks
     - the tree's first stage adds the pairs of four taps; the freed stage becomes the output register
     - about 2 mW a tile with the clock tree's share, less the wider first tree stage
   * - clock tree of BUFx12f only
     - 172 BUFx12f, 2.49 mW; leaves aim at a 32.6 ps edge, about 15 flops each
     - smaller leaf buffers and a 50 ps aim (the limit is 60 ps at TT)
     - 0.3 to 0.5 mW a tile
   * - hold padding with BUFx2 and BUFx4
     - tile 1,843 hold buffers, 0.79 mW, 548 on ``in_i``/``in_q`` (minimum input delay 20 ps); top 2,743,
       1.69 mW, 1,730 on the window ports (minimum 0 ps)
     - hold repair with the delay cells HB1xp67 to HB4xp67, which spend a third to a fifth of the energy for
       each ps
     - about 0.5 mW a tile, 1.2 mW at the top
   * - repeaters that repair sized up
     - window spine repeaters 13.1 mW; 2,250 BUFx16f at the top, on window-to-column paths with about 300 ps
       of setup slack
     - power recovery and downsizing on paths with margin
     - several mW at the top
   * - cells sized up and SLVT beyond need
     - SLVT 15.9% in the tile; repair's sizing pass resized 7,724 cells up at the top's CTS
     - repair's power recovery after hold repair
     - 0.2 mW a tile
   * - the SRAM's clock pin toggles every cycle
     - 4.16 mW from its Liberty clock pin, with no access during the virus
     - a clock gate in the SRAM's wrapper
     - 4 mW at the top
   * - the multipliers' partial products
     - 6.82 mW a tile, a third of it
     - none: the specification recodes the sample, so every row switches under the virus, by design
     - none
   * - spine registers
     - window spine registers 4.93 mW, output spine 1.13 mW; data on every edge
     - none: the stage count and the spine's distance fix them
     - none

The loader's four column copies of the coefficient bus (256 flops) are clocked every cycle with no data
(0.54 mW), and the top's clock tree draws 3.35 mW; both were left for later.
