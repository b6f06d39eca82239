Static IR-drop maps
===================

These maps show the static drop of each supply at the power-virus power, from the voltage table that
sign-off's ir check writes for each net. Each pixel holds the worst pin in a square of 1 um at the top and
0.5 um in the tile, and an empty square beside a pin takes its neighbours' worst. Grey means no pin. The
analysis feeds each tile and the SRAM at the top through one point near its centre, so each is drawn as a
disc labelled with its drop in mV inside its outline. The worst pin of the map is circled, and the title
gives its drop in mV and in % of 0.7 V.

``flow/checks/ir_map.py`` draws the maps with matplotlib, and ``make ir-maps`` redraws the current ones from
the last sign-off run. Each level and rail has one fixed scale, so a map of a later run drawn with the same
``--max-mv`` compares directly. The top's scales of 17 mV (VDD) and 16 mV (VSS) also cover the first grid's
16.5 and 15.6 mV. The wide-strap maps were drawn with::

   make ir-maps IR_MAP_LEVELS=cdeq_top IR_MAP_RUN_cdeq_top=build/ir/so-2 \
     IR_MAP_LABEL_cdeq_top="wide M8 and M9, no centre pair" IR_MAP_NAME_cdeq_top=wide

.. list-table::
   :header-rows: 1
   :widths: 28 42 18 12

   * - map
     - run
     - worst drop
     - scale
   * - ``cdeq_tile_VDD_before.png``
     - tile, signed-off layout
     - 3.20 mV (0.46%)
     - 3.5 mV
   * - ``cdeq_tile_VSS_before.png``
     - tile, signed-off layout
     - 2.14 mV (0.31%)
     - 2.5 mV
   * - ``cdeq_top_VDD_wide.png``
     - top, 2.0 um M8 and M9 without the M7 centre pair (power and ir checks only)
     - 14.05 mV (2.01%)
     - 17 mV
   * - ``cdeq_top_VSS_wide.png``
     - the same
     - 13.54 mV (1.94%)
     - 16 mV
   * - ``cdeq_top_VDD_after.png``
     - top, signed-off layout (2.0 um M8 and M9 and the centre pair)
     - 9.33 mV (1.33%)
     - 17 mV
   * - ``cdeq_top_VSS_after.png``
     - top, signed-off layout
     - 9.06 mV (1.29%)
     - 16 mV
   * - ``cdeq_top_VDD_first.png``
     - top, first grid (1.6 um M8 and M9)
     - 16.5 mV (2.36%)
     - own worst
   * - ``cdeq_top_VSS_first.png``
     - top, first grid
     - 15.6 mV (2.23%)
     - own worst

The tile's maps are labelled "before ECO", and the run after the ECO must be drawn with the same scale
(``make ir-maps IR_MAP_LEVELS=cdeq_tile IR_MAP_LABEL_cdeq_tile="after ECO" IR_MAP_NAME_cdeq_tile=after``).
The tile's worst VDD pin is an input buffer at the south pin edge, (54.1, 1.4) um. That edge reads 2.5 to
3.2 mV from x = 40 to 57 um, while no pin more than 6 um from it exceeds 2.2 mV.

The voltage tables of the top's first grid were not kept, so its two maps are still the earlier drawings,
each coloured from green to red up to its own worst drop, with no legend and no axes. They can be redrawn at
the scales above only after sign-off's power and ir checks are run again on that grid.
