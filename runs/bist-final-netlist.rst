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
