Project checks of release 1.1
=============================

The project's own checks on the release 1.1 layouts: the tile's and the top's bases with spares (built from
commit cdc8c67) and the top with register port revision 1 (built from commit 43c089d). The checks that read
``build/signoff`` read the tile's base run and the revision 1 run there. Three sets of runs:

- work tree: the checks after the ``--record`` sign-off runs, in the build of this session;
- clean clone: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 85548ee (no build folder),
  66 min 36 s, which rebuilt everything and ran the three release sign-off runs and every project check;
- clean clone: the same on a clean clone of commit b96ce5c, with the locked limits beside it, 65 min 44 s.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - check
     - work tree
     - clean clone, commit 85548ee
     - clean clone, commit b96ce5c
   * - ``make route-check-LEVEL``
     - 7 and 7 passed
     - 7 and 7 passed
     - 7 and 7 passed
   * - ``make floorplan-check-LEVEL``
     - 12 and 53 passed
     - 12 and 53 passed
     - 12 and 53 passed
   * - ``make slvt-check-LEVEL``
     - tile 15.9% (2,583 of 16,245), top 0.6% (76 of 12,996) at placement
     - pass, pass
     - pass, pass (15.9% and 0.6%)
   * - ``make LEVEL-equiv``, ``make cdeq_top-rev1-equiv``
     - EQUIVALENT, three times
     - EQUIVALENT, three times
     - EQUIVALENT, three times
   * - ``make scan-shift-LEVEL``, ``make scan-shift-cdeq_top-rev1``
     - 5, 38 and 38 passed
     - 5, 38 and 38 passed
     - 5, 38 and 38 passed
   * - ``make reset-x-check``
     - pass
     - 11 passed
     - 11 passed
   * - ``make flat-timing``
     - 16 passed: setup +24.2 ps (func, SS), hold +10.5 ps (FF); across a tile's edge +76.8 and +30.1 ps
     - 16 passed
     - 16 passed, setup +24.2 ps, hold +10.5 ps
   * - ``make ir-budget``
     - 3 passed: tile VSS 0.265% + top VSS 1.300% + M6 term 0.086% = 1.651% against 2.4% (2.06% against 3%
       at 1.25 times)
     - 3 passed
     - 3 passed, 1.651% against 2.4%
   * - ``make power-compare``
     - first run 8 passed, 2 failed: the top's bench read revision 1's ID against revision 0 (fixed in
       commit a5894d4); second run 16 passed
     - 16 passed: top virus 189.6 mW, traffic 185.5 mW (97.8%), +119/-119 bank 185.4 mW (97.8%); tile 97.9%
       and 97.9%
     - 16 passed, the same figures
   * - ``make handoff``
     - pass
     - pass
     - pass
   * - ``make handoff-check``
     - 15 passed, 1 failed (top, shift, SS setup +4.7 ps); after commit 27ae066 the top's shift SDC gives
       0.0 ps at SS and FF
     - 15 passed, 1 failed, the same miss; at commit 27ae066 in that clone, ``make handoff handoff-check``
       16 passed
     - 16 passed, largest gap 0.8 ps (top, func, FF setup)

The hand-off check's miss came from the written SDC, not from the layout. In shift mode the scan_en port's
case stops OpenSTA's clock at every clock gate, so the port budgets were resolved against the mean arrival
of the 529 ungated registers and took ``u_reg_reset_sync.retimed_n[1]`` as reference where sign-off takes
``u_reg_port.g_stage[5].stage[8]``. Commit 27ae066 holds the SE pins at 1 while the budgets are resolved and
writes the case on the port. The tile's shift SDC had the same cause with a smaller gap (+0.7 ps at SS).

The clone was then brought to commit 27ae066 and ran ``make handoff handoff-check`` on its build: 16 of 16
passed, the largest gap 0.8 ps (top, func, FF setup), every shift figure within 0.1 ps. The whole
``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder on a clean clone of commit b96ce5c, which
holds that correction, then passed every check (third column), with the three release sign-off runs giving
SIGNOFF PASS (29, 31 and 31 checks, the lock check among them) and matching the record.
