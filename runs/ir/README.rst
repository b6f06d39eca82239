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
level and rail has one fixed scale, so maps of different runs compare directly. ``make ir-maps`` draws the
final ("after ECO") maps of both levels from the sign-off runs in ``build/signoff``; the maps before the ECOs
were drawn with::

   make ir-maps IR_MAP_LEVELS=cdeq_tile IR_MAP_RUN_cdeq_tile=RUN IR_MAP_LABEL_cdeq_tile="before ECO, release 1.3" IR_MAP_NAME_cdeq_tile=before
   make ir-maps IR_MAP_LEVELS=cdeq_top IR_MAP_RUN_cdeq_top=RUN IR_MAP_LABEL_cdeq_top="before ECO, release 1.3" IR_MAP_NAME_cdeq_top=before

where RUN is the output folder of ``signoff run signoff/cdeq_tile-route.toml --only power,ir`` and of
``signoff run signoff/cdeq_top-route.toml --only levels,power,ir`` (the top needs the tile's run for the
tiles' power), each on the ECO's start database, the routed layout before the ECO.

The ``before`` and ``after`` maps of both levels are release 1.3's, on its outline (tile 59.724 by 59.670 um,
top 350.352 by 194.670 um). The ``wide`` and ``first`` maps of the top are release 1.0's earlier grids, on
the outline of releases 1.0 to 1.2 (360.72 by 200.61 um), kept as the record of how the grid was chosen.

.. list-table::
   :header-rows: 1
   :widths: 28 42 18 12

   * - map
     - run
     - worst drop
     - scale
   * - ``cdeq_tile_VDD_before.png``
     - release 1.3 tile before its ECO, ``signoff/cdeq_tile-route.toml``
     - 2.94 mV (0.420%)
     - 3.5 mV
   * - ``cdeq_tile_VSS_before.png``
     - the same
     - 1.80 mV (0.257%)
     - 2.5 mV
   * - ``cdeq_tile_VDD_after.png``
     - release 1.3 tile after its ECO, record run of ``signoff/cdeq_tile-eco.toml``
     - 1.91 mV (0.273%)
     - 3.5 mV
   * - ``cdeq_tile_VSS_after.png``
     - the same
     - 1.80 mV (0.257%)
     - 2.5 mV
   * - ``cdeq_top_VDD_before.png``
     - release 1.3 top before its ECO, ``signoff/cdeq_top-route.toml``
     - 7.48 mV (1.068%)
     - 17 mV
   * - ``cdeq_top_VSS_before.png``
     - the same
     - 7.89 mV (1.128%)
     - 16 mV
   * - ``cdeq_top_VDD_after.png``
     - release 1.3 top after its ECO, record run of ``signoff/cdeq_top-eco.toml``
     - 7.43 mV (1.062%)
     - 17 mV
   * - ``cdeq_top_VSS_after.png``
     - the same
     - 7.84 mV (1.121%)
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

The tile's worst VDD pin before its ECO is a clock leaf buffer at the south pin edge, (47.8, 1.9) um, in the
band of port buffers that the ECO's added straps clear, as on release 1.0's outline (3.20 mV there); after
the ECO the worst pin is a clock buffer inside the tile. The top's worst pins before and after its ECO are the feed points of u_tile0 (VDD) and u_tile1 (VSS), which
follow from their distance to the nearest bump of the net; the ECO's spine straps take the spine's own drop
down a little and leave the tiles' feed points almost as they were. The voltage tables of release 1.0's first
grid were not kept, so its two maps are still the earlier drawings, each coloured from green to red up to
its own worst drop, with no legend and no axes.
