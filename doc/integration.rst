Kahoolawe-CDEQ integration notes
================================

Kahoolawe-CDEQ goes into the coherent DSP as one hard macro, ``cdeq_top``. Inside it, eight hardened lane
tiles (``cdeq_tile``) sit in two rows of four on either side of a horizontal spine, and the coefficient SRAM
and the command logic fill the north-east corner. Windows come in on the west edge from the DSP's delay
line, and the equalized samples leave on the east edge towards the demultiplexer. The register port, the
test pins, both clocks and both resets are on the south edge. The block has its own power grid on M1 to M9,
routes its signals on M2 to M7 and takes its supply from bumps that land on its M9 straps. Its ports and
registers are specified in Kahoolawe-CDEQ interface, and its structure and budgets in Kahoolawe-CDEQ
specification.

Outline and keep-out
--------------------

The die and the keep-out come from the DIEAREA and BLOCKAGES of the routed top, in DEF units of 1000 per um,
with the origin at the south-west corner. The core stands four cell rows (1.080 um) inside the die, so the
block's rails and straps end short of its edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - area
     - corners (um)
     - corners (DEF units)
   * - die
     - (0, 0) to (350.352, 194.670)
     - (0 0) (350352 194670)
   * - core
     - (1.080, 1.080) to (349.272, 193.590)
     - (1080 1080) (349272 193590)
   * - keep-out
     - (290.352, 0) to (350.352, 60.000)
     - (290352 0) (350352 60000)

The die is 68,203 um2 at 1.80:1 in release 1.3. Releases 1.0 to 1.2 had a die of 360.720 by 200.610 um
(72,364 um2), keep-out at x = 300.720 to 360.720 um; release 1.3 took the same RTL onto a smaller tile
(Kahoolawe-CDEQ specification, Floorplan). The keep-out in the south-east corner is left for the DSP's process and
thermal monitor. The block has no cells, no wire or via on any layer, no grid, no pin and no bump over
it, and the routed layout holds a placement blockage and routing blockages on M1 to M9 there.

The abstract LEF obstructs M1 to M9 and the threshold-voltage implant layers over the outline but for the
keep-out, which ``make handoff`` cuts out of each obstruction at the south-east corner of the LEF's own
size, so the monitor and its wiring can be placed there. The hand-off step fails unless every obstructed
layer opens exactly that 60 by 60 um square. Elsewhere the obstructions stand, so the chip routes nothing over the block.

Pins
----

Every signal pin is on the west, east or south edge, on M4 (0.240 by 0.024 um) at the west and east edges
and on M3 (0.018 by 0.240 um) at the south edge. The counts below are from the PINS section of the routed
top.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 30 38

   * - edge
     - layer
     - pins
     - span (um)
     - ports
   * - west
     - M4
     - 369
     - y = 65.820 to 128.700 (release 1.2: 68.508 to 131.964)
     - ``win_valid``, ``win_i``, ``win_q``
   * - east
     - M4
     - 161
     - y = 65.820 to 128.508 (release 1.2: 68.508 to 131.724)
     - ``out_valid``, ``out_i``, ``out_q``
   * - south
     - M3
     - 163
     - x = 70.605 to 289.773 (release 1.2: 73.161 to 300.141)
     - clocks, resets, register port, scan and test
   * - north
     -
     - 0
     -
     -
   * - all
     -
     - 693
     -
     -

The pin order on every edge is that of release 1.2; the positions moved with the outline. The window pins
span the spine's height (y = 64.8 to 129.9 um), so the delay line should sit directly west.
From south to north they run ``win_valid`` and then, for each sample k from 0 (oldest) to 22 (newest),
``win_i[8k]`` to ``win_i[8k+7]`` followed by ``win_q[8k]`` to ``win_q[8k+7]``. The east pins run
``out_valid`` and then, for each lane j from 0 to 7, ``out_i[10j]`` to ``out_i[10j+9]`` followed by
``out_q[10j]`` to ``out_q[10j+9]``, again from south to north.

