Power virus and glitches, release 1.7
=====================================

Release 1.7 replaces the power virus of releases 1.0 to 1.6 with the strongest legal stimulus that we found,
estimates the tile's glitch power beside it, and signs off static drop at both levels, both tops and both
grades against it. The RTL is release 1.6's (frozen at be3e42d). The tile's and the base's layouts are
release 1.6's. The derivative's IR ECO adds straps over its store, since its drop at the new virus missed
the locked 1.8%. The design is in the specification's section Power virus and glitches; this page gives the
runs behind it.

Release 1.6's virus and traffic by unit
---------------------------------------

Before any change we split release 1.6's virus (now ``+test=virus16``) and traffic with the dispersion bank
by unit, with each unit's toggle rate, the value changes of the nets that its cells drive per net and clk
cycle (``make power-compare-1500 POWER_UNITS=1`` on the tile and the base at commit 94647cf,
``power-compare-cdeq_top128-1500`` on the derivative with the flow of commit 14b4493, at TT over the bench's measured
windows). The tables also give release 1.7's virus. Clock nets change twice a cycle, so clock units
read above 100%.

The tile, 1.5 GHz, TT, power in mW and toggle rate:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.6's virus
     - traffic, dispersion bank
     - release 1.7's virus
   * - multipliers, Booth and compressors
     - 6.674 / 42%
     - 6.610 / 42%
     - 9.168 / 56%
   * - carry-save sum registers
     - 2.109 / 49%
     - 2.052 / 48%
     - 2.191 / 51%
   * - carry-save carry registers
     - 1.614 / 41%
     - 1.573 / 39%
     - 1.612 / 38%
   * - clock tree buffers
     - 1.568 / 139%
     - 1.534 / 136%
     - 1.566 / 139%
   * - adder tree, 16 terms to 4
     - 1.083 / 46%
     - 1.045 / 44%
     - 1.065 / 45%
   * - sample registers
     - 1.071 / 50%
     - 1.043 / 49%
     - 1.624 / 100%
   * - repair buffers, sample registers
     - 0.677 / 50%
     - 0.658 / 49%
     - 1.330 / 99%
   * - group sum registers
     - 0.662 / 43%
     - 0.637 / 40%
     - 0.626 / 36%
   * - port buffers
     - 0.305 / 28%
     - 0.295 / 27%
     - 0.602 / 56%
   * - adder tree, 4 terms to 1
     - 0.173 / 44%
     - 0.165 / 42%
     - 0.139 / 36%
   * - total registers
     - 0.118 / 47%
     - 0.114 / 45%
     - 0.121 / 47%
   * - rounding registers
     - 0.079 / 49%
     - 0.074 / 46%
     - 0.099 / 79%
   * - output registers
     - 0.081 / 50%
     - 0.079 / 48%
     - 0.110 / 85%
   * - rounding and saturation
     - 0.053 / 42%
     - 
     - 0.080 / 70%
   * - coefficient bus registers
     - 0.129 / 0%
     - 0.129 / 0%
     - 0.129 / 0%
   * - all cells, store macros at Liberty power
     - 16.913
     - 16.558
     - 21.067

The base, whose tiles' cells count as one unit:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.6's virus
     - traffic, dispersion bank
     - release 1.7's virus
   * - tiles
     - 135.030
     - 132.197
     - 168.117
   * - window spine repeaters
     - 8.356 / 50%
     - 8.122 / 48%
     - 16.693 / 99%
   * - window spine registers
     - 4.893 / 50%
     - 4.766 / 48%
     - 7.255 / 100%
   * - clock tree buffers
     - 3.847 / 160%
     - 3.783 / 158%
     - 3.844 / 160%
   * - output spine registers
     - 1.150 / 50%
     - 1.122 / 48%
     - 1.546 / 81%
   * - output spine repeaters
     - 0.980 / 50%
     - 0.954 / 48%
     - 1.599 / 82%
   * - output spine logic
     - 0.067 / 50%
     - 0.065 / 49%
     - 0.106 / 78%
   * - clock gates
     - 0.113 / 100%
     - 0.111 / 97%
     - 0.113 / 100%
   * - port buffers
     - 0.886 / 25%
     - 0.861 / 24%
     - 1.605 / 47%
   * - coefficient SRAM
     - 0.197 / 3%
     - 0.130 / 0%
     - 2.753 / 129%
   * - BIST registers
     - 0.166 / 0%
     - 0.166 / 0%
     - 0.210 / 18%
   * - loader registers
     - 0.547 / 0%
     - 0.544 / 0%
     - 0.554 / 0%
   * - hold buffers, functional paths
     - 0.410 / 46%
     - 0.398 / 45%
     - 0.836 / 94%
   * - all cells, store macros at Liberty power
     - 157.230
     - 153.781
     - 207.417

