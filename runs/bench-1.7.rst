Top bench of release 1.7: BUSY after a BIST, and BIST_FAIL in background 1
==========================================================================

The top bench ``tb/cdeq_tb.sv`` is out of the lock for release 1.7 (Kahoolawe-CDEQ specification, Power virus and glitches).
This record covers its BUSY and BIST parts only. The virus tests are changed separately. The comparison is
against release 1.6 (commit bdeef45). All runs were made on the RTL of the designs files with
the simulator in four states (its command line as ``SIM_RTL`` in tools/sim.mk gives it, four threads, seed 1). Each FILE.f lists the
kit's cell models (``make sim-models``), the design's ``files`` and defines, the top's store model and the
bench, and every run takes ``+period_ns`` from its design file.

How the bench counts
--------------------

A COMMAND write is acknowledged at reg_clk edge A, the bench's ``last_ack_edge``, which is the edge where
``reg_ack`` rises. The port raises its request, and with it BUSY, on that same edge (interface: "BUSY is high
from the acknowledge of an accepted COMMAND write"). A read acknowledged at edge e returns STATUS as it
stood after edge e-1, because the port registers ``reg_rdata`` at e. So "BUSY stays high for at most N
reg_clk cycles after an accepted BIST" means that BUSY has fallen by edge A+N. Every read acknowledged at
A+N+1 or later must then show BUSY 0, and a read at A+x that shows BUSY 1 proves that BUSY lasted at least x
cycles. The master's reads are 4 edges apart (request sampled high, acknowledge, request sampled low, next
request), so one poll brackets the length to 4 cycles. The bounds are N = 92 in the base at both grades, and
178 at 1.5 GHz and 167 at 1.6 GHz in the derivative (``interface.rst``; review P5).

Changes from release 1.6, check by check
----------------------------------------

Nothing is removed: every ``fail`` of release 1.6 is still there (111 before, 112 now). The one whose text
changed is the poll behind ``reg_rst_n``, which now uses the shared stricter check below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - release 1.6
     - release 1.7
   * - BUSY after a BIST in ``do_command`` (runs ``bist``, ``bist_fault``, ``swap_done``)
     - ``do_wait_idle``: fails on BUSY 1 in a read at A+N+2 or later. Reads fall at A+4k, so BUSY of up to
       N+3 cycles could pass: 95 with N = 92, 179 with N = 178, 171 with N = 167
     - tightened: ``do_wait_bist_idle`` times its reads to fall at A+N+1-4k, so one read lands on A+N+1. It
       fails on BUSY 1 there, so BUSY of N+1 cycles fails
   * - BUSY after the BIST in ``registers`` (writes and refused commands while BUSY)
     - same as above
     - tightened, same check
   * - BUSY after the BIST in ``swap_done`` (STATUS writes and a refused SWAP while BUSY)
     - same as above
     - tightened, same check
   * - BUSY after the BIST behind ``reg_rst_n`` in ``reg_reset``
     - own loop: fails on BUSY 1 in a read after A+N+2
     - tightened, same check. ``reg_rst_n`` leaves the BIST running, and the BIST's own acknowledge
       answers the refresh, so BUSY ends on the BIST's handshake
   * - a BIST poll that starts too late to prove the bound
     - none
     - added: fails if the first read with BUSY 0 comes after A+N+1
   * - what each BIST poll saw
     - line ``BUSY read 0 X reg_clk cycles after the BIST was accepted, bound N``, from ``do_command`` only
     - the same line with the last read of BUSY 1 and the bracket it gives, from every BIST poll. Each run
       also ends with a line ``NOTE busy_after_bist``. This is not a FIGURE, because a new FIGURE would become
       a recorded ``bench_`` figure that sign-off's record check wants in ``runs/signoff.csv``
   * - ``+busy_bist_short=K``
     - none
     - added: lowers every BIST bound by K, for the demonstrations below only. No design-file run sets it
   * - BUSY after WRITE, LOAD and SWAP (bound 6)
     - ``do_wait_idle``: BUSY 1 fails at a read at A+8 or later. Reads fall at A+4 and A+8
     - unchanged. It is also loose, by one cycle: BUSY of 7 cycles would pass. It is reported here, not changed
   * - ``wait_ready`` after a BIST that ``rst_n`` cuts (``reset_sweep``) or both resets cut (``both_resets``)
     - 200 + N - 92 cycles
     - unchanged. Such a BIST runs again in full, or is lost, so the bound after an accepted BIST does not
       apply

