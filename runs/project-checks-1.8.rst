Project checks of release 1.8
=============================

The project's own checks on release 1.8's layouts, from ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit 8d3261c with an empty build folder and the locked limits beside it. It rebuilt the tile and
both tops to GDS at 625 ps (DEFs identical to those of the record runs and of the CI clone), ran the six
release sign-off runs, ``cdeq_tile-eco``, ``cdeq_top-eco`` and ``cdeq_top128-eco`` at 1.5 GHz and
``cdeq_tile-1600``, ``cdeq_top-1600`` and ``cdeq_top128-1600`` at 1.6 GHz (SIGNOFF PASS, 29, 31, 31, 29, 31
and 31 checks, lock and record among them, so the clean clone reproduced the recorded figures; excerpts in
``runs/signoff/*-1.8-release.txt``) and every project check below. It took 194 min 33 s with exit status 0,
beside the CI run and, in its first hour, checks in the working tree. The clone was not pulled while it ran.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - clean clone, commit 8d3261c
   * - ``make route-check-LEVEL``
     - tile 7 passed; base and derivative 8 each, the store's clock window among them
   * - ``make floorplan-check-LEVEL``
     - tile 12, base 58 and derivative 61 passed
   * - ``make slvt-check-LEVEL``
     - tile 17.2%, base 0.3%, derivative 1.6% at placement
   * - ``make LEVEL-equiv``
     - EQUIVALENT, all three levels, both tops with the three-flop request synchronizer
   * - ``make scan-shift-LEVEL``
     - 5, 38 and 38 passed (2,116, 19,795 and 19,813 scan flops)
   * - ``make sources-check``
     - both tops' bump sources equal the committed file
   * - ``make reset-x-check``
     - base 12 passed, derivative 15 (the store's enables and gated clocks among them)
   * - ``make reg-port-bench``
     - 23 and 23 passed, revisions 1 and 2
   * - ``make flat-timing``
     - 16 passed in each of four runs. Base at 1.5 GHz: setup +61.1 ps (func, SS), hold +9.6 ps (FF); at
       1.6 GHz setup +19.4 ps, hold +9.6 ps. Derivative: the same; the tile's paths bind in both tops
   * - ``make glitch-estimate``
     - 10 passed: timed 24.029 mW, zero delay 21.069 mW, ratio 1.140 over 1,994 cycles, as in the run of
       ``runs/glitch-1.7.rst``
   * - ``make ir-budget``
     - base 4 passed at each grade: 2.35% and 2.51% at 1.25 times with sign-off's power, 2.63% and 2.81%
       with the glitch ratio. Derivative 3 passed and 1 open at each grade: 2.71% and 2.83%, and 3.01% and
       3.15% with the glitch ratio, release 1.7's missed target
   * - ``make power-compare``
     - base 24 and 24 passed: at 1.5 GHz tile virus 21.067 mW, release 1.6's virus 80.3%, traffic and bank
       78.6% and 78.7%, release 1.6's virus 16.913 mW against 17.4; top virus 209.9 mW, 76.2%, 74.5% and
       74.5%, release 1.6's virus 159.9 mW against 170.7. At 1.6 GHz tile 22.475 mW, 80.3%, 78.6%, 78.7%,
       18.047 against 18.55 mW; top 223.6 mW, 76.2%, 74.6%, 74.6%, 170.4 against 182.0 mW. Derivative 12 and
       12 passed (its top alone): 1.5 GHz 225.2 mW, 72.9%, 71.3%, 71.3%, 164.1 against 170.7 mW; 1.6 GHz
       239.7 mW, 72.9%, 71.3%, 71.3%, 174.6 against 182.0 mW
   * - ``make handoff``
     - GDS, DEF, LEF, Liberty, netlist, SPEF and SDC of the tile and both tops, each top's under its own name; each top's LEF opens exactly the 60 by 60 um keep-out on all 13 obstructed layers
   * - ``make handoff-check``
     - 48 of 48 (each level: func at each grade against its grade's run, shift against both, SS and FF, setup and hold), largest gap 0.0 ps (limit 3 ps)

The script's power is not sign-off's: it runs the bench in the project's simulator and adds the store's fixed
power to its Liberty power as sign-off does, and reads 209.9 mW at the base against sign-off's 212.3 mW.