The derivative, on release 1.7's layout with the store straps:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.6's virus
     - traffic, dispersion bank
     - release 1.7's virus
   * - tiles
     - 135.027
     - 132.195
     - 168.094
   * - window spine repeaters
     - 8.400 / 50%
     - 8.162 / 48%
     - 16.780 / 100%
   * - window spine registers
     - 4.939 / 50%
     - 4.810 / 48%
     - 7.336 / 100%
   * - clock tree buffers
     - 3.738 / 150%
     - 3.675 / 148%
     - 3.734 / 150%
   * - output spine registers
     - 1.201 / 50%
     - 1.173 / 48%
     - 1.610 / 81%
   * - output spine repeaters
     - 1.024 / 50%
     - 0.998 / 48%
     - 1.681 / 81%
   * - output spine logic
     - 0.081 / 50%
     - 0.079 / 48%
     - 0.137 / 81%
   * - clock gates
     - 0.126 / 100%
     - 0.123 / 97%
     - 0.125 / 100%
   * - port buffers
     - 0.853 / 26%
     - 0.828 / 25%
     - 1.502 / 49%
   * - coefficient SRAM
     - 0.587 / 1%
     - 0.519 / 0%
     - 13.227 / 156%
   * - BIST registers
     - 0.178 / 0%
     - 0.178 / 0%
     - 0.240 / 20%
   * - loader registers
     - 0.546 / 0%
     - 0.543 / 0%
     - 0.555 / 0%
   * - hold buffers, functional paths
     - 0.323 / 49%
     - 0.313 / 48%
     - 0.633 / 96%
   * - all cells, store macros at Liberty power
     - 157.532
     - 154.075
     - 218.031

The derivative's tables are on its layout with the store straps, whose cells are release 1.6's but for
five of the ECO's hold cells; release 1.6's virus on release 1.6's derivative gave 157.5 mW in the script
(``runs/project-checks-1.6.rst``).

The old virus keeps every window bit at a coin toss per cycle, so the datapath's units sit at 40 to 50%,
the same as traffic's, and traffic draws 97.9% of it in the tile. That is a typical load.

Candidates in the tile
----------------------

Each candidate ran in the top bench on release 1.6's routed tile (in the top's RTL) at 1.5 GHz, with LOAD
and SWAP back to back, over a window of sign-off's length or longer where BISTs stretch it, and went through
the project's power script at TT (``make virus-candidates-tile``; commit 277499c, output under
``build/checks/virus-candidates-1.7``). Each cell gives the unit's power in mW and its toggle rate. Rounding
and the output registers are the output stage.

The candidates, as ``flow/checks/virus_candidates.py`` defines them ("inverting" is the stream whose
samples are each the inverse of the one eight before, "negatives eight apart" a bank whose taps 8 to 15
are the negatives of taps 0 to 7):

* a: release 1.6's virus, random windows against taps alternating 127+j127 and -127-j127;
* b: inverting, random taps (seed 31) and their negatives eight apart; b2 also loads its bitwise inverse in
  turn;
* c1: inverting, 127+j127 and -127-j127 alternating, negatives eight apart; c2: the 0x55 and 0xAA patterns;
  c3: -128+j127 and 127-j128, and c3b with its inverse in turn;
