Project checks of release 1.5
=============================

The project's own checks on the release 1.5 layouts, from ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit d44701c with an empty build folder and the locked limits and bench beside it. It took
149 min 59 s, rebuilt the tile and both tops to GDS at 625 ps, ran the six release sign-off runs,
``cdeq_tile-eco``, ``cdeq_top-eco`` and ``cdeq_top128-eco`` at 1.5 GHz and ``cdeq_tile-1600``,
``cdeq_top-1600`` and ``cdeq_top128-1600`` at 1.6 GHz (SIGNOFF PASS, 29, 31, 31, 29, 31 and 31 checks, lock
and record among them, the record 18, 19, 19, 18, 19 and 19 items, so the clean clone reproduced the recorded
figures; excerpts in ``runs/signoff/*-1.5-release.txt``) and every project check below, with exit status
0. The layouts of the clean clone equal those of the record runs.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - clean clone, commit d44701c
   * - ``make route-check-LEVEL``
     - tile 7 passed; base and derivative 8 each, the store's clock bound among them
   * - ``make floorplan-check-LEVEL``
     - tile 12, base 58 and derivative 61 passed; the derivative's die and 695 pins equal the base's
   * - ``make slvt-check-LEVEL``
     - tile 17.2%, base 1.5%, derivative 2.7% at placement
   * - ``make LEVEL-equiv``, ``make cdeq_top-equiv-release14``
     - EQUIVALENT, all three levels, and the base's netlist against release 1.4's RTL
   * - ``make scan-shift-LEVEL``
     - 5, 38 and 38 passed (2,116, 19,794 and 19,812 scan flops)
   * - ``make sources-check``
     - both tops' bump sources equal the committed file
   * - ``make reset-x-check``
     - base 11 passed, derivative 15 (the four macros' enables and gated clocks among them)
   * - ``make reg-port-bench``
     - 23 and 23 passed, revisions 1 and 2
   * - ``make flat-timing``
     - 16 passed in each of four runs. Both tops at 1.5 GHz: setup +61.1 ps (func, SS), hold +9.6 ps (FF). At
       1.6 GHz: setup +19.4 ps, hold +9.6 ps. The worst flat paths lie in the tiles, so the tops agree
   * - ``make ir-budget``
     - 3 passed in each of four runs. Base at 1.5 GHz: tile VDD 0.248% + top VSS 1.124% + M6 term 0.080% =
       1.452% against 2.4% (1.81% at 1.25 times); derivative the same to 0.001% (1.82%). At 1.6 GHz: 0.265% +
       1.199% + 0.085% = 1.549% for both (1.94%)
   * - ``make power-compare``
     - base 16 and 16 passed: 1.5 GHz virus 161.6 mW, traffic and bank 97.9%; tile 16.91 mW, 97.9% and
       98.0%; 1.6 GHz virus 172.4 mW, 97.9% and 97.9%. Derivative 8 and 8 passed (its top alone, the tile
       being the same): 1.5 GHz virus 159.3 mW, traffic and bank 97.8%; 1.6 GHz virus 170.0 mW, traffic and bank 97.8%
   * - ``make handoff``
     - GDS, DEF, LEF, Liberty, netlist, SPEF and SDC of the tile and both tops, each top's under its own name (``cdeq_top128.lef``, cell ``cdeq_top128``); the functional SDC for each grade; each top's LEF opens exactly the 60 by 60 um keep-out on all 13 obstructed layers
   * - ``make handoff-check``
     - 48 of 48 (each level: func at each grade against its grade's run, shift against both, SS and FF, setup and hold), largest gap 0.5 ps

CI ran on a clean clone of commit fcfc307 with an empty HOME beside this run and passed 36 of 36 steps in
18 min 51 s. An earlier attempt of this release run, and a CI run, stopped when the machine's disk filled up
under old build folders; the folders were cleared and both started again from clean clones. A first
restart of this run without the locked limits beside the clone was stopped after its tile run, since its
lock check read N/A, and started again with them.
