Static IR-drop maps
===================

These maps show the static drop of each supply at the power-virus power, from the voltage table that
sign-off's ir check writes for each net. Each pixel holds the worst pin in a square of 1 um at the top and
0.5 um in the tile, and an empty square beside a pin takes its neighbours' worst. Grey means no pin. The
analysis feeds each tile and the SRAM at the top through one point near its centre, so each is drawn as a
disc labelled with its drop in mV inside its outline. The worst pin of the map is circled, and the title
gives its drop in mV and in % of 0.7 V.

``flow/checks/ir_map.py`` draws the maps with matplotlib, on the outline that it reads from the run's own
DEF: the die, the tiles and the SRAM (with the macros' LEFs) and the keep-out (the placement blockage). Each
level and rail has one fixed scale, so maps of different runs compare directly. The maps are named
``LEVEL_RAIL_GRADE_before.png`` and ``LEVEL_RAIL_GRADE_after.png``, GRADE 1500 for 1.5 GHz and 1600 for
1.6 GHz; each was drawn with::

   make ir-maps IR_MAP_LEVELS=LEVEL IR_MAP_RUN_LEVEL=RUN IR_MAP_LABEL_LEVEL="before ECO, 1.5 GHz, release 1.10" IR_MAP_NAME_LEVEL=1500_before

where RUN is, after the ECO, the grade's whole sign-off run (``build/signoff/cdeq_tile``,
``build/signoff/cdeq_top``, ``build/signoff/cdeq_tile-1600``, ``build/signoff/cdeq_top-1600``) and, before
it, the output folder of ``signoff run signoff/cdeq_tile-route.toml --only power,ir`` and of
``signoff run signoff/cdeq_top-route.toml --only levels,power,ir`` (``-1600-route`` for 1.6 GHz; the top
needs the tile's run of the same grade for the tiles' power), each on the ECO's start database, the routed
layout before the ECO.

The maps are at release 1.7's power virus (Kahoolawe-CDEQ specification, Power virus and glitches). The
tile's are from its record runs at commit 7a69599 and, before its ECO, the ``-route`` runs with ``--only
power,ir`` on the same layout, which release 1.10 keeps. Both tops' maps are release 1.10's: after each ECO
from the record runs at commit 233eb86, and before it from the ``-route`` runs with ``--only
levels,power,ir`` on the same layouts (flow of commit 1501d52). The tile's scale is 5.0 mV (VDD) and 3.0 mV
(VSS); the tops keep 17 and 16 mV. Release 1.9's maps of the tops, on its layouts, are in the history at
commit 15ff4fa, release 1.8's at commit 0b63849, release 1.7's at commit 9100429, and release 1.6's, at its
virus, at commit bdeef45. All
are on release 1.3's outline (tile 59.724 by 59.670 um, top 350.352 by 194.670 um). The ``wide`` and
``first`` maps of the top are release 1.0's earlier grids, on the outline of
releases 1.0 to 1.2 (360.72 by 200.61 um), kept as the record of how the grid was chosen.