Each south group sits at the foot of a channel between tile columns, or of the gap west of the keep-out,
so its wires run straight north to the spine. A chain's pins come in pairs, ``scan_in[k]`` then
``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - x (um)
     - pins
     - ports, west to east
   * - 70.605 to 79.605
     - 32
     - chains 0 to 15
   * - 140.589 to 143.613
     - 6
     - ``rst_n``, ``scan_en``, chains 32 and 33
   * - 145.125
     - 1
     - ``clk``
   * - 146.241 to 149.121
     - 5
     - ``test_mode``, chains 34 and 35
   * - 210.573 to 219.573
     - 32
     - chains 16 to 31
   * - 280.557 to 289.773
     - 87
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[15]``,
       ``reg_wdata[0]`` to ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``, chain 36

In release 1.2 the same groups stood at x = 73.161 to 82.197, 145.737 to 148.761, 150.273, 151.389 to
154.305, 218.313 to 227.349 and 290.889 to 300.141 um.

The supply pins, VDD and VSS, are the grid's M9 straps, 56 of VDD and 55 of VSS. They are 2.0 um wide and
run north to south over the core (y = 1.071 to 193.599 um), one of each net every 6.25 um, with every VSS
strap 3.125 um east of a VDD strap. The ten VDD and nine VSS straps that cross the keep-out's columns begin at
y = 61.000 um. The bumps land on them.

Supply
------

The block is fed from bumps on a 50 um array centred on the die, VDD and VSS in a checkerboard, with none
whose pad touches the keep-out. Every pad lies over three M9 straps of its own net, and sign-off feeds
each rail at three points on each of them. The drop figures hold for this array only, so the chip's bump
map must put a bump of the stated net at each of these positions and none over the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - value
   * - pitch
     - 50 um both ways
   * - pad
     - 16 um square
   * - array
     - 7 columns (c = 0 to 6) by 4 rows (r = 0 to 3), centres at (25.176 + 50c, 22.335 + 50r) um
   * - net
     - VDD where c + r is even, VSS elsewhere
   * - left out
     - the VDD bump at (325.176, 22.335) um, over the keep-out
   * - bumps
     - 13 VDD, 14 VSS
   * - feed points at sign-off
     - 117 VDD, 126 VSS

