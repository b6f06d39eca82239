Project checks of release 1.3
=============================

The project's own checks on the release 1.3 layouts, from ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit e8e6856 with an empty build folder and the locked limits and bench beside it. It took 48 min
60 s, rebuilt both levels to GDS, ran both release sign-off runs (SIGNOFF PASS, 29 and 31 checks, lock and
record among them, the record 18 and 19 items, so the clean clone reproduced the recorded figures; excerpts
in ``runs/signoff/*-1.3-release.txt``) and every project check below, with exit status 0. It ran beside CI,
which passed 23 of 23 steps on a clean clone of the same commit in 12 min 15 s with an empty HOME.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - clean clone, commit e8e6856
   * - ``make route-check-LEVEL``
     - 7 and 7 passed
   * - ``make floorplan-check-LEVEL``
     - tile 12 passed, utilization 71.5% of the core within 66 to 80%, with no open item; top 53 passed
   * - ``make slvt-check-LEVEL``
     - tile 16.5% (2,518 of 15,236), top 1.1% at placement
   * - ``make LEVEL-equiv``
     - EQUIVALENT, both levels
   * - ``make scan-shift-LEVEL``
     - 5 and 38 passed (2,082 and 19,522 scan flops)
   * - ``make sources-check``
     - the committed bump sources equal the floorplan's
   * - ``make reset-x-check``
     - 11 passed
   * - ``make reg-port-bench``
     - 13 passed
   * - ``make flat-timing``
     - 16 passed: setup +25.5 ps (func, SS), hold +10.4 ps (FF); shift setup +5.14 ns
   * - ``make ir-budget``
     - 3 passed: tile VDD 0.273% + top VSS 1.121% + M6 term 0.080% = 1.473% against 2.4% (1.84% against 3% at
       1.25 times)
   * - ``make power-compare``
     - 16 passed: top virus 162.1 mW, traffic 158.9 mW (98.0%), +119/-119 bank 158.7 mW (97.9%); tile 16.89 mW,
       traffic 98.1% and bank 98.0%
   * - ``make handoff``
     - pass; the top's abstract opens exactly x = 290.352 to 350.352 um, y = 0 to 60 um on all 13 obstructed
       layers
   * - ``make handoff-check``
     - 16 passed, largest gap 0.4 ps

``make keepout-test`` ran in CI: the keep-out check passed on an exact opening and on the cut of a
whole-outline obstruction, and failed, as it must, on the old fixed opening (x = 300.72 to 360.72 um on a
350.352 um die), on one shifted 5 um north, on one 10 um wider and on an obstruction reaching 1 um into the
corner.

The power compare's virus figure (162.1 mW) is its own run of the bench on the routed netlists, and differs
from sign-off's 165.7 mW, whose tiles each count with their own run's power.

At the release the tile's own bench does not count toward mutants, and two control mutants of the tile
survive the top's bench, as in release 1.2: 97 and 98, ``rst_n`` stuck at 1 in the valid pipeline's reset of
``partial_valid`` and ``total_valid``. The tile's own ``tile_reset`` run catches both, and the record run with
it caught 20 of 20. The bench is locked, so no run was added.
