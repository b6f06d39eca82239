Project checks of release 1.6
=============================

The project's own checks on the release 1.6 layouts, from ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit 4467ffa with an empty build folder and the locked limits and bench beside it. It took
154 min 55 s, rebuilt the tile and both tops to GDS at 625 ps, ran the six release sign-off runs,
``cdeq_tile-eco``, ``cdeq_top-eco`` and ``cdeq_top128-eco`` at 1.5 GHz and ``cdeq_tile-1600``,
``cdeq_top-1600`` and ``cdeq_top128-1600`` at 1.6 GHz (SIGNOFF PASS, 29, 31, 31, 29, 31 and 31 checks, lock
and record among them, so the clean clone reproduced the recorded figures; excerpts in
``runs/signoff/*-1.6-release.txt``) and every project check below, with exit status 0. The clone was pulled to
commit 65995d2 during its ``cdeq_top`` run and to d0a8a12 before its ``cdeq_top-1600`` run, so that its
record checks read the tops' new figures; those commits add records and documents only, and the flow, the
configurations and the RTL are 4467ffa's throughout.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - clean clone, commit 4467ffa
   * - ``make route-check-LEVEL``
     - tile 7 passed; base and derivative 8 each, the store's clock window among them
   * - ``make floorplan-check-LEVEL``
     - tile 12, base 58 and derivative 61 passed
   * - ``make slvt-check-LEVEL``
     - tile 17.2%, base 0.8%, derivative 2.7% at placement
   * - ``make LEVEL-equiv``
     - EQUIVALENT, all three levels
   * - ``make scan-shift-LEVEL``
     - 5, 38 and 38 passed (2,116, 19,794 and 19,812 scan flops)
   * - ``make sources-check``
     - both tops' bump sources equal the committed file
   * - ``make reset-x-check``
     - base 12 passed, derivative 15 (the store's enables and gated clocks among them)
   * - ``make reg-port-bench``
     - 23 and 23 passed, revisions 1 and 2
   * - ``make flat-timing``
     - 16 passed in each of four runs. Base at 1.5 GHz: setup +61.1 ps (func, SS), hold +9.6 ps (FF); at
       1.6 GHz setup +19.4 ps, hold +9.6 ps. Derivative: the same setup, hold +6.3 ps (func, FF) and +7.0 ps
       (shift, FF) at the window port registers
   * - ``make ir-budget``
     - 3 passed in each of four runs. At 1.5 GHz tile VDD 0.248% + top VSS 1.122% + M6 term 0.080% =
       1.450% against 2.4% (1.81% at 1.25 times), both tops; at 1.6 GHz 0.265% + 1.197% + 0.085% = 1.547%
       (1.93%)
   * - ``make power-compare``
     - base 16 and 16 passed: 1.5 GHz virus 157.2 mW, traffic and bank 97.8%; tile 16.91 mW, 97.9% and
       98.0%; 1.6 GHz virus 167.7 mW, 97.8% and 97.8%. Derivative 8 and 8 passed (its top alone, the tile being the same): 1.5 GHz virus 157.5 mW, traffic and bank 97.8%; 1.6 GHz virus 168.0 mW, 97.8% and 97.8%
   * - ``make handoff``
     - GDS, DEF, LEF, Liberty, netlist, SPEF and SDC of the tile and both tops, each top's under its own name; each top's LEF opens exactly the 60 by 60 um keep-out on all 13 obstructed layers
   * - ``make handoff-check``
     - 48 of 48 (each level: func at each grade against its grade's run, shift against both, SS and FF, setup and hold), largest gap 1.2 ps (release 1.5: 0.5 ps; limit 3 ps)
