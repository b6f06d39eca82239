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
level and rail has one fixed scale, so maps of different runs compare directly. The maps of release 1.4 are
named ``LEVEL_RAIL_GRADE_before.png`` and ``LEVEL_RAIL_GRADE_after.png``, GRADE 1500 for 1.5 GHz and 1600
for 1.6 GHz; each was drawn with::

   make ir-maps IR_MAP_LEVELS=LEVEL IR_MAP_RUN_LEVEL=RUN IR_MAP_LABEL_LEVEL="before ECO, release 1.4, 1.5 GHz" IR_MAP_NAME_LEVEL=1500_before

where RUN is, after the ECO, the grade's whole sign-off run (``build/signoff/cdeq_tile``,
``build/signoff/cdeq_top``, ``build/signoff/cdeq_tile-1600``, ``build/signoff/cdeq_top-1600``) and, before
it, the output folder of ``signoff run signoff/cdeq_tile-route.toml --only power,ir`` and of
``signoff run signoff/cdeq_top-route.toml --only levels,power,ir`` (``-1600-route`` for 1.6 GHz; the top
needs the tile's run of the same grade for the tiles' power), each on the ECO's start database, the routed
layout before the ECO.

The tile's eight maps are release 1.4's and still stand, since the tile's layout has not changed; the tops'
maps are release 1.6's, drawn from its record runs and the ``-route`` runs on the same layouts. All are on
release 1.3's outline (tile 59.724 by 59.670 um, top 350.352 by 194.670 um); the tile's come from the
layouts built at commit 075ca87. Release 1.3's maps are in the history at commit 94e8d20. The
``wide`` and ``first`` maps of the top are release 1.0's earlier grids, on the outline of releases 1.0 to 1.2
(360.72 by 200.61 um), kept as the record of how the grid was chosen.

.. list-table::
   :header-rows: 1
   :widths: 28 42 18 12

   * - map
     - run
     - worst drop
     - scale
   * - ``cdeq_tile_VDD_1500_before.png``
     - 1.5 GHz, tile before its ECO, ``signoff/cdeq_tile-route.toml``
     - 2.52 mV (0.361%)
     - 3.5 mV
   * - ``cdeq_tile_VSS_1500_before.png``
     - the same
     - 1.67 mV (0.238%)
     - 2.5 mV
   * - ``cdeq_tile_VDD_1500_after.png``
     - 1.5 GHz, tile after its ECO, record run of ``signoff/cdeq_tile-eco.toml``
     - 1.74 mV (0.248%)
     - 3.5 mV
   * - ``cdeq_tile_VSS_1500_after.png``
     - the same
     - 1.67 mV (0.238%)
     - 2.5 mV
   * - ``cdeq_tile_VDD_1600_before.png``
     - 1.6 GHz, tile before its ECO, ``signoff/cdeq_tile-1600-route.toml``
     - 2.69 mV (0.385%)
     - 3.5 mV
   * - ``cdeq_tile_VSS_1600_before.png``
     - the same
     - 1.78 mV (0.254%)
     - 2.5 mV
   * - ``cdeq_tile_VDD_1600_after.png``
     - 1.6 GHz, tile after its ECO, record run of ``signoff/cdeq_tile-1600.toml``
     - 1.85 mV (0.265%)
     - 3.5 mV
   * - ``cdeq_tile_VSS_1600_after.png``
     - the same
     - 1.78 mV (0.254%)
     - 2.5 mV
   * - ``cdeq_top_VDD_1500_before.png``
     - 1.5 GHz, top before its ECO, ``signoff/cdeq_top-route.toml``
     - 7.49 mV (1.069%)
     - 17 mV
   * - ``cdeq_top_VSS_1500_before.png``
     - the same
     - 7.90 mV (1.129%)
     - 16 mV
   * - ``cdeq_top_VDD_1500_after.png``
     - 1.5 GHz, top after its ECO, record run of ``signoff/cdeq_top-eco.toml``
     - 7.44 mV (1.063%)
     - 17 mV
   * - ``cdeq_top_VSS_1500_after.png``
     - the same
     - 7.85 mV (1.122%)
     - 16 mV
   * - ``cdeq_top_VDD_1600_before.png``
     - 1.6 GHz, top before its ECO, ``signoff/cdeq_top-1600-route.toml``
     - 7.99 mV (1.141%)
     - 17 mV
   * - ``cdeq_top_VSS_1600_before.png``
     - the same
     - 8.43 mV (1.204%)
     - 16 mV
   * - ``cdeq_top_VDD_1600_after.png``
     - 1.6 GHz, top after its ECO, record run of ``signoff/cdeq_top-1600.toml``
     - 7.94 mV (1.134%)
     - 17 mV
   * - ``cdeq_top_VSS_1600_after.png``
     - the same
     - 8.38 mV (1.197%)
     - 16 mV
   * - ``cdeq_top128_VDD_1500_before.png``
     - 1.5 GHz, derivative before its ECO, ``signoff/cdeq_top128-route.toml``
     - 7.48 mV (1.068%)
     - 17 mV
   * - ``cdeq_top128_VSS_1500_before.png``
     - the same
     - 7.90 mV (1.128%)
     - 16 mV
   * - ``cdeq_top128_VDD_1500_after.png``
     - 1.5 GHz, derivative after its ECO, record run ``signoff/cdeq_top128-eco.toml``
     - 7.43 mV (1.062%)
     - 17 mV
   * - ``cdeq_top128_VSS_1500_after.png``
     - the same
     - 7.85 mV (1.121%)
     - 16 mV
   * - ``cdeq_top128_VDD_1600_before.png``
     - 1.6 GHz, derivative before its ECO, ``signoff/cdeq_top128-1600-route.toml``
     - 7.98 mV (1.139%)
     - 17 mV
   * - ``cdeq_top128_VSS_1600_before.png``
     - the same
     - 8.42 mV (1.203%)
     - 16 mV
   * - ``cdeq_top128_VDD_1600_after.png``
     - 1.6 GHz, derivative after its ECO, record run ``signoff/cdeq_top128-1600.toml``
     - 7.93 mV (1.133%)
     - 17 mV
   * - ``cdeq_top128_VSS_1600_after.png``
     - the same
     - 8.37 mV (1.196%)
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
um, in the band of port buffers that the ECO's added straps clear, as on releases 1.0 to 1.3; after the ECO
the worst pin is a clock leaf buffer inside the tile. The top's worst pins before and after its ECO are the
feed points of u_tile0 (VDD) and u_tile1 (VSS), which follow from their distance to the nearest bump of the
net; the ECO's spine straps take the spine's own drop down a little and leave the tiles' feed points almost
as they were. The 1.6 GHz maps read about 6.7% more than the 1.5 GHz ones, the frequency's share of the
power. The voltage tables of release 1.0's first grid were not kept, so its two maps are still the earlier
drawings, each coloured from green to red up to its own worst drop, with no legend and no axes.

The derivative's maps are drawn at the base's scale, with each store
macro labelled by its index; its runs are ``build/signoff/cdeq_top128`` and ``cdeq_top128-1600`` after the ECO
and the ``-route`` configurations' runs with ``--only levels,power,ir`` before it. Its worst pins are the
base's, the feed points of u_tile0 and u_tile1.
