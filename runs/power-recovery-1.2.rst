Release 1.2 power recovery at the virus
=======================================

Release 1.2 draws 162.9 mW at the power virus, 15.7% below release 1.1's 193.2 mW, with the tile at 16.80 mW
(19.76 mW, 15.0% below). Both goals of the respin are met (174.0 and 17.8 mW). The changes followed the
breakdown of release 1.1 (``runs/power-1.1-breakdown.rst``). Each was judged on a routed database of its own,
since a tile takes under a minute from synthesis to its ECO and the top about three, with sign-off's power
(``signoff run signoff/LEVEL.toml --only power`` with an own ``--out``). Sign-off counts no glitches, and no
change here was made to remove glitching.

Changes and what each saved
---------------------------

The rows are cumulative, in the order the changes were made. Slack and SLVT are the flow's figures on the
routed database that the power was measured on (``6_eco.summary``), and the first and last rows the whole
sign-off runs. The drop was measured on the first and last rows only.

.. list-table::
   :header-rows: 1

   * - tile build
     - change
     - power, mW
     - saved, mW
     - setup slack, ps
     - SLVT
   * - release 1.1
     - (sign-off record, commit 44568a0)
     - 19.764
     -
     - +24.3
     - 15.9%
   * - A1
     - the tree adds the multipliers' carry-save pairs: 544 product registers and their final adders gone,
       the freed stage is the output register (commit f8ec769)
     - 17.655
     - 2.109
     - +21.0
     - 22.7%
   * - A2
     - repair's power recovery after hold repair at the clock tree stage
     - 17.412
     - 0.243
     - +20.0
     - 16.2%
   * - A3
     - clock tree of BUFx4f to BUFx12f, leaves aiming at a 50 ps edge (143 buffers, 172 before)
     - 17.172
     - 0.240
     - +18.9
     - 15.3%
   * - A4
     - hold repair with the delay cells HB1xp67 to HB4xp67 (the released tile has 1,170 hold cells drawing
       0.22 mW, against 1,843 and 0.79 mW in release 1.1)
     - 16.726
     - 0.446
     - +16.7
     - 15.9%
   * - release 1.2
     - buffers taken down where 40 ps of setup slack remain (32 in the tile); sign-off record, commit 46d0b04
     - 16.797
     - -0.071
     - +27.7 (hold +9.7)
     - 17.3%

The tile's drop at the virus went from 0.265% to 0.237% (VSS) and its clock spread from 8.4 to 10.6 ps.
The last row's 0.07 mW against A4 is the spread between two placements, not a cost of the downsizing, which
changed 32 buffers in the tile.

.. list-table::
   :header-rows: 1

   * - top build
     - change
     - own cells, mW
     - saved, mW
     - setup slack, ps
     - SLVT
   * - release 1.1
     - (sign-off record, commit 44568a0)
     - 27.94
     -
     - +73.2
     - 0.6%
   * - T1
     - power recovery and hold delay cells, as in the tile
     - 27.21
     - 0.73
     - +39.3
     - 1.5%
   * - T2
     - a clock gate ahead of the SRAM's clock pin (4.2 mW at the virus)
     - not routed
     -
     - -12.8 after the tree
     -
   * - release 1.2
     - buffers taken down where 40 ps of setup slack remain (4,093 buffers, 20,756 steps; BUFx16f from 2,250
       to none); sign-off record, commit 46d0b04
     - 21.37
     - 5.84
     - +48.4 (hold +11.2)
     - 0.7%

The top's own cells are the block's power less the tiles (each at its own run's figure) and the SRAM (4.16
mW of its Liberty clock pin and the 3 mW of ``power.macro_mw``): 193.2 - 165.3 mW in release 1.1, 162.9 -
141.5 mW in release 1.2. The top's drop went from 1.300% to 1.096% (VSS) and the block's budget at 1.25
times the virus from 2.06% to the figure of ``make ir-budget`` in ``runs/project-checks-1.2.rst``.

Repair's power recovery did little at the top: its sizing pass at the clock tree stage had resized 5,254
cells up, and the recovery moved as many up as down. The spine's repeaters stood on window-to-column paths
with some 300 ps of slack in alternating BUFx16f and BUFx2, for example ``window_i[148]`` to column 3 through
``rebuffer6309`` (BUFx16f, 17.8 fF of load). Taking each buffer down one size at a time while its paths keep
40 ps of slack and its edge stays within 60 ps brought the window spine's repeaters from 13.1 to 8.7 mW.

T2 was stopped after the clock tree. The gate moved the SRAM's clock 164 ps later (481 ps from the root),
the tree's spread rose to 110 ps and its port registers to 50 ps from the mean, hold repair put 1,591 buffers
on the SRAM's data pins, and setup missed by 12.8 ps. The SRAM stays on its own ungated leaf. Its clock pin
remains the largest single item that the design could still remove.

Where the power goes now
------------------------