The grid below is the top's own. The tiles carry their rails and M5 and M6 straps inside, with their
supply pins on M6, and the top's M7 straps join those pins at every crossing.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 20 42

   * - layer
     - direction
     - width (um)
     - pitch of a net (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the cell rows
   * - M5
     - vertical
     - 0.12
     - 2.7
     - outside the tiles, and the SRAM's own straps
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - outside the tiles
   * - M7
     - vertical
     - 0.544
     - 8.0
     - spine, channels and strips
   * - M7
     - vertical
     - 0.544
     - 7.536
     - over each tile, 8 straps of each net and one VDD and VSS pair beside the middle of its M6 pins
   * - M8
     - horizontal
     - 2.0
     - 6.25
     - core but the keep-out, 1.125 um between VDD and VSS
   * - M9
     - vertical
     - 2.0
     - 6.25
     - core but the keep-out, lined up with the bump columns, the supply pins

Power is judged under the power virus, which draws more than any traffic and is defined in Kahoolawe-CDEQ
specification, Power virus and glitches. It inverts every window sample in every cycle and runs a BIST
beside the data, which real traffic does not; traffic with the dispersion bank draws about three quarters of
it. Sign-off counts no glitch. The glitch estimate on the routed tile adds 14.0% to each tile's power, given
beside sign-off's figure for chip-level power planning.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - figure
     - value
     - basis
   * - supply (V)
     - 0.7
     - nominal, 0.63 at the SS corner
   * - power at the virus, whole block, 1.5 GHz (mW)
     - 212.1 (base), 225.3 (derivative)
     - whole sign-off of ``cdeq_top-eco`` and ``cdeq_top128-eco``, each tile at 21.24 mW, the store at its
       Liberty power under the virus's BISTs plus 3 mW (base) or 1.5 mW a macro
   * - current at 0.7 V, 1.5 GHz (mA)
     - 303 (base), 322 (derivative)
     - the power above over 0.7 V
   * - power at the virus, whole block, 1.6 GHz (mW)
     - 226.0 (base), 239.8 (derivative)
     - whole sign-off of ``cdeq_top-1600`` and ``cdeq_top128-1600``, each tile at 22.66 mW
   * - current at 0.7 V, 1.6 GHz (mA)
     - 323 (base), 343 (derivative)
     - the power above over 0.7 V
   * - with the glitch estimate, 1.5 and 1.6 GHz (mW)
     - base 235.9 and 251.3, derivative 249.1 and 265.1
     - each tile's power times 1.140, the ratio of the routed tile's timed to zero-delay power under the virus
       (``make glitch-estimate``); the top's own cells at zero delay

IR drop
-------

The requirement is 3% of 0.7 V (21 mV) at 1.25 times the virus power, for both levels together with the
drop along a tile's M6 straps between the top's M7 vias, which neither level's analysis sees. Static drop
is linear in current, so the drop at 1.25 times the virus power is 1.25 times the drop at the virus power.
Sign-off holds each level to its share at the virus power, given in the limit column, and the M6 term has
the rest. The tile and top rows are sign-off's static drop at the virus power of each speed grade in the
whole runs of the tile and of the base of release 1.10, after the ECOs, at release 1.7's virus. The M6 term is the
specification's estimate for release 1.3's grid (0.080% at 16.89 mW), scaled by the tile's power in the
grade's run (Kahoolawe-CDEQ specification, Power virus and glitches). The derivative's top reads 1.700% and
1.767% (VDD, at store macro 3), so its totals are 2.69% and 2.82% at 1.25 times.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - 1.5 GHz virus, and 1.25 times (% of 0.7 V)
     - 1.6 GHz virus, and 1.25 times (% of 0.7 V)
     - limit, 1 and 1.25 times
   * - tile, VDD
     - 0.281, 0.351
     - 0.300, 0.375
     - 0.5, 0.625
   * - tile, VSS
     - 0.354, 0.443
     - 0.378, 0.473
     - 0.5, 0.625
   * - top, VDD
     - 1.345, 1.681
     - 1.435, 1.793
     - 1.8, 2.25
   * - top, VSS
     - 1.426, 1.783
     - 1.521, 1.901
     - 1.8, 2.25
   * - tile's M6 straps between the top's M7 vias
     - 0.101, 0.126
     - 0.107, 0.134
     - 0.1, 0.125
   * - both levels, worst rails
     - 1.881, 2.35
     - 2.007, 2.51
     - 2.4, 3.0

Clocks
------

``clk`` runs at 1.5 GHz (666.7 ps) or, in the faster speed grade, at 1.6 GHz (625.0 ps), and ``reg_clk`` at
100 MHz, asynchronous to ``clk``. Both grades are the same layout (Speed grades below). Every crossing
between them is handled inside the block by synchronizers and a handshake, and no path joins the two
clocks at the ports.

The port budgets count from the mean arrival of each clock at the block's registers, not from the clock
pin. The table gives that arrival, measured from the pin on the routed top by the whole sign-off of
``cdeq_top-eco``; ``cdeq_top-1600`` reads the same on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock
     - slow corner, SS (ps)
     - fast corner, FF (ps)
   * - ``clk``
     - 280.9
     - 173.3
   * - ``reg_clk``
     - 162.9
     - 100.0

The tree keeps the SRAM's clock gate off the tree while it is built and bounds the tree builder's skew at
33 ps, and each clock gate of the spine and the control pocket stands at the centre of its registers.

The chip's clock tree must be balanced to the block's clock pins with these figures as the pins' insertion
delay, so that the clock reaches the block's registers together with the delay line's and the
demultiplexer's registers. The window's 267 ps then run from that common edge to the data at the west pins,
and the samples' 333 ps from the data at the east pins to the demultiplexer's capturing edge. A tree
balanced to the pin itself would clock the block late by the whole latency, which moves that much of the
cycle from the output budget to the input budget. ``reg_clk`` is treated the same way, although its 5 ns
budgets leave room. The Liberty views carry the latency in their arcs from the clock pins, so chip timing
with them is right however the tree is built.

Port timing
-----------

Inside the block, sign-off closed setup and hold at the slow corner (SS, 0.63 V, 100 C) and the fast corner
(FF) with 5% on-chip variation and clock uncertainties of 20 ps (setup) and 8 ps (hold). Every input is driven
by a ``BUFx4_ASAP7_75t_L``, the clocks included, and every output carries 10 fF. The outside delays are:

.. list-table::
   :header-rows: 1
   :widths: 20 34 12 10 12 12

   * - interface
     - ports
     - clock
     - mode
     - in, max and min
     - out, max and min
   * - window
     - ``win_valid``, ``win_i``, ``win_q``
     - clk
     - func
     - 267, 0 ps
     -
   * - samples out
     - ``out_valid``, ``out_i``, ``out_q``
     - clk
     - func
     -
     - 333, 0 ps
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - reg_clk
     - func
     - 5, 0 ns
     - 5, 0 ns
   * - resets
     - ``rst_n``, ``reg_rst_n``
     - own
     - func
     - 0 ps
     -
   * - scan
     - ``scan_in``, ``scan_out``
     - by chain
     - func
     - 0 ps
     - 0 ps
   * - all
     - every port but the clocks, ``scan_en`` and ``test_mode``
     - own
     - shift
     - 4, 0 ns
     - 4, 0 ns

The functional mode holds ``scan_en`` and ``test_mode`` at 0, and the shift mode holds both at 1, so
sign-off never times a change of either. The resets have no budget outside because each is released through
a synchronizer, and their paths inside are bounded by one period of their own clock, with no removal
check. The scan ports have no functional budget either, and their paths inside are bounded by one cycle of
their clock.

Speed grades
------------

The block has two speed grades of one layout and one set of hand-off files but the SDC: 1.5 GHz (``clk`` at
666.7 ps), the specification's, and 1.6 GHz (625.0 ps) for the DSP's part that samples at 64 GS/s. Ports,
pin order and edges, register map, latency (10 cycles) and test modes are the same. The window's and the
samples' budgets are absolute, since the neighbours' clock-to-output and wire do not shrink with the
period; what changes is clk's period and the bounds that stand for one of its periods.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.5 GHz
     - 1.6 GHz
   * - ``clk`` period
     - 666.7 ps
     - 625.0 ps
   * - window, input delay max and min
     - 267, 0 ps (380 ps left inside after 20 ps uncertainty)
     - 267, 0 ps (338 ps left inside)
   * - samples out, output delay max and min
     - 333, 0 ps (314 ps left inside)
     - 333, 0 ps (272 ps left inside)
   * - scan ports and test controls on ``clk``, reset ``rst_n``, crossings into ``clk``: bound
     - 666.7 ps
     - 625.0 ps
   * - register port, shift mode, resets on ``reg_clk``
     - unchanged
     - unchanged
   * - power at the virus, whole block
     - 212.1 mW (goal 217.1)
     - 226.0 mW (goal 231.3)
   * - static drop at the virus, tile and top
     - 0.354%, 1.426%
     - 0.378%, 1.521%
   * - both levels and the M6 term at 1.25 times the virus
     - 2.35%
     - 2.51%
   * - mean ``clk`` arrival at the registers, SS and FF
     - 280.9, 173.3 ps
     - 280.9, 173.3 ps
   * - setup slack inside, SS, tile and top
     - +60.4, +111.0 ps
     - +18.7, +69.3 ps
   * - hold slack inside, FF, tile and top
     - +9.6, +11.7 ps
     - +9.6, +11.7 ps

The figures come from the whole sign-off runs of ``cdeq_tile-eco``, ``cdeq_top-eco``, ``cdeq_tile-1600`` and
``cdeq_top-1600`` on release 1.10's layouts. The chip's timing of the faster grade uses the ``_1600`` SDCs of
the hand-off; the Liberty views hold no period and serve both grades.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Both are active low, may be
asserted asynchronously and are released inside through a synchronizer of their own clock, so the chip can
drive them from any clock. At power-up both must be held low together, with both clocks running, for at
least these lengths:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - reset
     - minimum length
   * - ``rst_n``
     - 64 ``clk`` cycles and 6 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles

Holding both for 8 ``reg_clk`` cycles (80 ns) covers both rows. Either reset may later be used alone. A
reset of the ``clk`` domain alone keeps the coefficients, the SRAM and the bank numbers, so traffic resumes
with the same taps, and the register port keeps working and shows IN_RESET. The edges at which each reset
takes effect and what it clears are in Kahoolawe-CDEQ interface, Resets.

Software
--------

After power-up, software waits for STATUS to read BUSY = 0 and IN_RESET = 0 (the port runs a status refresh
when ``reg_rst_n`` ends). The refresh keeps BUSY high for at most 6 ``reg_clk`` cycles, counted from the later
of the port's first sampling edge (the fifth ``reg_clk`` edge after ``reg_rst_n`` rises) and the first
``reg_clk`` edge after the ``clk`` domain leaves reset, so a read acknowledged 7 or more edges after that edge
reads BUSY 0, unless the bound of a command still running in the ``clk`` domain ends later. Software then
runs the BIST if wanted, writes the banks it will use, and loads and swaps one of them before the first
window. The coefficient registers have no reset, so the outputs are undefined until that first LOAD and SWAP.

A bank change goes as follows:

#. Wait for STATUS to read BUSY = 0 and IN_RESET = 0.
#. Write the bank's 256 bits to STAGE0 to STAGE7 and its number to BANK, write 1 (WRITE) to COMMAND and
   wait for BUSY to read 0. A bank already written skips this step, apart from the write to BANK.
#. Write 2 (LOAD) to COMMAND with BANK holding the bank and wait for BUSY to read 0. SHADOW_BANK then
   shows the bank.
#. Write 3 (SWAP) to COMMAND and wait for BUSY to read 0. ACTIVE_BANK then shows the bank, and every lane
   uses it from one output cycle on.

BUSY stays high for at most 6 ``reg_clk`` cycles after a WRITE, LOAD or SWAP and at most 92 after a BIST,
counted from the edge that acknowledges the COMMAND write, so a read acknowledged 7 or more edges after it (93
after a BIST) reads BUSY 0. Software can use these bounds as time-outs. Check STATUS.REFUSED after each
command. A refused command changed nothing, and writing 1 to STATUS bit 1 clears the flag. A STAGE or BANK
write while BUSY reads 1 is refused too. Writing all 64 banks once takes about 64 x 16 register transfers.

Release 1.1 has revision 1 of the register map (ID 0xCDE1_0810), whose STATUS bit 5, SWAP_DONE, tells
software that a SWAP has taken effect without keeping the ACTIVE_BANK it expects. Write 1 to bit 5 before
the SWAP, and read SWAP_DONE = 1 in the first word with BUSY = 0 after it. A refused SWAP leaves the bit at
0. A SWAP cut by ``rst_n`` before its acknowledge runs again once the reset ends and then sets the bit, so
software can wait for it across such a reset. ``reg_rst_n`` clears it. Software that must run on both
releases reads ID[19:16] first: revision 0 reads bit 5 as 0 always.

A BIST runs as follows:

#. Wait for STATUS to read BUSY = 0 and IN_RESET = 0, write 4 (BIST) to COMMAND and check that REFUSED
   stays 0.
#. Wait for BUSY to read 0. STATUS then shows BIST_DONE = 1.
#. BIST_PASS = 1 is a pass, and BIST_FAIL then reads 0. With BIST_PASS = 0, BIST_FAIL gives the first read
   that differed, in the order of the test.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - BIST_FAIL bits
     - field
     - value
   * - [5:0]
     - word
     - SRAM word, which is also the bank number, 0 to 63
   * - [10:8]
     - March element
     - 1 ⇑(r0,w1), 2 ⇑(r1,w0), 3 ⇓(r0,w1), 4 ⇓(r1,w0), 5 ⇕(r0)
   * - [12]
     - background
     - 0 solid, 1 checkerboard
   * - others
     -
     - 0

Element 0 only writes, so a failure always reports an element from 1 to 5 and BIST_FAIL is never 0 after
one. For example, 0x0000_1325 is a failing read of word 37 in element 3 with the checkerboard background.
The BIST leaves the checkerboard "0" in every word, so every bank must be written again before the next
LOAD. The tiles keep filtering with their active coefficients throughout, so a BIST can run under traffic.

Scan and test
-------------

The block has 37 scan chains, each in one clock domain. The flop counts below come from the scan shift
bench on the handed-off netlists (``make scan-shift-cdeq_top``), spare flops included. A bit leaves ``scan_out`` as many shifts
after it entered as the chain has flops, inverted when that number is odd, because the kit's scan flop
shifts through its inverted output.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 14 20

   * - chains
     - part
     - clock
     - flops each
     - at ``scan_out``
   * - 4k and 4k+2, k = 0 to 7
     - tiles, lane k on chains 4k to 4k+3
     - clk
     - 651
     - inverted
   * - 4k+1 and 4k+3, k = 0 to 7
     - tiles
     - clk
     - 652
     - not inverted
   * - 32 to 34
     - top
     - clk
     - 632
     - not inverted
   * - 35
     - top
     - clk
     - 633
     - inverted
   * - 36
     - top, register port
     - reg_clk
     - 338
     - not inverted

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` at 1, and every port has 4 ns of the
10 ns cycle outside the block. ``test_mode`` at 1 bypasses the five flops of the reset synchronizers (three
on ``clk``, two on ``reg_clk``), which are on no chain, so the reset ports reach the rest of the reset path
directly during test. In operation both ``scan_en`` and ``test_mode`` must be 0.

``scan_en`` drives the SE pin of every scan flop and every clock gate through a buffer tree, and at 1 it
forces every clock gate open. The top's clock-tree stage reports that tree with 2,894 pins and 421 buffers and
inverters on 14 levels, with a largest fanout of 23 (release 1.3). The flow times ``scan_en`` into the scan
flops, and ``test_mode``, against one ``clk`` period of the grade from their pins (666.7 ps at 1.5 GHz, 625 ps
at 1.6 GHz), but not ``scan_en``'s setup into the clock gates' SE pins. Sign-off holds both constant in each
mode, so how fast a change settles is not checked.

SRAM
----

The coefficient SRAM is the kit's ``fakeram7_64x256``, instance ``u_coef_ram.u_ram``, placed R0 at
(316.008, 144.720) um and 33.25 by 46.80 um in size, with its signal pins on M4 along its west edge. The
kit has no layout for it. The block's GDS therefore holds it as an empty cell of that name, a black box,
and nothing inside that cell has been through DRC or LVS. The chip team must merge a real macro's layout
into that cell, matching the kit's abstract in size, pins and M4 supply rails.

Since release 1.6 the SRAM's clock pin is driven by its own clock gate, ``u_coef_ram.u_gate_ram``, an ICGx4
beside the pin that opens only in the cycles that read or write the SRAM. A real macro must therefore hold
its read data while it is not clocked, as the kit's model does, and its clock pin load should stay near the
abstract's 25 fF, for which the gate is sized.

The kit gives a typical timing view only (0.7 V, 25 C), which sign-off uses at both corners with the SRAM's
own arcs derated by 10% either way. Its power is taken as 3 mW at the virus. The figures that rest on it are
therefore estimates, namely the slack of the paths to and from the SRAM, the top's power and the top's drop.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells in their base layers (Kahoolawe-CDEQ specification, Spare cells), so that a
later change can be made in metal and vias alone. A normal cluster holds 3 INVx1, 2 BUFx2, 2 NAND2x1, 2
NOR2x1, one each of AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1 and AO22x1, 2 scan
flops (SDFHx1) and a TIELOx1; a large cluster holds twice the gates and four flops. All are LVT. Every gate
input sits on its cluster's tie net, ``spare_NAME_low``, and every output is open. A spare flop has D on the
tie, SE on ``scan_en``, SI and its output on the chain of its domain, and its clock on an ungated leaf of
that domain's tree, so the scan shift above passes through it. Instances are named ``spare_CLUSTER_...``;
``build/LEVEL/reports/spares.txt`` lists every cluster with its box.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - level
     - cluster
     - where (anchor, um, in the level's own coordinates)
     - flops
   * - top
     - g1 to g6
     - x = 31.08 to 331.08 on a 60 um pitch, y = 91.08 (the spine)
     - 2 each, ``clk``
   * - top
     - reg
     - (300.47, 142.09), at the register port
     - 4, ``reg_clk``
   * - top
     - engine, bist
     - (304.90, 134.58) and (314.83, 134.64)
     - 4 each, ``clk``
   * - top
     - loader
     - (174.14, 124.17)
     - 4, ``clk``
   * - tile
     - g1 to g9
     - x and y = 11.08, 31.08, 51.08 (20 um grid)
     - 2 each, ``clk``
   * - tile
     - coef, out
     - (27.83, 7.19) at the coefficient control, (35.46, 10.47) at the output stage
     - 4 each, ``clk``

The spares are all free in releases 1.2 and 1.3. Release 1.1 made register port revision 1 as a metal-only change
on 12 spare gates and one spare flop of the top (``runs/cdeq_top-rev1-eco.rst``); release 1.2 takes the
revision into the base RTL, and the scripts of that change stay at commit 44568a0, where ``make rev1``
rebuilds it.

A later metal-only change is made and checked as revision 1 was:

#. The changed RTL or test goes into ``eco/`` as a patch that make applies to a copy of the frozen RTL, so
   ``rtl/`` and the base's scripts stay as they are and make still rebuilds the base; the bench is run on
   the patched copy.
#. The change is synthesized alone, and a patch maps the changed registers' fan-in onto cells of the spare
   mix, taking its inputs from nets of the base found by simulation of both netlists.
#. A stage on the base's final database takes the nearest free spares within 60 um of the changed logic and
   the nearest spare flop of the right clock, moves their pins from the tie nets to the patch's nets, and
   routes the nets whose pins changed. No base cell is added, removed, moved or resized, and fillers stay.
   With no spare of a kind in reach the stage stops, and the base's spare mix or pitch has to change.
#. Checks: sign-off with ``[frozen]`` on the base's database keeping base layers, ports, pins, pin order,
   outline and clock tree, equivalence of the new netlist to the patched RTL, the bench on the final
   netlist (sign-off gatesim), the scan shift through every chain, and a wire report that stops if any
   other net's pins or the grid changed.

Derivative cdeq_top128
----------------------

The derivative, ``cdeq_top128``, holds 128 coefficient banks and drops into the base's place on the chip.
Its footprint, pins, bumps and keep-out are the base's, given in the sections above: the floorplan check
holds its die and every pin's layer and shape equal to the base's placed layout, and both tops' floorplans
write the same bump sources (``make floorplan-check-cdeq_top128``, ``make sources-check``). Its ports,
modes, clocks, constraints, resets, latency and throughput are the base's too. Software tells the two apart
by ID, which reads register map revision 2 (Kahoolawe-CDEQ interface, Register map revision 2): BANK,
ACTIVE_BANK and SHADOW_BANK are 7 bits wide and BIST_FAIL names the failing macro. A BIST takes at most
2,600 ``clk`` cycles, and BUSY stays high for at most 178 ``reg_clk`` cycles after it at 1.5 GHz and 167 at
1.6 GHz, counted as in the Software section, so a read acknowledged 179 or 168 or more edges after the
COMMAND write reads BUSY 0.

Its top module, LEF macro, GDS top cell and Liberty cell are all named ``cdeq_top128``, so both tops can stand
in one library. The coefficient store is four ``fakeram7_128x64``, each behind its own clock gate, all R0:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - instance
     - lower left corner (um)
     - holds
   * - ``u_coef_ram.g_macro[0].u_ram``
     - (301.806, 146.880)
     - beat 0 of every bank, taps 0 to 3
   * - ``u_coef_ram.g_macro[1].u_ram``
     - (301.806, 170.640)
     - beat 1, taps 4 to 7
   * - ``u_coef_ram.g_macro[2].u_ram``
     - (332.532, 146.880)
     - beat 2, taps 8 to 11
   * - ``u_coef_ram.g_macro[3].u_ram``
     - (332.532, 170.640)
     - beat 3, taps 12 to 15

As with the base's SRAM, the kit has no layout of these macros: the GDS holds each as an empty
``fakeram7_128x64`` cell, a black box that the chip team fills with a real macro of the same abstract, and
the figures that rest on their typical-only timing view and counted power are estimates.

Figures beside the base's, from the record runs of both tops on release 1.10's layouts, at release 1.7's
virus (``runs/hold-cells-1.10.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - base 1.5 GHz
     - cdeq_top128 1.5 GHz
     - base 1.6 GHz
     - cdeq_top128 1.6 GHz
   * - power at the virus
     - 212.1 mW
     - 225.3 mW
     - 226.0 mW
     - 239.8 mW
   * - of it, the store's macros counted on top of their Liberty power
     - 3.0 mW
     - 6.0 mW
     - 3.0 mW
     - 6.0 mW
   * - static drop of the top, worst rail
     - 1.426%
     - 1.700%
     - 1.521%
     - 1.767%
   * - registers' mean ``clk`` arrival, SS (sign-off clocks)
     - 280.9 ps
     - 293.6 ps
     - the same
     - the same
   * - store's clock pins from their registers' mean, SS (flow, routed)
     - +8.1 ps
     - -17.5 to -13.8 ps
     - the same
     - the same

The two tops' trees differ by 13 ps at SS, so a chip that times both tops against one ``clk`` should still
take each top's own timing model, which carries its latency.

Hand-off
--------

``make handoff`` builds every level to GDS and writes the views of each into ``build/handoff/cdeq_top``,
``build/handoff/cdeq_top128`` and ``build/handoff/cdeq_tile``. The chip places ``cdeq_top`` or
``cdeq_top128``, whose GDS already holds the tile's layout in all eight tiles. The tile's own files serve to time or check a tile alone.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``LEVEL.gds``
     - the layout, with the SRAM as a black box at the top
   * - ``LEVEL.def``
     - the routed layout
   * - ``LEVEL.lef``
     - the abstract, with its pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models of the functional mode at the slow, typical and fast corners
   * - ``LEVEL.v``
     - the final netlist, scan chains included
   * - ``LEVEL.spef``
     - parasitics of the routed layout
   * - ``LEVEL_func_1500_CORNER.sdc``, ``LEVEL_func_1600_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - stand-alone constraints of the func mode at each speed grade and of the shift mode, at SS and FF

OpenROAD extracts the SPEF with the kit's rules, taking the via resistance from the platform's RC settings
because the technology LEF gives none. The kit has one set of rules, so the one SPEF serves every corner.

Each SDC is the mode's constraints read on the hand-off netlist and SPEF at one corner and written out as
plain SDC. The port budgets, which count from the mean clock arrival, are resolved there to a reference
register, the one nearest that arrival. No one register sits at the mean arrival at both corners, so each
corner has a file of its own. ``make handoff-check`` reads each SDC alone with the hand-off netlist and
SPEF in a fresh session of its corner, and passes when its worst setup and hold slack are within 3 ps of
sign-off's run of the same grade (the shift mode's against both grades' runs). In the shift mode it holds the flops' own SE pins at 1 in place of ``scan_en``, because OpenSTA
passes no clock through a clock gate whose SE is held at 1, and anyone timing the shift SDC in OpenSTA
will meet the same limit.
