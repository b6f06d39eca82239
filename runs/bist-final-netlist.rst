BIST on the final netlist
=========================

Sign-off's gatesim check runs every run of the bench on the top's final netlist, the ECO'd ``6_eco``
layout, from three random start states and from all ones, with the cells' Liberty functions and no delays.
The tiles inside are simulated from their RTL, as sign-off does for a hardened block, and the SRAM from
``tb/fakeram7_64x256.v``, whose plusargs plant a stuck bit or a coupling between two words. The bench's
BIST runs read STATUS and BIST_FAIL through the register port after the command and compare them with its
own March C- model, so a run passes only if the block reports exactly the failure that the model predicts.

Run: ``signoff run signoff/cdeq_top-eco.toml --record --out build/signoff/cdeq_top``, gatesim, 22 of 22 items
passed, at the commit of this record. Each row below held in all four starts.

.. list-table::
   :header-rows: 1
   :widths: 26 26 18 30

   * - run
     - fault planted
     - reported
     - decoded
   * - ``test=bist``
     - none
     - BIST_DONE 1, BIST_PASS 1, BIST_FAIL 0x0000_0000
     - pass
   * - ``test=bist_fault +sram_stuck=45:200:0``
     - word 45, bit 200 stuck at 0
     - BIST_PASS 0, BIST_FAIL 0x0000_022D
     - word 45, element 2 ⇑(r1,w0), solid background
   * - ``test=bist_fault +sram_couple=10:50:131``
     - bit 131 of word 50 follows a rising write to word 10
     - BIST_PASS 0, BIST_FAIL 0x0000_0132
     - word 50, element 1 ⇑(r0,w1), solid background

Both faults show in the first background, as the first read that differs in the order of the test. The
stuck-at 0 bit passes element 1, which reads the solid "0", and fails at the first read of "1" in element
2. The coupling shows in element 1, where the ascending pass writes "1" into word 10 before it reads word
50, which then holds a 1 in bit 131 where "0" is expected. After each BIST the bench writes the faulty word
again and checks the coefficients that the tiles then use.

The log lines, one run of each (``gatesim/final``)::

    run.test=bist.seed1.log:                                  bist: 3440 output cycles checked, 3738.2 ns simulated
    run.test=bist_fault,sram_stuck=45_200_0.seed1.log:        BIST_FAIL expected 0000022d for word 45 bit 200 stuck at 0
    run.test=bist_fault,sram_couple=10_50_131.seed1.log:      BIST_FAIL expected 00000132 for bit 131 of word 50 coupled to word 10

Derivative, four macros (release 1.5)
-------------------------------------

The derivative's record runs (``signoff run signoff/cdeq_top128-eco.toml --record``, and
``signoff/cdeq_top128-1600.toml``, ``runs/signoff/cdeq_top128-eco-1.5.txt`` and ``cdeq_top128-1600-1.5.txt``)
ran the same check on its final netlist, gatesim 24 of 24 items passed at each grade, with the macros from
``tb/fakeram7_128x64.v``. A fault names a bit of the 256-bit bank word, so it lies in macro bit / 64. With
``+sram_rotate`` the model moves it to the next macro at each BIST, and each fault run makes four BISTs, so
the fault is planted in each macro in turn and the register port must name the macro each time. Each row held
in all four starts at both grades; the ``bist`` run also held BUSY to its bound after the BIST.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - run
     - faults planted, BIST 1 to 4
     - BIST_FAIL reported, BIST 1 to 4
   * - ``test=bist``
     - none
     - BIST_PASS 1, BIST_FAIL 0
   * - ``test=bist_fault +sram_stuck=109:200:0 +sram_rotate``
     - word 109 stuck at 0 in bit 8 of macro 3, then macros 0, 1 and 2
     - 0x0003_026D, 0x0000_026D, 0x0001_026D, 0x0002_026D: word 109, element 2, solid background, macros
       3, 0, 1, 2
   * - ``test=bist_fault +sram_couple=74:10:131 +sram_rotate``
     - bit 3 of word 10 of macro 2 follows a rising write to word 74, then macros 3, 0 and 1
     - 0x0002_030A, 0x0003_030A, 0x0000_030A, 0x0001_030A: word 10, element 3 ⇓(r0,w1), solid background,
       macros 2, 3, 0, 1

Not covered here: a failure in the checkerboard background and one in element 1 at the derivative's top, since
both planted faults fail first in the solid background and in elements 2 and 3; the register port's own bench
reads BIST_FAIL with background 1 at revision 2.