BUSY after a BIST, measured
---------------------------

The bench polls through the ports only, so it can bracket the length but not give it exactly. Sign-off
does not let a bench reach inside ``dut``. The exact lengths therefore come from a diagnostic probe module
that was run beside the bench and is not committed. The probe read ``u_reg_port.busy`` at every reg_clk
edge in all 48 runs. It found the same length after every accepted BIST that no reset cut, in ``bist``,
``bist_fault``, ``registers``, ``swap_done``, ``reg_reset`` (behind ``reg_rst_n`` too) and the uncut BISTs
of the sweeps. The BIST itself runs 1,280 clk cycles in the base and 2,560 in the derivative. In the
``traffic``, ``virus``, ``swaps``, ``bist`` and ``bist_fault`` runs, every WRITE, LOAD and SWAP held BUSY for
exactly 5 cycles (bound 6).

.. list-table::
   :header-rows: 1
   :widths: 20 10 34 14 22

   * - top, grade
     - bound N
     - the bench's poll (release 1.7): last read of BUSY 1, first read of BUSY 0
     - exact (probe)
     - margin
   * - ``cdeq_top`` 1.5 GHz
     - 92
     - A+89, A+93: 89 to 92 cycles
     - 90
     - 2 cycles
   * - ``cdeq_top`` 1.6 GHz
     - 92
     - A+85, A+89: 85 to 88 cycles
     - 85
     - 7 cycles
   * - ``cdeq_top128`` 1.5 GHz
     - 178
     - A+175, A+179: 175 to 178 cycles
     - 176
     - 2 cycles
   * - ``cdeq_top128`` 1.6 GHz
     - 167
     - A+164, A+168: 164 to 167 cycles
     - 165
     - 2 cycles

The note lines of the ``bist`` runs::

    NOTE busy_after_bist: 1 BISTs at a 0.6667 ns clk, bound 92 reg_clk cycles; the latest read of BUSY 1 came 89 cycles after the acceptance and the latest first read of BUSY 0 93, so the longest BUSY lasted 89 to 92 cycles
    NOTE busy_after_bist: 1 BISTs at a 0.6250 ns clk, bound 92 reg_clk cycles; the latest read of BUSY 1 came 85 cycles after the acceptance and the latest first read of BUSY 0 89, so the longest BUSY lasted 85 to 88 cycles
    NOTE busy_after_bist: 1 BISTs at a 0.6667 ns clk, bound 178 reg_clk cycles; the latest read of BUSY 1 came 175 cycles after the acceptance and the latest first read of BUSY 0 179, so the longest BUSY lasted 175 to 178 cycles
    NOTE busy_after_bist: 1 BISTs at a 0.6250 ns clk, bound 167 reg_clk cycles; the latest read of BUSY 1 came 164 cycles after the acceptance and the latest first read of BUSY 0 168, so the longest BUSY lasted 164 to 167 cycles

The check failing
-----------------

Every BIST ends at least 2 cycles inside its bound, so a bound one cycle short still passes at every top
and grade. All 48 runs passed with ``+busy_bist_short=1``, with bounds of 91, 91, 177 and 166. The
demonstration therefore sets the bound to the exact maximum, which passes, and to the maximum minus one,
which fails. Runs are ``+test=bist`` with the design file's ``+period_ns``:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - top, grade
     - plusarg
     - the bench's line
   * - ``cdeq_top`` 1.5
     - short=2 (90)
     - ``BUSY read 0 91 reg_clk cycles after the BIST was accepted, bound 90: read 1 at 87, so BUSY lasted 87 to 90 cycles``, BENCH PASS
   * - ``cdeq_top`` 1.5
     - short=3 (89)
     - ``BENCH FAIL bist: BUSY still high in the read acknowledged 90 reg_clk cycles after the BIST was accepted, so it lasted 90 cycles or more, bound 89``
   * - ``cdeq_top`` 1.6
     - short=7 (85)
     - ``BUSY read 0 86 reg_clk cycles after the BIST was accepted, bound 85: read 1 at 82, so BUSY lasted 82 to 85 cycles``, BENCH PASS
   * - ``cdeq_top`` 1.6
     - short=8 (84)
     - ``BENCH FAIL bist: BUSY still high in the read acknowledged 85 reg_clk cycles after the BIST was accepted, so it lasted 85 cycles or more, bound 84``
   * - ``cdeq_top128`` 1.5
     - short=2 (176)
     - ``BUSY read 0 177 reg_clk cycles after the BIST was accepted, bound 176: read 1 at 173, so BUSY lasted 173 to 176 cycles``, BENCH PASS
   * - ``cdeq_top128`` 1.5
     - short=3 (175)
     - ``BENCH FAIL bist: BUSY still high in the read acknowledged 176 reg_clk cycles after the BIST was accepted, so it lasted 176 cycles or more, bound 175``
   * - ``cdeq_top128`` 1.6
     - short=2 (165)
     - ``BUSY read 0 166 reg_clk cycles after the BIST was accepted, bound 165: read 1 at 162, so BUSY lasted 162 to 165 cycles``, BENCH PASS
   * - ``cdeq_top128`` 1.6
     - short=3 (164)
     - ``BENCH FAIL bist: BUSY still high in the read acknowledged 165 reg_clk cycles after the BIST was accepted, so it lasted 165 cycles or more, bound 164``

