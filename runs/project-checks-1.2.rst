Project checks of release 1.2
=============================

The project's own checks on the release 1.2 layouts. Two sets of runs:

- work tree: the checks after the ``--record`` sign-off runs (commits 4eaf401 and 46d0b04), on the layouts
  built from commit c9e75bf in the build of this session;
- clean clone: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit c4d9964 with an empty
  build folder and the locked limits and bench beside it, 49 min 21 s, which rebuilt both levels to GDS, ran
  both release sign-off runs (SIGNOFF PASS, 29 and 31 checks, lock and record among them, the record 18 and
  19 items) and every project check. It ran beside CI, which passed 22 of 22 steps on a clean clone of the
  same commit in 14 min 33 s with an empty HOME.

Both sets read the same figures; the clean clone rebuilt the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - check
     - work tree
     - clean clone, commit c4d9964
   * - ``make route-check-LEVEL``
     - 7 and 7 passed
     - 7 and 7 passed
   * - ``make floorplan-check-LEVEL``
     - tile 11 passed and utilization open (65.6%, listed in ``signoff/pending``); top 53 passed
     - the same
   * - ``make slvt-check-LEVEL``
     - tile 17.8% (2,739 of 15,359), top 0.3% (36 of 13,697) at placement
     - the same
   * - ``make LEVEL-equiv``
     - EQUIVALENT, both levels
     - EQUIVALENT, both levels
   * - ``make scan-shift-LEVEL``
     - 5 and 38 passed (2,082 and 19,524 scan flops)
     - 5 and 38 passed
   * - ``make reset-x-check``
     - 10 passed, 1 failed on the first run: the run still expected ID revision 0; with the check's
       expectation at revision 1 (commit da71329), 11 passed
     - 11 passed
   * - ``make reg-port-bench``
     - 13 passed
     - 13 passed
   * - ``make flat-timing``
     - 16 passed: setup +27.7 ps (func, SS), hold +10.4 ps (FF)
     - 16 passed, the same figures
   * - ``make ir-budget``
     - 3 passed: tile VSS 0.237% + top VSS 1.096% + M6 term 0.086% = 1.419% against 2.4% (1.77% against 3% at
       1.25 times)
     - 3 passed, the same figures
   * - ``make power-compare``
     - 16 passed: top virus 159.3 mW, traffic 156.2 mW (98.0%), +119/-119 bank 156.0 mW (97.9%); tile 16.79
       mW, traffic 98.1% and bank 98.0%
     - 16 passed, the same figures
   * - ``make handoff``
     - pass
     - pass
   * - ``make handoff-check``
     - 16 passed, largest gap 1.6 ps
     - 16 passed, largest gap 1.6 ps

At the release the tile's own bench does not count toward mutants, and two control mutants of the tile
survive the top's bench: 97 and 98, ``rst_n`` stuck at 1 in the valid pipeline's reset of ``partial_valid``
and ``total_valid``. The top's bench reaches the tile only through the spine registers and the reset
synchronizer. The tile's own ``tile_reset`` run catches both, and the record run with it caught 20 of 20.
Release 1.1 had 91, 97 and 98 surviving in the same way. The bench is locked for this release, so no run was
added.