Tables by ``flow/checks/power_units.py --fold 0.05`` from the record runs' ``power/instances.tsv``.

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
     - 9761
     - 3.142
     - 3.639
     - 10.8
     - 6.792
     - 40.4%
   * - carry-save sum registers
     - 544
     - 1.652
     - 0.331
     - 7.9
     - 1.991
     - 11.9%
   * - carry-save carry registers
     - 448
     - 1.319
     - 0.236
     - 8.9
     - 1.564
     - 9.3%
   * - clock tree buffers
     - 143
     - 0.580
     - 0.912
     - 0.5
     - 1.492
     - 8.9%
   * - adder tree, 16 terms to 4
     - 1566
     - 0.538
     - 0.716
     - 4.3
     - 1.258
     - 7.5%
   * - sample registers
     - 257
     - 0.814
     - 0.199
     - 5.4
     - 1.019
     - 6.1%
   * - repair buffers, sample registers
     - 248
     - 0.084
     - 0.560
     - 1.0
     - 0.645
     - 3.8%
   * - group sum registers
     - 152
     - 0.445
     - 0.147
     - 1.0
     - 0.593
     - 3.5%
   * - port buffers
     - 891
     - 0.111
     - 0.201
     - 6.9
     - 0.319
     - 1.9%
   * - adder tree, 4 terms to 1
     - 231
     - 0.072
     - 0.093
     - 0.2
     - 0.165
     - 1.0%
   * - coefficient bus registers
     - 72
     - 0.128
     - 0.000
     - 0.2
     - 0.128
     - 0.8%
   * - clock gates
     - 11
     - 0.048
     - 0.077
     - 0.9
     - 0.126
     - 0.8%
   * - hold buffers, scan paths
     - 612
     - 0.075
     - 0.051
     - 0.2
     - 0.126
     - 0.8%
   * - total registers
     - 30
     - 0.085
     - 0.017
     - 0.1
     - 0.102
     - 0.6%
   * - hold buffers, functional paths
     - 558
     - 0.058
     - 0.032
     - 0.2
     - 0.090
     - 0.5%
   * - output registers
     - 40
     - 0.063
     - 0.015
     - 0.4
     - 0.078
     - 0.5%
   * - rounding registers
     - 20
     - 0.056
     - 0.008
     - 0.1
     - 0.064
     - 0.4%
   * - repair buffers, output registers
     - 21
     - 0.014
     - 0.039
     - 0.2
     - 0.053
     - 0.3%
   * - 18 other units, each under 0.05 mW
     - 2144
     - 0.119
     - 0.069
     - 3.8
     - 0.192
     - 1.1%
   * - all cells of cdeq_tile
     - 17749
     - 9.403
     - 7.342
     - 53.0
     - 16.797
     - 100%

Top, its own cells:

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
     - 4980
     - 2.380
     - 6.282
     - 4.2
     - 8.666
     - 33.9%
   * - window spine registers
     - 1461
     - 4.207
     - 0.737
     - 4.5
     - 4.948
     - 19.4%
   * - coefficient SRAM
     - 1
     - 4.033
     - 0.000
     - 128.9
     - 4.162
     - 16.3%
   * - clock tree buffers
     - 242
     - 1.389
     - 1.832
     - 1.2
     - 3.223
     - 12.6%
   * - output spine registers
     - 322
     - 0.945
     - 0.160
     - 1.0
     - 1.105
     - 4.3%
   * - output spine repeaters
     - 680
     - 0.254
     - 0.618
     - 0.6
     - 0.872
     - 3.4%
   * - port buffers
     - 1229
     - 0.207
     - 0.510
     - 3.4
     - 0.720
     - 2.8%
   * - loader registers
     - 688
     - 0.542
     - 0.001
     - 1.2
     - 0.544
     - 2.1%
   * - hold buffers, functional paths
     - 1523
     - 0.252
     - 0.175
     - 0.4
     - 0.427
     - 1.7%
   * - hold buffers, scan paths
     - 615
     - 0.061
     - 0.159
     - 0.2
     - 0.220
     - 0.9%
   * - clock gates
     - 20
     - 0.070
     - 0.109
     - 1.5
     - 0.180
     - 0.7%
   * - BIST registers
     - 94
     - 0.164
     - 0.000
     - 0.3
     - 0.164
     - 0.6%
   * - output spine logic
     - 104
     - 0.010
     - 0.053
     - 0.0
     - 0.064
     - 0.2%
   * - repair buffers, other
     - 396
     - 0.015
     - 0.042
     - 0.5
     - 0.057
     - 0.2%
   * - command engine registers
     - 530
     - 0.052
     - 0.000
     - 1.0
     - 0.054
     - 0.2%
   * - 22 other units, each under 0.05 mW
     - 6747
     - 0.086
     - 0.028
     - 6.5
     - 0.120
     - 0.5%
   * - all cells of cdeq_top
     - 19632
     - 14.667
     - 10.704
     - 155.3
     - 25.527
     - 100%

The multipliers (6.8 mW a tile) are as before, since the virus is defined to switch every partial-product row.
The carry-save registers draw a little more than before (3.56 against 3.20 mW), because they now drive the
wider first tree stage.

Unchecked
---------

No glitch power was estimated. The hold and downsizing changes were not judged at placement, only on routed
databases. The power of the traffic and +119/-119 runs against the virus after the change is in
``runs/project-checks-1.2.rst``.