* c4, c5, c6: inverting, taps j32, 31 and 1, from the multiplier's model, negatives eight apart;
* c7: inverting with the samples' low bits 01 and 10, taps -7+j24, negatives eight apart; c7b, c7c and c7d
  add a BIST after every four, two and one LOAD and SWAP pairs; c8 is c7 with random low bits, c9 is c1 with
  the low bits of c7;
* d1, d2: b's bank with the high four or six bits inverting and the rest random; d3: random windows with
  b's bank;
* e1, e2: b and b2 with a BIST after every four pairs.

.. list-table::
   :header-rows: 1

   * - candidate
     - tile mW
     - multipliers
     - carry-save sums
     - tree 16 to 4
     - samples
     - rounding
     - output registers
   * - a
     - 16.913
     - 6.67 / 42%
     - 2.11 / 49%
     - 1.08 / 46%
     - 1.07 / 50%
     - 0.08 / 49%
     - 0.08 / 50%
   * - b
     - 20.213
     - 8.23 / 50%
     - 2.13 / 48%
     - 1.05 / 45%
     - 1.62 / 100%
     - 0.10 / 75%
     - 0.11 / 80%
   * - b2
     - 20.161
     - 8.23 / 50%
     - 2.11 / 48%
     - 1.05 / 45%
     - 1.62 / 100%
     - 0.10 / 75%
     - 0.11 / 80%
   * - c1
     - 20.367
     - 8.34 / 50%
     - 2.11 / 46%
     - 1.10 / 47%
     - 1.62 / 100%
     - 0.10 / 79%
     - 0.11 / 85%
   * - c2
     - 20.004
     - 8.13 / 49%
     - 2.06 / 44%
     - 1.11 / 47%
     - 1.62 / 100%
     - 0.08 / 50%
     - 0.08 / 50%
   * - c3
     - 20.145
     - 8.32 / 50%
     - 2.13 / 47%
     - 1.02 / 43%
     - 1.62 / 100%
     - 0.08 / 54%
     - 0.09 / 55%
   * - c3b
     - 20.096
     - 8.32 / 50%
     - 2.10 / 47%
     - 1.03 / 43%
     - 1.62 / 100%
     - 0.08 / 54%
     - 0.09 / 55%
   * - c4
     - 20.443
     - 8.94 / 54%
     - 1.98 / 40%
     - 0.94 / 39%
     - 1.62 / 100%
     - 0.10 / 79%
     - 0.11 / 85%
   * - c5
     - 20.792
     - 8.84 / 54%
     - 2.18 / 50%
     - 1.02 / 43%
     - 1.62 / 100%
     - 0.10 / 75%
     - 0.11 / 80%
   * - c6
     - 20.402
     - 8.78 / 53%
     - 2.15 / 49%
     - 0.92 / 39%
     - 1.62 / 100%
     - 0.07 / 42%
     - 0.08 / 45%
   * - c7
     - 21.075
     - 9.17 / 56%
     - 2.19 / 51%
     - 1.07 / 45%
     - 1.62 / 100%
     - 0.10 / 79%
     - 0.11 / 85%
   * - c7b
     - 21.069
     - 9.17 / 56%
     - 2.19 / 51%
     - 1.07 / 45%
     - 1.62 / 100%
     - 0.10 / 79%
     - 0.11 / 85%
   * - c7c
     - 21.065
     - 9.17 / 56%
     - 2.19 / 51%
     - 1.07 / 45%
     - 1.62 / 100%
     - 0.10 / 79%
     - 0.11 / 85%
   * - c7d
     - 21.067
     - 9.17 / 56%
     - 2.19 / 51%
     - 1.07 / 45%
     - 1.62 / 100%
     - 0.10 / 79%
     - 0.11 / 85%
   * - c8
     - 20.292
     - 8.44 / 51%
     - 2.20 / 51%
     - 0.98 / 42%
     - 1.62 / 100%
     - 0.10 / 83%
     - 0.12 / 90%
   * - c9
     - 20.563
     - 8.69 / 52%
     - 2.05 / 43%
     - 1.02 / 43%
     - 1.62 / 100%
     - 0.10 / 75%
     - 0.11 / 80%
   * - d1
     - 18.501
     - 7.47 / 46%
     - 2.11 / 48%
     - 1.07 / 45%
     - 1.33 / 75%
     - 0.09 / 66%
     - 0.10 / 69%
   * - d2
     - 19.146
     - 7.77 / 47%
     - 2.12 / 49%
     - 1.05 / 45%
     - 1.46 / 88%
     - 0.09 / 69%
     - 0.10 / 73%
   * - e1
     - 20.206
     - 8.23 / 50%
     - 2.13 / 48%
     - 1.05 / 45%
     - 1.62 / 100%
     - 0.10 / 75%
     - 0.11 / 80%
   * - e2
     - 20.176
     - 8.23 / 50%
     - 2.12 / 48%
     - 1.05 / 45%
     - 1.62 / 100%
     - 0.10 / 75%
     - 0.11 / 80%