The same four failures and two of the passes were repeated on the Verilator build of the bench, with the
same lines. For comparison, release 1.6's bench with its bounds set to the same exact maximum minus one
(89, 84, 175 and 164) passes at all four, because its reads step over the bound::

    BUSY read 0 92 reg_clk cycles after the BIST was accepted, bound 89      BENCH PASS   (cdeq_top 1.5)
    BUSY read 0 88 reg_clk cycles after the BIST was accepted, bound 84      BENCH PASS   (cdeq_top 1.6)
    BUSY read 0 180 reg_clk cycles after the BIST was accepted, bound 175    BENCH PASS   (cdeq_top128 1.5)
    BUSY read 0 168 reg_clk cycles after the BIST was accepted, bound 164    BENCH PASS   (cdeq_top128 1.6)

BIST_FAIL in background 1, element 1: no run added
--------------------------------------------------

No planted fault that the store models can make fails first in background 1, so no run was added and no
BIST_FAIL value in background 1 was read from the locked models. The locked ``tb/fakeram7_64x256.v`` and
``tb/fakeram7_128x64.v`` plant two faults. One is a stuck bit (``+sram_stuck``). The other is a rising write
to one word that sets the same bit of another word (``+sram_couple``). The solid background already
finds both:

* A bit stuck at 1 fails the r0 of element 1, and one stuck at 0 fails the r1 of element 2.
* A coupled victim above its aggressor fails in element 1, and one below it fails in element 3.

``+sram_rotate`` only moves the fault from macro to macro. A March model of the bench's kind was run on 64
and 128 words over every stuck word (4 bit positions, stuck at 0 and at 1) and every aggressor and victim
pair (2 bit positions): 42,112 faults. Every one failed first in background 0, in elements 1, 2 or 3.

A background-1 failure needs a fault that the solid background cannot excite, such as two neighbouring
cells of one word joined together. Solid data writes them equal, and the checkerboard's first write
(element 0) writes them opposite. The first read of that word in element 1 then differs. Three routes were
closed:

* The models are locked, so no such fault can be added there.
* Sign-off forbids a bench that reaches inside the design (``dut.`` or ``bind``), so the bench cannot plant
  it in the store. The bench also runs on the netlists, where the macro's name is a flat escaped one.
* Every designs file already has 12 bench runs, which is sign-off's limit (``bench/runs``), so a new
  plusargs line would fail the design check.

A prototype outside the repository checked the idea. It used copies of the two models in which, on every
write to one word, bit b takes the written value of bit b+1. On the RTL with ``+test=bist`` it read the
following BIST_FAIL values:

* base, word 45, bits 200 and 201, at both grades: BIST_FAIL 0x0000_112D (word 45, element 1,
  background 1);
* derivative, word 109, bits 200 and 201, at both grades: 0x0003_116D (word 109, element 1, background 1,
  macro 3);
* derivative, word 3, bits 12 and 13: 0x0000_1103 (macro 0).

Runs
----

With release 1.7's bench, all 48 runs passed in the simulator (12 runs of each designs file: ``cdeq_top``,
``cdeq_top-1600``, ``cdeq_top128``, ``cdeq_top128-1600``). The bench also builds in Verilator 5.046 for both
tops (``--binary --timing`` with sign-off's warning options, ``--x-initial unique``), and those builds passed
the same 48 runs. ``verilator --lint-only`` reports no error on either top.
