Static IR-drop maps
===================

These maps show the static drop of each supply at the power-virus power, from the voltage table that
sign-off's ir check writes for each net. Each pixel holds the worst pin in a square of 1 um at the top and
0.5 um in the tile, and an empty square beside a pin takes its neighbours' worst. Grey means no pin. The
analysis feeds each tile and the SRAM at the top through one point near its centre, so each is drawn as a
disc labelled with its drop in mV inside its outline. The worst pin of the map is circled, and the title
gives its drop in mV and in % of 0.7 V.

``flow/checks/ir_map.py`` draws the maps with matplotlib. Each level and rail has one fixed scale, so maps of
different runs compare directly. ``make ir-maps`` draws the final ("after ECO") maps of both levels from the
sign-off runs in ``build/signoff``; the other maps were drawn with::

   make ir-maps IR_MAP_LEVELS=cdeq_tile IR_MAP_RUN_cdeq_tile=RUN IR_MAP_LABEL_cdeq_tile="before ECO" IR_MAP_NAME_cdeq_tile=before
   make ir-maps IR_MAP_LEVELS=cdeq_top IR_MAP_RUN_cdeq_top=build/signoff/cdeq_top-start \
     IR_MAP_LABEL_cdeq_top="before ECO" IR_MAP_NAME_cdeq_top=before
   make ir-maps IR_MAP_LEVELS=cdeq_top IR_MAP_RUN_cdeq_top=build/ir/so-2 \
     IR_MAP_LABEL_cdeq_top="wide M8 and M9, no centre pair" IR_MAP_NAME_cdeq_top=wide

The tile's "before ECO" run is its whole sign-off on the layout of 83ee390, and the top's is
``signoff run signoff/cdeq_top.toml --only power,ir`` on the ECO's start database. The ECOs and their
rounds are recorded in ``runs/cdeq_tile-eco-ir.rst`` and ``runs/cdeq_top-eco-ir.rst``.

.. list-table::
   :header-rows: 1
   :widths: 28 42 18 12

   * - map
     - run
     - worst drop
     - scale
   * - ``cdeq_tile_VDD_before.png``
     - tile, layout of 83ee390, before the ECO
     - 3.20 mV (0.457%)
     - 3.5 mV
   * - ``cdeq_tile_VSS_before.png``
     - the same
     - 2.14 mV (0.306%)
     - 2.5 mV
   * - ``cdeq_tile_VDD_after.png``
     - tile after both ECO rounds, ``signoff/cdeq_tile-eco.toml``
     - 2.03 mV (0.290%)
     - 3.5 mV
   * - ``cdeq_tile_VSS_after.png``
     - the same
     - 2.14 mV (0.306%)
     - 2.5 mV
   * - ``cdeq_top_VDD_before.png``
     - top, the ECO's start database
     - 8.33 mV (1.190%)
     - 17 mV
   * - ``cdeq_top_VSS_before.png``
     - the same
     - 9.00 mV (1.285%)
     - 16 mV
   * - ``cdeq_top_VDD_after.png``
     - top after the ECO, ``signoff/cdeq_top-eco.toml``
     - 8.26 mV (1.180%)
     - 17 mV
   * - ``cdeq_top_VSS_after.png``
     - the same
     - 8.96 mV (1.280%)
     - 16 mV
   * - ``cdeq_top_VDD_wide.png``
     - top, an earlier grid: 2.0 um M8 and M9 without the M7 centre pair (power and ir checks only)
     - 14.05 mV (2.01%)
     - 17 mV
   * - ``cdeq_top_VSS_wide.png``
     - the same
     - 13.54 mV (1.94%)
     - 16 mV
   * - ``cdeq_top_VDD_first.png``
     - top, first grid (1.6 um M8 and M9)
     - 16.5 mV (2.36%)
     - own worst
   * - ``cdeq_top_VSS_first.png``
     - top, first grid
     - 15.6 mV (2.23%)
     - own worst

The tile's worst VDD pin before the ECO was an input buffer at the south pin edge, (54.1, 1.4) um, in a band
that read 2.5 to 3.2 mV from x = 40 to 57 um. The voltage tables of the top's first grid were not kept, so
its two maps are still the earlier drawings, each coloured from green to red up to its own worst drop, with
no legend and no axes. They can be redrawn at the scales above only after sign-off's power and ir checks
are run again on that grid.