d3 (random windows with a bank of opposite pairs eight apart) did not pass the bench: 2,820 outputs of its
window sat at a rail, so it is no legal virus under the rule that no output saturates. The first window of
every inverting candidate was found in 1 to 70 draws.

The inverting stream sets the sample registers to 100% and raises the multipliers from 42% to 50%, whatever
the bank. The bank moves the output stage: random taps, the 127+j127 pattern and c7's bank leave the output
registers at 80 to 85%, the 0x55 patterns (c2) and -128+j127 (c3) at 50 to 55%; we did not trace why those
outputs move less. The carry-save registers stay near 45%, since the lowest Booth digit's row and the carry-in row do not
simply invert. ``flow/checks/virus_taps.py`` counts the bits that change in a tap's rows, 3:2 levels and
carry-save registers for every coefficient and its negative; its best pair, -7+j24 with the samples' low
bits 01 and 10, is c7, and it raises the multipliers to 56%. c4 to c6 are its other picks without the low
bits fixed. The mixtures (d1, d2) lose what their random low bits do not toggle. Second banks loaded in
turn (b2, c3b) and BISTs (e1, e2, c7b to c7d) change the tile by under 0.3%, because the tile holds no BIST
and few coefficient registers.

Candidates at the tops
----------------------

The strongest family, c7 with and without BISTs, and c5 ran on both tops (``make virus-candidates-TOP``),
with each store macro at its Liberty power plus the fixed power that sign-off adds (3 mW for the base's
SRAM, 1.5 mW for each of the derivative's macros). The base ran on release 1.6's layout, the derivative on
release 1.7's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - candidate, 1.5 GHz, TT
     - base mW
     - derivative mW
     - derivative's store, Liberty
   * - a, release 1.6's virus
     - 160.2
     - 163.5
     - 0.59 mW
   * - c5
     - 204.5
     - 207.7
     - 0.59 mW
   * - c7
     - 206.6
     - 209.8
     - 0.59 mW
   * - c7b, a BIST after every four pairs
     - 209.0
     - 221.5
     -
   * - c7d, a BIST after every pair (the virus)
     - 210.4
     - 224.0
     - 13.23 mW

The base ran at commit 94e91de, whose script then replaced the SRAM's Liberty power by the fixed 3 mW; the
figures above add the 3 mW to the script's totals, as sign-off does and as the script has done since commit
2c0af8e. The derivative ran at commit e805ba7. Under c7d the base's output spine registers toggle in 81% of
the cycles (50% under a) and the derivative's in 81% (50%), and the derivative's four macros draw 13.2 mW by
Liberty, since every BIST cycle clocks all four.

At the tops a BIST beside the data draws more than the LOADs and SWAPs that it stops: its registers switch
in every cycle of it and every BIST cycle clocks the store, all four macros in the derivative. A BIST after
every pair (c7d) draws the most at both tops, so c7d is the virus: the inverting stream with the free
samples' low bits at 01, the bank -7+j24 on taps 0 to 7 and 7-j24 on taps 8 to 15, and a LOAD, a SWAP, a
BIST and a WRITE of the bank again, back to back. In the tile c7d draws 21.067 mW against c7's 21.075 mW,
0.04% less, because its BISTs leave fewer LOADs in the window; c7b and c7c lie between. We did not find a
candidate that beats it at the tops. Streams that invert every window bit leave nothing more to toggle at
the inputs, the multipliers' model ranks every coefficient, and the BIST runs as often as the engine takes
it. The output stage toggles in 85% of cycles against 50% under the old virus, and the output spine's
registers in 81% against 50%.

Glitches
--------

``make glitch-estimate`` (commit 277499c, the tile's record run's netlist and TT parasitics) ran the
virus with ``+virus_ns=200``, a window of 1,994 cycles that holds a LOAD, a SWAP and a BIST: timed
24.029 mW, zero delay 21.069 mW, ratio 1.140. The simulator matched all 16,342 cells and applied all
216,424 IOPATH and 44,462 INTERCONNECT entries of the SDF. Timing checks were off (80,606 left out). The
top's own cells and the other tiles run at zero delay. On release 1.6's virus the ratio was 1.172
(``runs/glitch-1.7.rst``).

.. list-table::
   :header-rows: 1

   * - unit
     - zero delay mW
     - timed mW
     - ratio
     - glitch transitions
   * - multipliers, Booth and compressors
     - 9.169
     - 11.422
     - 1.246
     - 4,398,723
   * - adder tree, 16 terms to 4
     - 1.066
     - 1.336
     - 1.254
     - 577,027
   * - adder tree, 4 terms to 1
     - 0.139
     - 0.170
     - 1.219
     - 65,634
   * - carry-save sum and carry registers
     - 3.804
     - 4.146
     - 1.090
     - 0
   * - group sum registers
     - 0.626
     - 0.681
     - 1.087
     - 0
   * - rounding and saturation
     - 0.080
     - 0.084
     - 1.044
     - 7,905
   * - all of the tile
     - 21.069
     - 24.029
     - 1.140
     - 5,049,387

The registers' outputs carry no glitch; their power rises because the glitches at their D pins cost
internal power.

Static drop
-----------

Sign-off's worst rail at each virus, from the record runs of release 1.6 and 1.7 (``runs/signoff.csv``) and
the ``-route`` runs on the ECOs' start databases.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - worst rail, % of 0.7 V
     - 1.5 GHz, release 1.6's virus
     - 1.5 GHz, release 1.7's virus
     - 1.6 GHz, release 1.6's virus
     - 1.6 GHz, release 1.7's virus
   * - tile, before its ECO
     - 0.361
     - 0.606 (VDD, port buffer)
     - 0.385
     - 0.646
   * - tile, after its ECO
     - 0.248
     - 0.354 (VSS, output buffer)
     - 0.265
     - 0.378
   * - base, before its ECO
     - 1.129
     - 1.435 (VSS, u_tile1)
     - 1.204
     - 1.531
   * - base, after its ECO
     - 1.122
     - 1.426
     - 1.197
     - 1.521
   * - derivative, before its ECO
     - 1.128
     - 2.255 (VDD, store macro 3)
     - 1.203
     - 2.343
   * - derivative, after its ECO without store straps
     - 1.121
     - not run at this virus
     - 1.196
     - not run
   * - derivative, straps at half the gap on M5 and M6
     -
     - 2.075
     -
     - 2.156
   * - derivative, and M7 at half the gap
     -
     - 1.939
     -
     - 2.015
   * - derivative, after its ECO, all at a quarter of the gap
     -
     - 1.708
     -
     - 1.775

The bars are 0.5% in the tile and 1.8% at each top. The tile and the base meet them with their release 1.6
grids; the tile's ECO and the base's ECO are unchanged. The middle rows of the derivative were ``--only
power,ir`` runs of ``signoff/cdeq_top128-eco.toml`` and ``-1600.toml`` into ``build/signoff/v17-*`` on each
attempt's ECO output.

The derivative's store straps took three attempts, each an ECO on the same routed database. Straps at half
of each gap on M5 and M6 over each macro gave 2.075% at 1.5 GHz. Adding M7 straps at half the gap over the
cluster gave 1.939% (2.015% at 1.6 GHz). Straps at a quarter of each gap on all three layers give 1.708% and
1.775%, 386 signal nets routed again, the ECO's flow timing unchanged (setup +23.2 ps, hold +12.2 ps).

The tile's M6 term, derived again in the specification, is 0.100% at 1.5 GHz and 0.106% at 1.6 GHz, 0.114%
and 0.121% with the glitch ratio; ``make ir-budget`` carries 0.101% and 0.107% (0.115% and 0.122%).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ``make ir-budget``, at 1.25 times the virus
     - base 1.5 GHz
     - base 1.6 GHz
     - derivative 1.5 GHz
     - derivative 1.6 GHz
   * - sign-off's power (requirement, 3%)
     - 2.35
     - 2.51
     - 2.70
     - 2.83
   * - tiles' current times 1.140 (release target, 3%)
     - 2.63
     - 2.81
     - **3.01**
     - **3.14**
   * - at release 1.6's virus, sign-off's power
     - 1.81
     - 1.93
     - 1.81
     - 1.93

The glitch budget scales the top's worst drop by the share of the block's current that the tiles add with
the ratio (1.112 in the base, 1.105 in the derivative). In the derivative the worst drop is store macro 3's
feed point, where the macro's own current gives most of it, so 3.01% and 3.14% are upper bounds; the script
reports them open, a missed target of this release, since the three strap sets were spent on the locked
bar.

Goals
-----

Each ECO and 1.6 GHz configuration's ``ir_drop_pct`` goal is its routed start at the virus rounded up to
0.01%, with the reason written in the configuration: tile 0.61 and 0.65 (the locked 0.5 binds), base 1.44
and 1.54, derivative 2.26 and 2.35 (the locked 1.8 binds). The ``power_mw`` goals in the grade files are the
record runs' figures plus at most 2%: tile 21.6 and 23.1 mW (21.24 and 22.66), base 217.1 and 231.3 mW
(212.9 and 226.8), derivative 231.2 and 246.1 mW (226.7 and 241.3). No other goal changed.
``make power-compare`` holds release 1.6's virus to release 1.6's goals: the tile at 1.5 GHz reads 16.91 mW
against 17.4 mW and the base 160.2 mW against 170.7 mW in the script's own figures.

Bench
-----

The bench's diff from release 1.6 for BUSY and BIST is in ``runs/bench-1.7.rst``. For the virus, the test
``virus`` became the inverting stream with its bank and BISTs, counts the outputs at a rail in its measured
window (``FIGURE virus_saturated_outputs``, which must be 0), and keeps every check of release 1.6's virus
test: the scoreboard on every output, SWAP_DONE after the SWAPs, the status word, throughput and latency.
``virus16`` is release 1.6's test under a new name with its bank as case ``virus16``; it prints
``virus16_start_ns`` and ``virus16_end_ns`` so that sign-off's window stays the new virus's. No check was
removed. Sign-off takes at most 12 bench runs a design file, which each design file already has, so
``virus16`` runs in ``make power-compare`` and not in sign-off.

Runs that failed or were stopped
--------------------------------

* The first candidate runs at the tops cut their dumps in threads and were stopped for the slow cut; the
  script now runs candidates in processes.
* A candidate run at the derivative was stopped twice to leave memory to record runs, and once lost its
  inputs when the derivative's record run emptied its folder.
* The first whole tile run went to ``build/signoff/cdeq_tile-eco`` instead of ``cdeq_tile`` and was stopped.
* The derivative's ECO with straps at a quarter of the gap ran the layout tool out of memory (20 GB) once,
  from a search of every net for every strap; the search now runs once.
* The derivative's 1.6 GHz record run was stopped before its checks ran, because its new power goal was not
  yet committed, and run again.
* The first glitch estimate on release 1.7's virus failed on a missing input, since the tile's record run
  had emptied its folder; it ran again on the ``--only power,ir`` run's netlist and parasitics of the same
  layout.
