Project checks of release 1.4
=============================

The project's own checks on the release 1.4 layouts, from ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit 12ef10c with an empty build folder and the locked limits and bench beside it. It took 84 min
49 s, rebuilt both levels to GDS at 625 ps, ran the four release sign-off runs, ``cdeq_tile-eco`` and
``cdeq_top-eco`` at 1.5 GHz and ``cdeq_tile-1600`` and ``cdeq_top-1600`` at 1.6 GHz (SIGNOFF PASS, 29, 31, 29
and 31 checks, lock and record among them, the record 18, 19, 18 and 19 items, so the clean clone reproduced
the recorded figures; excerpts in ``runs/signoff/*-1.4-release.txt``) and every project check below, with
exit status 0. It ran beside CI, which passed 25 of 25 steps on a clean clone of the same commit in 13 min
54 s with an empty HOME.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - clean clone, commit 12ef10c
   * - ``make route-check-LEVEL``
     - 7 and 7 passed, on the last layout stage's slack and router check
   * - ``make floorplan-check-LEVEL``
     - tile 12 passed, utilization 71.4% of the core within 66 to 80%, with no open item; top 53 passed
   * - ``make slvt-check-LEVEL``
     - tile 17.2% (2,578 of 15,017), top 1.5% (193 of 13,288) at placement
   * - ``make LEVEL-equiv``
     - EQUIVALENT, both levels
   * - ``make scan-shift-LEVEL``
     - 5 and 38 passed (2,116 and 19,794 scan flops)
   * - ``make sources-check``
     - the committed bump sources equal the floorplan's
   * - ``make reset-x-check``
     - 11 passed
   * - ``make reg-port-bench``
     - 13 passed
   * - ``make flat-timing``
     - 16 and 16 passed. 1.5 GHz: setup +61.1 ps (func, SS), hold +9.6 ps (FF). 1.6 GHz: setup +19.4 ps, hold
       +9.6 ps. Shift setup +5.22 ns at both
   * - ``make ir-budget``
     - 3 and 3 passed. 1.5 GHz: tile VDD 0.248% + top VSS 1.124% + M6 term 0.080% = 1.452% against 2.4%
       (1.81% against 3% at 1.25 times). 1.6 GHz: 0.265% + 1.199% + 0.085% = 1.549% (1.94%)
   * - ``make power-compare``
     - 16 and 16 passed. 1.5 GHz: top virus 161.6 mW, traffic 158.2 mW (97.9%), +119/-119 bank 158.2 mW
       (97.9%); tile 16.91 mW, traffic 97.9% and bank 98.0%. 1.6 GHz: top virus 172.4 mW, traffic 168.8 mW
       (97.9%), bank 168.8 mW (97.9%); tile 18.05 mW, 97.9% and 98.0%
   * - ``make handoff``
     - GDS, DEF, LEF, Liberty, netlist, SPEF and SDC of both levels; the functional SDC for each grade; the
       top's LEF opens exactly the 60 by 60 um keep-out
   * - ``make handoff-check``
     - 32 of 32 (each level: func at each grade against its grade's run, shift against both, SS and FF,
       setup and hold), largest gap 0.1 ps