.. list-table::
   :header-rows: 1
   :widths: 28 42 18 12

   * - map
     - run
     - worst drop
     - scale
   * - ``cdeq_tile_VDD_1500_before.png``
     - 1.5 GHz, tile before its ECO, ``signoff/cdeq_tile-route.toml``
     - 4.24 mV (0.606%)
     - 5.0 mV
   * - ``cdeq_tile_VSS_1500_before.png``
     - the same
     - 2.48 mV (0.354%)
     - 3.0 mV
   * - ``cdeq_tile_VDD_1500_after.png``
     - 1.5 GHz, tile after its ECO, record run of ``signoff/cdeq_tile-eco.toml``
     - 1.97 mV (0.281%)
     - 5.0 mV
   * - ``cdeq_tile_VSS_1500_after.png``
     - the same
     - 2.48 mV (0.354%)
     - 3.0 mV
   * - ``cdeq_tile_VDD_1600_before.png``
     - 1.6 GHz, tile before its ECO, ``signoff/cdeq_tile-1600-route.toml``
     - 4.53 mV (0.646%)
     - 5.0 mV
   * - ``cdeq_tile_VSS_1600_before.png``
     - the same
     - 2.64 mV (0.378%)
     - 3.0 mV
   * - ``cdeq_tile_VDD_1600_after.png``
     - 1.6 GHz, tile after its ECO, record run of ``signoff/cdeq_tile-1600.toml``
     - 2.10 mV (0.300%)
     - 5.0 mV
   * - ``cdeq_tile_VSS_1600_after.png``
     - the same
     - 2.65 mV (0.378%)
     - 3.0 mV
   * - ``cdeq_top_VDD_1500_before.png``
     - 1.5 GHz, base before its ECO, ``signoff/cdeq_top-route.toml``
     - 9.47 mV (1.35%)
     - 17 mV
   * - ``cdeq_top_VSS_1500_before.png``
     - the same
     - 10.04 mV (1.44%)
     - 16 mV
   * - ``cdeq_top_VDD_1500_after.png``
     - 1.5 GHz, base after its ECO, record run of ``signoff/cdeq_top-eco.toml``
     - 9.41 mV (1.34%)
     - 17 mV
   * - ``cdeq_top_VSS_1500_after.png``
     - the same
     - 9.98 mV (1.43%)
     - 16 mV
   * - ``cdeq_top_VDD_1600_before.png``
     - 1.6 GHz, base before its ECO, ``signoff/cdeq_top-1600-route.toml``
     - 10.10 mV (1.44%)
     - 17 mV
   * - ``cdeq_top_VSS_1600_before.png``
     - the same
     - 10.72 mV (1.53%)
     - 16 mV
   * - ``cdeq_top_VDD_1600_after.png``
     - 1.6 GHz, base after its ECO, record run of ``signoff/cdeq_top-1600.toml``
     - 10.04 mV (1.43%)
     - 17 mV
   * - ``cdeq_top_VSS_1600_after.png``
     - the same
     - 10.65 mV (1.52%)
     - 16 mV
   * - ``cdeq_top128_VDD_1500_before.png``
     - 1.5 GHz, derivative before its ECO, ``signoff/cdeq_top128-route.toml``
     - 15.73 mV (2.25%) at store macro 3
     - 17 mV
   * - ``cdeq_top128_VSS_1500_before.png``
     - the same
     - 10.01 mV (1.43%)
     - 16 mV
   * - ``cdeq_top128_VDD_1500_after.png``
     - 1.5 GHz, derivative after its ECO with the store straps, record run of ``signoff/cdeq_top128-eco.toml``
     - 11.90 mV (1.70%) at store macro 3
     - 17 mV
   * - ``cdeq_top128_VSS_1500_after.png``
     - the same
     - 9.95 mV (1.42%)
     - 16 mV
   * - ``cdeq_top128_VDD_1600_before.png``
     - 1.6 GHz, derivative before its ECO, ``signoff/cdeq_top128-1600-route.toml``
     - 16.34 mV (2.33%) at store macro 3
     - 17 mV
   * - ``cdeq_top128_VSS_1600_before.png``
     - the same
     - 10.68 mV (1.53%)
     - 16 mV
   * - ``cdeq_top128_VDD_1600_after.png``
     - 1.6 GHz, derivative after its ECO with the store straps, record run of ``signoff/cdeq_top128-1600.toml``
     - 12.37 mV (1.77%) at store macro 3
     - 17 mV
   * - ``cdeq_top128_VSS_1600_after.png``
     - the same
     - 10.61 mV (1.52%)
     - 16 mV
   * - ``cdeq_top_VDD_wide.png``
     - release 1.0, an earlier grid: 2.0 um M8 and M9 without the M7 centre pair (power and ir checks only)
     - 14.05 mV (2.01%)
     - 17 mV
   * - ``cdeq_top_VSS_wide.png``
     - the same
     - 13.54 mV (1.94%)
     - 16 mV
   * - ``cdeq_top_VDD_first.png``
     - release 1.0, first grid (1.6 um M8 and M9)
     - 16.5 mV (2.36%)
     - own worst
   * - ``cdeq_top_VSS_first.png``
     - release 1.0, first grid
     - 15.6 mV (2.23%)
     - own worst

At both grades the tile's worst VDD pin before its ECO is a port buffer at the south pin edge, (48.2, 1.4)
um, in the band of port buffers that the ECO's added straps clear; after the ECO the worst pins are a clock
leaf buffer (VDD) and an output buffer (VSS) inside the tile. The base's worst pins are the feed points of
u_tile0 (VDD) and u_tile1 (VSS), which follow from their distance to the nearest bump of the net. The
derivative's worst pin is store macro 3's feed point, the north-east macro, farthest from the VDD bumps,
which its BISTs drive under the virus; the straps over the store bring it from 15.7 to 11.9 mV at 1.5 GHz.
The 1.6 GHz maps read about 6.7% more than the 1.5 GHz ones, the frequency's share of the power. The voltage
tables of release 1.0's first grid were not kept, so its two maps are still the earlier drawings, each
coloured from green to red up to its own worst drop, with no legend and no axes.
