Kahoolawe-CDEQ specification
============================

Kahoolawe-CDEQ is the time-domain chromatic dispersion equalizer of one polarization slice in a 48 GBd
coherent DSP. Every 1.5 GHz cycle it takes a window of 23 complex samples from the DSP's delay line,
filters it with 16 complex taps in eight parallel lanes and returns eight equalized samples, so one block
carries 12 GS/s. The taps come from a coefficient SRAM of 64 banks, one for each fiber-length step, and
are changed through a slow register port without stopping the data.

The block is built in ASAP7 as a top level, ``cdeq_top``, that holds one hardened lane tile, ``cdeq_tile``,
eight times. A derivative top, ``cdeq_top128``, holds 128 banks in four smaller macros (Derivative with
four coefficient macros). The ports, the registers and every rule that software or a testbench sees are in
Kahoolawe-CDEQ interface. This page gives the function, the structure and the budgets behind them.

Function
--------

Samples and coefficients are signed two's complement with 8 bits for I and 8 for Q. Coefficients are
Q1.7, so 127 stands for 0.992. Lane j (0 to 7) of a window x[0..22] computes the complex sum

.. math::

   s_j = \sum_{t=0}^{T-1} h_t \, x_{15+j-t}

with T = ``TAPS`` = 16. Each complex product has 17-bit parts and the sum of 16 needs 21 bits, so no
intermediate result can overflow. The output is s rounded half up at bit 7 (add 64, then shift right
arithmetically by 7) and saturated to -512..511, for I and Q alike.

The rounding moves a sum that lies exactly half-way up: s = 64 gives 1 and s = -64 gives 0, while s = 63
gives 0 and s = -65 gives -1. The worked example below is checked against the reference model in CI.

The two examples below come from the traffic test stream, filtered with the
dispersion bank. Each complex value is written as its I part and then its Q
part. The samples are listed newest first, so the sample on the t-th line of
the list is the one that h[t] multiplies. In lane 1 of window 2 the I sum of
-56768 is -443.5 times 128, exactly halfway between two outputs. Rounding half
up gives -443, where a plain arithmetic shift by 7 and rounding half away from
zero would both give -444. The Q sum of -6177 becomes -48, where the plain
shift would give -49.

.. worked-example

::

   bank    = dispersion
   window  = 2
   lane    = 1
   h[0]    = -9, 127
   h[1]    = -41, -120
   h[2]    = 113, 59
   h[3]    = -101, 77
   h[4]    = -69, -107
   h[5]    = 83, -97
   h[6]    = 127, 0
   h[7]    = 105, 72
   h[8]    = 90, 90
   h[9]    = 105, 72
   h[10]   = 127, 0
   h[11]   = 83, -97
   h[12]   = -69, -107
   h[13]   = -101, 77
   h[14]   = 113, 59
   h[15]   = -41, -120
   x[16]   = 12, 54
   x[15]   = -33, -104
   x[14]   = 35, -80
   x[13]   = 20, 18
   x[12]   = -82, -102
   x[11]   = 80, 46
   x[10]   = -50, 15
   x[9]    = -98, 18
   x[8]    = -92, 10
   x[7]    = -54, -21
   x[6]    = 91, -94
   x[5]    = -117, 14
   x[4]    = 121, -72
   x[3]    = -27, -116
   x[2]    = 19, 21
   x[1]    = 114, -113
   s       = -56768, -6177
   rounded = -443, -48
   out     = -443, -48

In lane 2 of window 32 both parts saturate. The I part rounds to -643 and is
held at -512, and the Q part rounds to 682 and is held at 511.

.. worked-example

::

   bank    = dispersion
   window  = 32
   lane    = 2
   h[0]    = -9, 127
   h[1]    = -41, -120
   h[2]    = 113, 59
   h[3]    = -101, 77
   h[4]    = -69, -107
   h[5]    = 83, -97
   h[6]    = 127, 0
   h[7]    = 105, 72
   h[8]    = 90, 90
   h[9]    = 105, 72
   h[10]   = 127, 0
   h[11]   = 83, -97
   h[12]   = -69, -107
   h[13]   = -101, 77
   h[14]   = 113, 59
   h[15]   = -41, -120
   x[17]   = 66, 100
   x[16]   = 15, -121
   x[15]   = 1, -13
   x[14]   = 69, -103
   x[13]   = -58, -118
   x[12]   = -65, -80
   x[11]   = 15, -114
   x[10]   = -101, 98
   x[9]    = 72, 70
   x[8]    = 14, -5
   x[7]    = 4, 7
   x[6]    = -45, 46
   x[5]    = 14, -113
   x[4]    = 57, -98
   x[3]    = -7, 30
   x[2]    = -84, -92
   s       = -82302, 87252
   rounded = -643, 682
   out     = -512, 511

Coefficient banks
-----------------

A bank is one 256-bit SRAM word. Tap t sits in bits [16t+15:16t], I in the low byte and Q in the high byte.
The loader sends a bank to every tile as four 64-bit beats, beat b carrying taps 4b to 4b+3, and each tile
writes the beats into its shadow coefficient registers. A swap makes every tile's active registers take its
shadow registers on the same clock edge. Coefficient registers have no reset and keep their contents
through ``rst_n``, so after power-up the coefficients, and the outputs computed with them, are undefined
until the first LOAD and SWAP.

The SRAM (``fakeram7_64x256``, behind the wrapper ``cdeq_coef_ram``) runs on ``clk`` through its own clock
gate and belongs to the command engine. Its read is synchronous. A LOAD reads the same word for four cycles and the loader takes one
beat from each read, so no 256-bit read register is needed. In the derivative four 128 by 64 macros take the
SRAM's place, one beat of every bank in each (Derivative with four coefficient macros).

Pipeline and latency
--------------------

There are 10 registers from the window port to the output port, which is also the latency in cycles. The
requirements allow 14, so four stages stay spare for later timing work.

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - edge
     - register
     - level
     - bits per copy
   * - 0
     - window input register at the west edge
     - top
     - 368 and valid
   * - 1
     - column register in the spine, one per column
     - top
     - 272 and valid
   * - 2
     - tile input register
     - tile
     - 256 and valid
   * - 3
     - multiply, radix-4 Booth partial products reduced to a carry-save pair
     - tile
     - 62 a tap
   * - 4
     - adder tree, the pairs of four taps to one sum, 16 terms to 4, each sum as a low part, its carries and a
       high part
     - tile
     - 4 x 44
   * - 5
     - adder tree, 4 terms to 1, as a low part, its carries and a high part
     - tile
     - 36
   * - 6
     - rounding, with the saturation decision
     - tile
     - 24 and valid
   * - 7
     - saturation and tile output register
     - tile
     - 20 and valid
   * - 8
     - column output register, halfway to the east edge
     - top
     - 40 and valid
   * - 9
     - output port register at the east edge
     - top
     - 160 and valid

Column c (0 west to 3 east) holds lane 2c in the north row and lane 2c+1 in the south row. Both need
window samples 2c to 2c+16, so one 272-bit column register feeds the two tiles. The north tile takes
column samples 0 to 15 and the south tile 1 to 16, so every tile computes the same sum over its own 16
samples, x_tile[m] = x[j+m].

The multiplier recodes the sample, not the coefficient, in radix-4 Booth digits. A sample changes every
cycle, so all four partial-product rows switch whatever the coefficients are. Recoding the static
coefficient would leave rows at zero for some banks (127 recodes to +2, 0, 0, -1) and let a legal bank
draw more current than the power virus.

The multiplier never resolves its product. Each partial-product row is kept with its sign bit inverted, so
every row is a positive number and the registered carry-save pair adds up to the product plus a fixed bias
of 87,040 (85 times 2^10), which stays below 2^17 for every input. The first tree stage adds the pairs of four
taps. A tap therefore costs 62 register bits, where release 1.1 registered the pair and then the 34-bit
product, and the stage freed that way becomes the tile's output register, so the latency stays at 10 cycles.

Since release 1.4, neither tree sum is resolved in its own stage (Speed grades). A group sum of four taps,
below 2^19, is registered as the sum of the pairs' low 8 bits (8 bits and its 3 carries) and the sum of
their high 9 bits (11 bits) without those carries. The total adds the groups' parts at their weights and
takes off 16 times the bias as one constant, a multiple of 2^11 modulo 2^21; it is registered the same way,
split at bit 11 (bits 6 to 10, 3 carries, bits 11 to 20), since nothing reads the bits below the rounding
bit. The rounding stage takes the carries in, rounds, and registers the rounded value's 10 bits with
whether it fits the output width and its sign; the saturation's select then stands ahead of the output
register. Each part's value is the same modulo 2^21 as the resolved sum, so the outputs are those of
release 1.3.

Each data stage is clock gated by the valid bit of its input, and the valid bits are the only reset
registers of the datapath. Data therefore holds while no window arrives. The tile's output register is
also held while ``rst_n`` is low, so a result in flight when a reset starts never replaces the last
valid output.

Coefficient bus timing
~~~~~~~~~~~~~~~~~~~~~~

The bus (64 data bits, write, beat number, swap) runs through the same registers to every tile:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - register
     - reset
   * - e
     - loader output register
     - none
   * - e+1
     - column coefficient register, one per column
     - none
   * - e+2
     - tile coefficient input register
     - none
   * - e+3
     - shadow registers (beat) or active registers (swap)
     - none

The top keeps copies of the last-beat and swap strobes delayed through the same number of registers, so
SHADOW_BANK and ACTIVE_BANK change on the edge at which the tiles' registers do. None of these registers
has a reset. A beat or swap that has left the command engine therefore always arrives, and a reset can never
leave the tiles and ACTIVE_BANK disagreeing. The engine acknowledges a LOAD or SWAP only after its last
strobe has arrived, so a command that ``rst_n`` cuts runs again in full, and running a SWAP twice is
harmless because it copies. During reset the engine drives no strobe, so the four registers are flushed
within the minimum length of ``rst_n``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - unit
     - level
     - clock
     - job
   * - ``cdeq_tile``
     - tile
     - clk
     - one lane: input, coefficient, multiply, tree, rounding and output registers
   * - ``cdeq_cmul``, ``cdeq_adder_tree``, ``cdeq_round``, ``cdeq_coef_regs``
     - tile
     - clk
     - the tile's parts
   * - ``cdeq_window_spine``
     - top
     - clk
     - window input register and the four column registers
   * - ``cdeq_out_spine``
     - top
     - clk
     - column output registers and the output port register
   * - ``cdeq_coef_ram``
     - top
     - clk
     - the base's coefficient store, the SRAM's wrapper
   * - ``cdeq_coef_ram_split``
     - top
     - clk
     - the derivative's coefficient store, four macros, each behind its own clock gate
   * - ``cdeq_coef_loader``
     - top
     - clk
     - reads a bank, sends four beats and the swap strobe to every tile
   * - ``cdeq_bist``
     - top
     - clk
     - March C- over every word (64 in the base, 128 in the derivative) with solid and checkerboard data
   * - ``cdeq_cmd_engine``
     - top
     - clk
     - runs one command at a time, owns the coefficient store, holds the status word
   * - ``cdeq_reg_port``
     - top
     - reg_clk
     - registers, the staging word, the handshake to the ``clk`` domain, STATUS
   * - ``cdeq_reset_sync``, ``cdeq_sync``, ``cdeq_clock_gate``
     - both
     - each
     - reset synchronizer with test bypass, bit synchronizer, clock gate wrapper

Clocks, resets and crossings
----------------------------

``clk`` runs at 666.7 ps and ``reg_clk`` at 10 ns, asynchronous to each other. Both enter on the south edge:
``clk`` in the middle channel between the tile columns (x = 150.3 um) and
``reg_clk`` at x = 290.9 um, just west of the keep-out.

Each reset is asserted asynchronously at its port and released through a synchronizer of the kit's flop with
an asynchronous reset (``DFFASRHQNx1``), three stages into ``clk`` and two into ``reg_clk``. Its output then
passes through two ordinary flops of the same clock before any logic uses it. The synchronizer's output falls
at any point of a cycle, and a reset that reached synchronous logic directly could clear part of a state
register before an edge and the rest after it, for example leaving the command engine in a write state for
one cycle. With the two flops assertion is as synchronous as release. Behind them every reset is
synchronous, because ASAP7's scan flop has no reset pin. The resulting edges and the minimum reset lengths
are in the interface's Resets section. The length of ``rst_n`` is derived as follows: 5 ``clk`` edges for the
synchronizer, 4 for the coefficient bus to flush, and up to 3 ``reg_clk`` edges (30 ns, 45 ``clk`` cycles)
before IN_RESET shows in the register port, so 64 ``clk`` cycles leave about 10 cycles of margin. At power-up
the request must also be cleared through ``reg_rst_n`` (3 ``reg_clk`` edges) and its fall seen in the ``clk``
domain before ``rst_n`` ends, hence the second figure of 6 ``reg_clk`` cycles.

The register port reaches the ``clk`` domain through one four-phase handshake:

#. The port writes the command code (BANK and the staging word are already in place) and raises the
   request. All three are held still until the acknowledge returns and have no reset.
#. The ``clk`` domain synchronizes the request in three flops. It starts a command on the level
   "synchronized request high, acknowledge low, engine idle", never on an edge, and captures code, bank and
   staging word.
#. When the command is complete, the engine updates its status word and raises the acknowledge. The port
   synchronizes it in two flops, copies the status word and lowers the request.
#. The engine lowers the acknowledge once the synchronized request is low, and the port returns to idle
   when it sees the acknowledge low.

Because the start condition is a level, a command that ``rst_n`` cuts before its acknowledge starts again
when the reset ends, since neither the request synchronizer nor the acknowledge is cleared by ``rst_n``.
After ``reg_rst_n`` the port first waits for the acknowledge to be low, writes code 0 (the status refresh)
into its code register and raises the request. A command still running in the ``clk`` domain answers with
its own acknowledge, and otherwise the engine acknowledges code 0 at once. Either way the next software
command cannot take a stale acknowledge.

Revision 1 of the register port (a metal-only ECO in release 1.1, in the base RTL since release 1.2) answers a change request of
chip integration to the register map: ID[19:16] reads 1, and STATUS bit 5, SWAP_DONE, is a sticky flop on
``reg_clk``. It is set on the edge at which the port takes the reply to a request whose code register holds
SWAP, which is the edge that copies the status word, and it is cleared by ``reg_rst_n`` and by a STATUS write
with bit 5 set; a set and a clearing write on the same edge leave it set. Only an accepted SWAP writes
code 3 into the code register, and the refresh writes code 0, so a refused SWAP and the refresh cannot set
it. ``rst_n`` does not reach the flop, and a SWAP that ``rst_n`` cuts sets it when its rerun replies. The
revision adds no crossing: both terms of the set are on ``reg_clk`` already. The interface's STATUS section
gives the rules as software sees them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - crossing
     - scheme
     - note
   * - request, ``reg_clk`` to ``clk``
     - synchronizer, 3 flops
     -
   * - command code, bank, staging word
     - qualified by the request
     - held still from request to acknowledge
   * - acknowledge, ``clk`` to ``reg_clk``
     - synchronizer, 2 flops
     -
   * - ``clk`` domain in reset, to ``reg_clk``
     - synchronizer, 2 flops
     - IN_RESET
   * - status word
     - qualified by the acknowledge
     - held still while the acknowledge is high
   * - ``rst_n``, ``reg_rst_n``
     - reset synchronizer
     - bypassed by ``test_mode``

Scan and clock gating
---------------------

Every flop is a scan flop (``SDFH``, which has only QN, so chains invert), except the five reset
synchronizer flops, which ``test_mode`` bypasses. The flops are swapped after the floorplan and stitched by
location after a first global placement. Each chain stays in one clock domain and holds at most about
1,000 flops. The tile has four chains, brought to the top's ports 4k to 4k+3 for lane k. The top's own logic
has four chains on ``clk`` and one on ``reg_clk``, 37 in all. No chain ends on a synchronizer's first stage.

Clock gates (the kit's ICG, behind ``cdeq_clock_gate``) gate each tile's shadow registers (one for each
beat), its active registers (swap) and each datapath stage (by its valid bit), and at the top the window
and column registers, the column output and output port registers, the staging word (one for each STAGE
register) and the engine's capture of it. In the derivative each store macro has a gate of its own (Clock
gates of the macros). ``scan_en`` drives every scan enable and every gate's SE through a
buffer tree.

Floorplan
---------

The top is about 1.8:1, with x pointing east and the origin in the south-west corner. The tiles sit in two
rows of four, facing a horizontal spine that carries the window, the coefficient bus and the lane outputs.
The north row is placed R0 and the south row MX, so every tile's pins face the spine.

.. code-block:: text

   +--------------------------------------------------------------+
   |  [u_tile0] c [u_tile2] c [u_tile4] c [u_tile6]      | SRAM   |
   |     R0          R0          R0          R0          | loader |
   |                                                     | engine |
   |W ============== spine: window, coefficients, lanes ========= E|
   |     MX          MX          MX          MX          |        |
   |  [u_tile1] c [u_tile3] c [u_tile5] c [u_tile7]      | keep-  |
   |                                                     | out    |
   +-----------------------S: reg port, test, clocks-----+--------+

With a tile of width S_w, channels c of 10 um, a west margin of 10 um and an east strip of 70 um (the 60 um
keep-out and a 10 um gap), the die is W = 4 S_w + 110 um wide and H = W / 1.8 high, and the spine takes the
height that the two tile rows and margins of 5 um leave. The floorplan script derives every one of these
figures from the tile's abstract, rounding the west margin and the column pitch up to the tile's pin grid
(0.432 um across, 0.27 um up). Release 1.3's tile is 59.724 by 59.670 um, so:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.2 (tile 62.262 by 62.370 um)
     - release 1.3 (tile 59.724 by 59.670 um)
   * - west margin, column pitch, channel
     - 10.368, 72.576, 10.314 um
     - 10.368, 69.984, 10.260 um
   * - tiles' x positions
     - 10.368, 82.944, 155.520, 228.096 um
     - 10.368, 80.352, 150.336, 220.320 um
   * - east strip, the tiles' east edge to the die's
     - 70.4 um
     - 70.308 um
   * - die
     - 360.720 by 200.610 um, 72,364 um2 (1.80:1)
     - 350.352 by 194.670 um, 68,203 um2 (1.80:1)
   * - rows of tiles
     - south at y = 5.130, north at 133.110 um
     - south at y = 5.130, north at 129.870 um
   * - spine
     - 65.6 um
     - 65.070 um, y = 64.800 to 129.870
   * - SRAM (33.25 by 46.8 um, R0)
     - at (326.376, 151.200) um
     - at (316.008, 144.720) um
   * - pocket band between the spine and the SRAM
     - 18.1 um
     - 14.850 um
   * - bumps at 50 um
     - 7 by 4, one left out under the keep-out
     - 7 by 4, one left out under the keep-out: 13 VDD and 14 VSS

The spine is wider than the top's own cells need (they fill about a tenth of its rows), but the window,
coefficient and lane wires already reach 118% of the routing capacity at its busiest point at placement, so
the tile stays square rather than being made taller.

The SRAM is placed R0 against the east edge in the north-east corner, so its pin edge (M4, on the macro's
west side) faces west. The loader, command engine, BIST and register port sit in the pocket between it and
the north-east tile and south of it down to the spine. The keep-out in the south-east corner (x from W - 60
to W, y from 0 to 60 um) is left for the DSP's process and thermal monitor. It gets a placement blockage,
routing blockages on M1 to M9, and no grid, bump or pin. Channels and margins narrower than 14 um get no rows
of cells, because such rows get no taps. In the derivative the four macros take the SRAM's corner as a 2 by 2
cluster (Floorplan of the store).

The window pins are in sample order on the west edge and the output pins in lane order on the east edge, both
over the spine. The register port, test pins, clocks and resets are on the south edge. ``clk`` runs up the
middle south channel to a root at the spine's centre.

The tile is near square at 68% starting utilization, with signals and supply on M1 to M6 and every pin on the
south (spine) edge. Its outline is sized around the synthesized netlist counted with each flop's scan twin:
the cells of the power respin's RTL freeze cover 2,251.1 um2, and 68% of that asks a core of 3,310 um2. The
core is 1066 sites of 0.054 um by 213 rows of 0.27 um, 57.564 by 57.510 um (3,310.5 um2, 68.0%), and a margin
of 1.08 um (four rows, thirty M1 tracks) on every side keeps rows and tracks in step with the die's corner,
which gives a die of 59.724 by 59.670 um (3,563.7 um2). Releases 1.0 to 1.2 used 1113 sites by 223 rows
(60.102 by 60.210 um of core, a die of 62.262 by 62.370 um), sized for the release 1.0 netlist, which release
1.2's netlist filled to 62.2%. Inputs enter at the south edge, the multipliers fill the middle, and the tree
converges back to the output register beside the pins.

Power grid and IR drop
----------------------

Bumps form one array at 50 um pitch over the die, VDD and VSS alternating in a checkerboard, with none over
the keep-out. The sign-off feeds each rail at points on the M9 straps under each of its bumps, written by a
script from the outline. The tile uses M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The
top repeats that in the spine and strips, lays M7 straps over the whole die that join the tiles' M6 pins at
every crossing, and uses M8 and M9 for power alone.

The requirement is 3% of 0.7 V at 1.25 times the power-virus power for the two levels together. Static drop
is linear in current, so this is 2.4% at the virus power itself. It is shared as 0.5% in the tile, 1.8% at
the top and 0.1% for the drop along a tile's M6 straps between the top's M7 vias, which neither level's
analysis sees. The M7 pitch over the tiles keeps that third term under 0.1%.

The estimate of that term is as follows. The tile's M6 straps are 0.288 um wide at 0.38 ohm a square, one
for each rail every 5.4 um, and we design for 6 W/mm2, about 1.4 times a first estimate of the tile under
the virus (17 mW on 3,900 um2). Each strap then carries 46 uA for each um of its length. With M7 straps of
each rail every 7.88 um, the drop midway between two vias is 0.47 mV (0.068% of 0.7 V), and 0.60 mV (0.086%)
at a strap end 4.44 um past its last via. The term stays under 0.1% up to about 7 W/mm2. Each tile gets its
own M7 straps, laid from the span of its M6 pins, so every copy sees the same vias. Each tile also gets one more
VDD and one more VSS M7 strap beside the middle of its M6 pins, where its current is heaviest, and the M8 and
M9 straps are 2.0 um wide, the kit's widest. With these the top's own drop at the virus power was 1.33%, so
the block's total was 0.46% + 1.33% + 0.09% = 1.88% against 2.4%.

The IR ECOs then added the straps that the grid generator leaves out at the tile's south and west core
edges, moved one clock leaf buffer off a shared rail, and doubled the top's M7 straps over the spine. The
final drops are 0.31% in the tile and 1.28% at the top, so the total is 0.31% + 1.28% + 0.09% = 1.67% at the
virus power and 2.09% at 1.25 times it, against 3%.

Release 1.2 lowered the power at the virus to 16.80 mW a tile and 162.9 mW for the block, from 19.76 and
193.2 mW, with the same grid and ECOs. Its drops are 0.237% in the tile and 1.096% at the top, so the total
is 0.237% + 1.096% + 0.086% = 1.42% at the virus power and 1.77% at 1.25 times it.

Release 1.3's smaller tile changes the M6 term, which is derived again from the new grid. The tile's core is
57.51 um high, so its M6 straps stand at y = 3.78 um (VSS) and 6.48 um (VDD) and every 5.4 um above, and the
last VDD strap, at 55.08 um, is 3.51 um from the core's north edge: VDD loses the northmost strap that the
old core had (at 60.48 um), and its northmost strap now gathers a band of 6.21 um in place of 5.4. Over each tile the top
lays eight M7 straps of each rail 7.536 um apart (the span of the M6 pins, 57.564 um less 1 um, over 7.5), so
the worst place is the VDD strap's east end, 4.312 um past its last via. The tile draws 16.80 mW on 3,310.5
um2 of core under the virus (release 1.2's power), 5.07 W/mm2, or 7.24 uA for each um2 at 0.7 V, so that
strap carries 45.0 uA for each um of its length at 1.319 ohm a um. The drop at its end is then 45.0 uA x
1.319 ohm/um x 4.312^2 um2 / 2 = 0.55 mV, 0.079% of 0.7 V, and 0.42 mV midway between two vias 7.536 um apart.
The term reaches 0.1% at about 6.4 W/mm2. ``make ir-budget`` carries it as 0.080%.
With the same grid and ECOs on the new outline, release 1.3 draws 16.89 mW a tile and 165.7 mW for the block
at the virus, and its drops are 0.273% in the tile and 1.121% at the top, so the total is 0.273% + 1.121% +
0.080% = 1.47% at the virus power and 1.84% at 1.25 times it.

Up to release 1.6 the power virus drove uniformly random full-range samples on every lane against a bank
whose taps alternate between 127+j127 and -127-j127, and loaded and swapped that bank back to back. The
figures above are at that virus. Release 1.7's virus and the drops at it are in Power virus and glitches.

Timing
------

Setup and hold are closed at the slow corner (SS, 0.63 V, 100 C) and the fast corner, with 5% on-chip
variation and clock uncertainty of 20 ps for setup and 8 ps for hold. That leaves about 530 ps of each
667 ps cycle for logic and wire, and about 500 ps of the 1.6 GHz grade's 625 ps (Speed grades). The window has an input delay of 267 ps and the outputs an output delay of
333 ps, so the window and output port registers sit at their edges. The register port has 5 ns on
``reg_clk``, and in shift mode every port has 4 ns of its 10 ns cycle outside the block. Inputs are driven
by ``BUFx4_ASAP7_75t_L`` and outputs carry 10 fF. LVT is the main flavour, and SLVT is at most 32% of the
cells at each level.

Speed grades
------------

The block has two speed grades of one layout. The 1.5 GHz grade (clk at 666.7 ps) is the one that the
locked limits give, and its sign-off configurations are ``signoff/cdeq_tile-eco.toml`` and
``signoff/cdeq_top-eco.toml``. The 1.6 GHz grade (625.0 ps), for the DSP's part that samples at 64 GS/s,
takes 8 samples a cycle as well, 12.8 GS/s a lane, with the same function, ports, pin order and edges,
register map, outline, grid, bumps, spares, modes and latency of 10 cycles. Its configurations are
``signoff/cdeq_tile-1600.toml`` and ``signoff/cdeq_top-1600.toml``. Both include the level's locked limits,
whose 0.6667 ns is a longest period, and add the grade's goals: the period at most 0.625 ns and the power
goals below. The flow implements the layout at 625 ps, and both grades sign off the same databases.

What changes in the constraints. Both functional SDCs read clk's period in ps from ``CDEQ_CLK_PERIOD_PS``,
which the flow and each configuration set (each configuration's ``clk_period_ps``), and stop when it is not
set. Every bound that stands for one clk period follows it: the ``set_max_delay`` on the clk scan ports and
test controls, the bound on the crossings from ``reg_clk`` into clk, and the bound on ``rst_n``. The window's
input delay of 267 ps and the samples' output delay of 333 ps stay absolute, since the neighbours'
clock-to-output and wire do not shrink with the period, so at 625 ps the window input register has 338 ps
and the output port register 272 ps after the uncertainty. The tile's port budgets (400 ps in, 450 ps out)
stay absolute for the same reason: the spine's part does not shrink, so the tile's part does, from 247 to
205 ps in and from 197 to 155 ps out. ``reg_clk``, the shift mode, hold, the uncertainty and the derates are
unchanged, and no constraint is looser.

Each grade has its own design file, ``designs/cdeq_tile.json`` and ``designs/cdeq_top.json`` at 0.6667 ns
and ``designs/cdeq_tile-1600.json`` and ``designs/cdeq_top-1600.json`` at 0.625 ns, so that every bench run
of the grade, the power virus's included, gets its period. The top's 1.6 GHz run counts its tiles with the
tile's 1.6 GHz run, read from that run's report.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - goal
     - release 1.3, 1.5 GHz
     - release 1.4, 1.5 GHz
     - release 1.4, 1.6 GHz
   * - clk period
     - 666.7 ps
     - 666.7 ps
     - 625.0 ps
   * - power at the virus, tile
     - at most 17.1 mW
     - at most 17.4 mW
     - at most 18.55 mW
   * - power at the virus, block
     - at most 166.0 mW
     - at most 170.7 mW
     - at most 182.0 mW

The 1.5 GHz power goals are 3% over release 1.3's figures (16.89 and 165.7 mW), since the layout closed at
625 ps carries the sizing, SLVT cells and hold buffers of the faster grade at 1.5 GHz too. The 1.6 GHz goals
are release 1.3's figures scaled by 1.6/1.5, plus 3%; eight tiles at 18.55 mW and the top's own share scaled
alike fit the block's 182.0 mW.

Stage budget at 625 ps. Of the 625 ps cycle, 20 ps go to uncertainty, and a flop's clock-to-output
(60 to 80 ps for SDFHx1 at SS) and setup time (17 to 30 ps) leave about 500 ps of logic and wire a stage,
against about 540 ps at 666.7 ps; the 5% derates on the tile's 180 ps gated tree take another 20 to 26 ps
between late launch and early capture. Release 1.3's layouts timed at 625 ps missed by 16.2 ps in the tile
and 6.1 ps at the top (``runs/speed-grade-1.4-stages.rst``). In the tile, the group sums (edges 3 to 4,
-16.2 ps, 32 endpoints, from ``g_tap[5].u_cmul.partial_sum[1][0]`` to ``u_tree_q.group_sum[33]``, 19 cells)
and the total (edges 4 to 5, -13.0 ps, from ``u_tree_i.group_sum[57]`` to ``u_tree_i.total[19]``) were limited
by their carry chains of 19 and 21 bits, with 65% and 56% of their cells SLVT already; the multipliers
(edges 2 to 3, -11.7 ps, 59 endpoints) by the sample bits' fanout of up to 24; edges 5 to 6 had 69.6 ps to
spare and edge 6 to 7, the output register alone, 448 ps. At the top, only the tiles' scan outputs missed,
on their bound of one period, by wire.

The RTL moves of release 1.4 follow from those paths, between the tree and the rounding at almost the same
register widths, and add no register (Pipeline and latency): each group sum and the total are registered as
a low part, its carries and a high part, so edges 3 to 4 and 4 to 5 keep carry chains of 11 and 14 bits;
the rounding stage takes the carries in, and the saturation's select moves ahead of the output register.
The registers grow by 34 flops a tile (2,056 to 2,090 at synthesis), against 544 for a multiplier reduction
level moved to edge 4, and the tile's placed cell area fell from 2,376 to 2,352 um2 on the same flow at
625 ps. The multipliers' edges met through synthesis and repair at 625 ps. At the top, hold repair before
extraction read the window registers' clock 45 ps late against the tree's mean at the fast corner, where
the routed tree has them 29 ps late, and padded the window ports' paths past their setup at 625 ps; hold
is now repaired once, by the top's ECO on the extracted wires.

Derivative with four coefficient macros
---------------------------------------

The derivative, ``cdeq_top128``, holds 128 banks, so that its fiber-length step is half the base's, and drops
into the base's place on the chip. It is the base top with another coefficient store. The tile is the same
database, and the ports, pin order and positions, outline, keep-out, bumps, grid, spine, modes, constraints,
latency and throughput are the base's, as are the units and their instance names. Its top module, LEF macro,
GDS top cell and Liberty cell are all named ``cdeq_top128``, so that both tops can stand in one library.
Software tells the two apart by register map revision 2 (Kahoolawe-CDEQ interface, Register map revision 2).
The command engine, loader, BIST, register port and store wrapper take the bank count and the number of
macros as parameters, and their defaults give the base's logic, so the base is unchanged in function.

Coefficient store
~~~~~~~~~~~~~~~~~

The store is four ``fakeram7_128x64`` macros behind one wrapper, at ``u_coef_ram.g_macro[k].u_ram`` for
k = 0 to 3. Macro k holds beat k of every bank at word b for bank b, that is taps 4k to 4k+3 in bank bits
[64k+63:64k]. A bank thus lies at one address in all four macros, and what macro k reads is exactly the beat
that the loader sends as beat k. Each macro reads synchronously, like the base's SRAM, and the loader still
needs no read register.

.. list-table::
   :header-rows: 1
   :widths: 10 30 34 26

   * - command
     - base, one 64 by 256 SRAM
     - derivative, four 128 by 64 macros
     - macros clocked
   * - WRITE
     - one 256-bit write at word BANK
     - all four macros written at word BANK on one edge, each with its 64 bits of the staging word
     - all four, once
   * - LOAD
     - four reads of word BANK, beat k taken from read k
     - read k goes to macro k alone, and beat k is its 64 bits
     - each macro once
   * - BIST
     - March C- over 64 words
     - March C- over 128 words, the four macros tested in parallel as one 256-bit word
     - all four, every cycle of the test

A BIST makes one store operation a cycle. Elements 0 and 5 take one operation a word and elements 1 to 4 two,
so each background takes 10 a word and the test 20 a word: 1,280 cycles over the base's 64 words and 2,560 over
the derivative's 128. The bounds on its duration and on BUSY after it, at each grade, are in Kahoolawe-CDEQ
interface, Register map revision 2. The
checkerboard is laid over the 256-bit word, and since 64k is even, every macro sees the same pattern at the
same word. When a read differs, BIST_FAIL names the lowest-numbered macro whose 64 bits differ.

Clock gates of the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

A fakeram7 clock pin draws 1.345 pJ on each edge in the kit's Liberty, enabled or not. That is 2.69 pJ a cycle,
4.0 mW at 1.5 GHz, and 4.2 mW with the macro's leakage of 0.13 mW, which the base's SRAM draws at the virus
although the virus reads it only on its LOADs. Four ungated macros would draw three such pins more than the
base, 12.1 mW, and would take the block over its 170.7 mW goal (Power of the derivative).

Each macro therefore has its own clock gate, a ``cdeq_clock_gate`` at ``u_coef_ram.g_macro[k].u_gate_ram``
with SE on ``scan_en``, enabled by exactly that macro's ``ce_in``. Layout sizes each of these gates up to an ICGx4, since a macro's
clock pin loads it with 25 fF, which gave the wrapper's ICGx1 an edge of 143 ps. Its clock pin toggles only in the cycles in
which the macro is accessed, so a LOAD clocks each macro once (see the table above). The gates stand in the
rows nearest their macros' clock pins. Release 1.2 tried such a gate ahead of the base's SRAM, and the tree
then reached the SRAM 164 ps late, so here every gated branch is balanced with the registers that launch the
macro's inputs and capture its outputs, and each macro is held to the bounds of Clocks of the coefficient
store. Since release 1.6 the base's SRAM has such a gate too (The base's store gate).

Floorplan of the store
~~~~~~~~~~~~~~~~~~~~~~

The four macros form a 2 by 2 cluster in the north-east corner of the east strip, above the spine, where the
base's SRAM stands. Macros 0 and 1 (south and north) make the west column and macros 2 and 3 the east column,
all placed R0. A macro has its 137 signal pins and its clock pin on the M4 edge of its west side, the clock
pin at the north end. So the west column's pins face west into the control pocket and the east column's face
a channel between the columns.

.. code-block:: text

             pocket column      west column     channel      east column
   tile 6 |  17.4 um of rows  | [macro 1] |  14 um, no rows  | [macro 3] | core's east edge
          |                   | [macro 0] |                  | [macro 2] |
          |  band between the cluster and the spine, 14.9 um of rows          |
   ===================================== spine =====================================

Rows stand back 2.16 um from every macro and from the tiles, and only pieces of rows at least 14 um wide are
kept (Floorplan). The figures follow from the kit's LEF, the east strip and that halo:

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - figure
     - derivation
     - value
   * - one macro
     - the kit's LEF
     - 16.72 by 21.6 um
   * - four macros
     - against the base's 33.25 by 46.8 um (1,556 um2)
     - 1,445 um2
   * - cluster
     - 16.72 + 14 + 16.72 across, 21.6 + 2.16 + 21.6 high
     - 47.4 by 45.4 um
   * - channel between the columns
     - 14 um less a halo on each side
     - 9.7 um clear, no rows
   * - east strip, north-east tile to the core's east edge
     - the base's floorplan
     - 69.2 um
   * - pocket column of rows
     - 69.2 - 2.16 (the tile's halo) - 2.16 - 47.4
     - 17.4 um
   * - cluster's south edge
     - north macros on the macros' 2.16 um grid below the core's north edge (y = 170.64 um), south ones
       2.16 um below them
     - y = 146.88 um
   * - band of rows between the spine and the cluster
     - 146.88 - 2.16 - 129.87
     - 14.9 um
   * - rows of 14 um on both sides of the west column
     - 2.16 + 14 + 2.16 + 16.72 + 2.16 + 14 + 2.16 + 16.72
     - 70.1 um, over the strip's 69.2

A channel with rows of its own does not fit, so the channel carries wires alone, and the cells that serve
the macros, their clock gates among them, stand in the pocket column and the band. The gates of macros 0 and 1
stand beside their clock pins in the pocket column. Those of macros 2 and 3, whose pins face the channel,
stand 23 to 47 um from them in the nearest rows of the band or the pocket column, and the macro clock
report covers the longer gated nets. A smaller halo on the macros' pin sides is allowed only where the
router's pin access is shown clean, and then these figures are derived again. No macro reaches the spine's
rows or the keep-out, so the east pins over the spine keep their layers and positions.

We chose R0 for both columns over MY and R0. With MY and R0 both pin edges would face the channel, and all of
the store's signal pins (292 inputs, 256 outputs and four clock pins) would have to be reached through
9.7 um of clear space that is closed at the north by the core's edge. With R0 and R0 half of them face the
pocket, where the engine, loader and BIST stand, and the west column's clock gates sit at their pins.

Clocks of the coefficient store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's clocks check counts registers alone, so the macros' clock arrivals are held by the project's clock
report. It takes each macro's clock-pin arrival against the mean arrival at the registers that launch its
inputs and capture its outputs, and calls the difference d (positive when the macro is late). The bounds on d
come from the kit's figures at the 1.6 GHz grade (clk at 625 ps), with 20 ps of setup and 8 ps of hold
uncertainty. The macro's access of 218 ps and its setup and hold of 50 ps each are taken with 10% either way,
as the constraints derate the macro's single typical view (access 240 ps late and 196 ps early, setup and
hold 55 ps). For the registers (SDFHx1) we take 80 ps of
clock-to-output and 30 ps of setup at SS, and 26 ps of clock-to-output and 5 ps of hold at FF with the early
derate.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - path
     - check
     - what the path gets
   * - read, macro to register
     - setup, SS
     - 625 - 20 - 240 - 30 - d = 335 - d ps of wire and logic
   * - read, macro to register
     - hold, FF
     - 196 + d - 8 - 5 = 183 + d ps of margin without any delay cell
   * - write, register to macro
     - hold, FF
     - needs 55 + 8 + d - 26 = 37 + d ps of wire, logic or delay cells
   * - write, register to macro
     - setup, SS
     - 625 - 20 - 55 - 80 + d = 470 + d ps of wire, logic and delay cells

Every ps of lateness therefore adds a ps of hold to each of the 73 inputs of a macro (292 in the store), and
it must come from delay cells, since the inputs are driven almost straight from registers. A delay cell is
about twice as slow at SS as at FF (HB4xp67: 28 ps at FF with the early derate, 55 ps at SS with the late one),
so the write path keeps 470 + d - 2 (37 + d) = 396 - d ps of wire and logic when the macro is later than
-37 ps, and 470 + d when it is earlier. Lateness also takes setup from the read path ps for ps. Earliness costs
the read path's hold and the write path's setup.

The write path is the one that binds. Its logic is mostly the select between the BIST and the engine,
fanning out to the store's 292 inputs, and the base's worst top path at 625 ps is of this kind (from
``u_bist.issue_enable`` to an SRAM data pin, 13 cells). We keep at least 355 ps of wire and logic for it, some
70% of a register-to-register stage's 500 ps (Speed grades), which holds from d = -115 to +41 ps. The read
path, a select or a compare of a few cells behind the macro, keeps 295 ps at d = +40 ps, and its hold needs
no delay cell down to d = -183 ps. The bounds are therefore -100 ps (early, with 15 ps in hand) and +40 ps
(late), in both modes at SS and FF. At the bounds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - d = -100 ps
     - d = +40 ps
   * - write path, wire and logic at SS
     - 370 ps
     - 356 ps
   * - write path, delay at FF on each input
     - none
     - 77 ps, about 2.7 HB4xp67
   * - read path, wire and logic at SS
     - 435 ps
     - 295 ps
   * - read path, hold margin at FF
     - 83 ps
     - 223 ps

At +40 ps the store's inputs would carry up to some 800 delay cells (292 times 77 ps over 28 ps), twice as
many as on time. That is why the late
bound is the tight one, and why a macro on time or somewhat early is best. The shift mode's hold checks are
those of the functional mode, and its 10 ns period leaves setup free, so the same bounds apply in it. The
1.5 GHz grade gives every setup figure 42 ps more.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The base's 64 by 256 SRAM (16 kbit) is counted at 3 mW. Shared by bits, each 128 by 64 macro
(8 kbit) counts 1.5 mW, 6 mW for the four, which is on the safe side for the drop in the corner. The virus
reads the store on each LOAD, at most one every 60 ns (about 90 clk cycles at 1.5 GHz), and each LOAD
clocks each macro once.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - at the virus
     - 1.5 GHz
     - 1.6 GHz
   * - release 1.4's block
     - 165.1 mW
     - 175.9 mW
   * - less its SRAM (3.0 mW counted, its clock pin and leakage)
     - -7.2 mW
     - -7.4 mW
   * - four macros counted by bits
     - +6.0 mW
     - +6.0 mW
   * - their leakage, 0.13 mW each
     - +0.5 mW
     - +0.5 mW
   * - their gated clock pins, 4 x 2.69 pJ every 60 ns
     - +0.2 mW
     - +0.2 mW
   * - derivative, estimate
     - 164.6 mW
     - 175.2 mW
   * - goal, unchanged
     - at most 170.7 mW
     - at most 182.0 mW
   * - derivative with four ungated clock pins
     - 180.6 mW
     - 192.2 mW

The top's drop limit is the locked 1.8%, and the IR budget of the two levels counts the derivative's top with
the tile's run of the same grade.

Speed grades and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is implemented at 625 ps like the base and signed off at both grades on one layout, each with
the tile's run of the same grade: ``signoff/cdeq_top128-eco.toml`` at 1.5 GHz and
``signoff/cdeq_top128-1600.toml`` at 1.6 GHz. Their limits are the top's, with the four macros at 1.5 mW each
and the same outline goal, and their power goals are the base's. Each grade's design file passes its period
to every bench run, as for the base.

Clock and hold recovery
-----------------------

Release 1.6 takes three costs out of the tops' clocking, on both tops at both grades. The tile, its database
and its figures, the ports, the outline, the grid, the constraints, the modes, latency, throughput and both
register maps are those of release 1.5.

The base's store gate
~~~~~~~~~~~~~~~~~~~~~

The base's SRAM sits behind a ``cdeq_clock_gate`` at ``u_coef_ram.u_gate_ram``, as each of the derivative's
macros does. Its enable is the SRAM's chip enable, so the SRAM's clock pin toggles only in the cycles that
read or write it, and ``scan_en`` forces it open. The SRAM holds its read data while it is not clocked, so the
cycle behaviour, the instance names and register map revision 1 are unchanged. We put the gate in after the
RTL freeze because of release 1.5's sign-off power: at the virus the base's SRAM clock pin drew 4.03 mW at
1.5 GHz, against 0.07 mW for the derivative's four gated macros.

The gate's enable is captured at the gate's clock pin, one gate delay ahead of the SRAM's. Timed on release
1.5's base, it keeps 174.8 ps of setup at 625 ps, so the enable comes straight from the engine's logic, with no
register of its own. Layout sizes the gate up to an ICGx4 and places it in the rows nearest the SRAM's clock
pin. The gate and the SRAM stay off the tree while it is built, and the gate then takes the input of the
nearest ungated clk leaf buffer.

A late SRAM gives its write data setup and takes it from the read path, and an early one does the opposite.
The base's own window for the SRAM's clock pin against its registers' mean is narrower than the general
bound of Clocks of the coefficient store, because its write path is longer (about 435 ps of wire and logic at
SS against the 355 ps that the general bound allows for):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - corner
     - window
     - what sets it
   * - SS
     - +2 to +25 ps
     - early: sign-off's worst path, the write data at +41.5 ps with the SRAM at +6.4 ps, keeps +36.5 ps at
       625 ps; late: the FF bound, at the 0.45 ps at FF that the gate moves for each ps at SS
   * - FF
     - -100 to +10 ps
     - late: the write data's hold, +22.1 ps with the SRAM at +1.1 ps, keeps the flow's 12 ps hold margin
       without delay cells

The derivation is timed on release 1.5's routed base in ``runs/base-store-gate-1.5.rst``. The clock report
gives the SRAM's offset at SS and FF in both modes, and the route check fails outside the window. Setup on the
base's store paths may fall from release 1.5's +41.5 ps to no less than +36.5 ps at 625 ps, and this is the one
loss of setup that the gate is allowed.

Hold before routing
~~~~~~~~~~~~~~~~~~~

Each top repairs hold before detailed routing for the kinds of endpoint whose estimate is accurate, and in the
ECO on the extracted wires for the rest. The clock stage repairs the store's inputs on placement estimates,
and the route stage repairs the window port registers, the scan hops and the rest of the endpoints on the
global routes. Both aim at the flow's hold margin of 12 ps and keep 55 ps of setup on every path that they
pad, one HB4xp67 at SS, so that the ECO can still add a delay cell there. The first flops of the chains
behind the ``scan_in`` ports wait for the ECO, which also finishes whatever the earlier repairs left short.

The split follows how well each kind's hold slack can be estimated before detailed routing. Timed on release
1.5's routed tops (``runs/hold-estimate-1.5.rst``), the estimates with the layer values of the platform put
the clock 17 to 25 ps late at the registers at FF, by different amounts at launch and capture, so they were
wrong in both directions. With the wires estimated from the extraction rules, the clock error falls to a few
ps. On the global routes the window port registers, the scan hops and the rest then came within 10 ps of
extraction on 98 to 100% of their endpoints, while the store's data pins were up to 7.3 ps optimistic and
the scan-in first flops, behind long port wires, 6 to 9 ps. On the placement's wires the store's inputs came
within 10 ps on 95% and more and never over 5.4 ps optimistic, and on release 1.6's own layouts, among the
endpoints under 60 ps of hold, on 98.5% and more and never over 4.9 ps optimistic. The window port
registers are the first registers behind ``win_valid``, ``win_i`` and ``win_q``.

A window port buffer whose wire to its register spans more than 10 um keeps its cell through the route stage's
repair. The repair otherwise makes port buffers into delay cells, and an HB1xp67 on such a wire turns the
estimate's error on the wire into delay. In release 1.8's base the global route lifted one 18 um port wire to
M7 through a stack of vias at each end, the estimate from the rules put 4.57 fF on it against 3.43 fF
extracted, and the register's hold slack came 7.1 ps optimistic. About 20 of each top's 370 window port
buffers drive wires that long.

The clock stage writes the store inputs that it repaired with their estimated slack after the repair, and the
route stage writes them beside its own endpoints, each with its extracted slack
(``5_route.hold_estimate.tsv``, with a stage column), and logs the share within 10 ps and the most optimistic
estimate by stage and kind. ``make hold-estimate`` judges the target below on every endpoint of the table.

Clock trees
~~~~~~~~~~~

In release 1.5 the derivative's tree reached its registers 32 ps later than the base's, and the balance put in
281 buffers against 129. The cause was the store's gates, which stood on the register tree as sinks in the
north-east corner and moved the tree's first branch onto one 144 um wire from the root
(``runs/clock-tree-groups-1.5.rst``). The base's new gate did the same to the base. Both tops now keep
their store gates off the tree while it is built, and each gate then takes the input of the ungated leaf
buffer nearest to it.

Every other clock gate whose registers all lie in one placement region is moved to the centre of those
registers once placement for timing has run, and legal placement puts it in the free rows beside the region.
Placed near their enables, the gates stood in the gaps between the regions, up to 167 um from their
registers, and the tree builder taps a gate where it stands, so that the tree ran out to a gate and back. In
release 1.8's derivative the branch to the control region's leaves ran east to x = 281 um, back west to an
output column's gate at x = 219 um and east again, and those leaves, 332 ps late at the clock stage, set the
balance's target for every other group (``runs/clock-hold-1.9.rst``).

Two more changes keep the tree shallow. The tree builder's skew bound at a top is 33 ps, the figure that the
builder itself asks for once it has kept back its reserve for routing. At 15 ps it met the bound with chains
of fanout-one buffers ahead of whole columns of registers, and the balance then had to bring every group up to
them. The balance brings the groups within 8 ps of the latest afterwards, and a buffer goes ahead of the
highest tree cell whose groups are all early by at least its delay, so that groups that are early together
share one.

Each store gate is then aimed at the slow corner on the placement's wires: one that is late of its aim moves
one level up the tree, and one that is early gets a balance buffer ahead of it, a BUFx4f (17 ps) or a BUFx2
(22 ps), whichever brings it nearer the aim's centre. Every ps that a macro comes late costs hold on each of
its inputs, so both tops aim at the early part of what their bounds allow. The base aims at +8 to +18 ps, and
the routed wires put the SRAM about 5 ps earlier, still inside its window of +2 to +25 ps. Its 256
write-data inputs come from registers that are clocked ahead of the mean of the SRAM's registers: aimed at
the whole window, the SRAM stood at +22.6 ps, 31 ps after those registers at FF, and 553 hold cells
reached its write data. The derivative aims at -20 to 0 ps, since a macro on time or somewhat early is best
for its 73 inputs (Clocks of the coefficient store).

The earlier tree leaves less time to ``scan_en``, whose paths to the scan flops are bounded by one clock
period against each flop's clock. Setup repair in the clock stage then makes much of the ``scan_en`` tree SLVT,
and power recovery leaves it so once the worst path ends near the margin. The clock stage therefore returns
each SLVT buffer that keeps 40 ps of setup slack, with a slew of at most 100 ps, to LVT.

Targets of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

These are the release's own targets. The locked limits and goals still bind.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - target, each top at each grade unless named
     - bound
     - where it is measured
   * - base's SRAM clock pin at the virus
     - at most 0.2 mW
     - sign-off power, the SRAM's clock pin
   * - base's SRAM clock pin against its registers
     - the base's window above
     - flow clock report, route check
   * - power at the virus, base
     - 161.5 mW (1.5 GHz), 172.0 mW (1.6 GHz)
     - sign-off power
   * - power at the virus, derivative
     - 165.7 mW (1.5 GHz), 176.4 mW (1.6 GHz)
     - sign-off power
   * - setup
     - at most 5 ps below release 1.5 (base +78.2 and +36.5 ps, derivative +67.1 and +25.4 ps)
     - sign-off timing
   * - hold, both modes
     - at least +9.6 ps
     - sign-off timing
   * - hold cells placed before detailed routing
     - at least three quarters
     - ``make hold-cells``: the route stage's netlist against the final one
   * - hold cells in the final netlist, the ECO's drivers included
     - no more than release 1.5's final netlists counted alike (base 2,189, derivative 1,977)
     - ``make hold-cells``
   * - estimated hold slack, endpoints repaired before routing (clock and route stages)
     - within 10 ps of extraction on 95%, never more than 5 ps optimistic
     - ``make hold-estimate-TOP`` on the routed database
   * - registers' mean clock arrival at SS
     - at most 300 ps
     - flow clock report, route stage (``make route-check-TOP``)
   * - clock balance buffers
     - at most 180
     - clock stage log
   * - routed SLVT share
     - at most 4%
     - route stage summary
   * - derivative's clock-tree buffer power
     - no more than the base's
     - sign-off power by units (``make clock-power``)
   * - router violations and global-route overflow
     - none
     - route stage

A hold cell is any cell that a hold repair puts in: the delay cells and buffers of the clock stage's, the
route stage's and the ECO's hold repairs, the buffers of the hold step that setup repair runs on its own, and
the ECO's drivers of hold cells on long wires. All of them are counted in the final netlist, and release 1.5's
bound is its final netlists (commit db9311a, rebuilt) counted the same way.

Power virus and glitches
------------------------

The block's static drop is signed off at the power of the bench's virus, so the virus must be the strongest
stimulus that a user can legally apply. A user can apply any samples at the window port, any bank that the
register port can write, and commands as fast as the register port accepts them. Release 1.7 replaces the
virus of releases 1.0 to 1.6, estimates the tile's glitch power beside it, and signs off the drop at both
levels, both tops and both grades against it. The RTL, ports, outline, bumps, keep-out, constraints, modes,
latency and register maps are those of release 1.6.

Release 1.6's virus
~~~~~~~~~~~~~~~~~~~

The old virus (now ``+test=virus16``) drives independent, uniformly random full-range windows against a bank
whose taps alternate between 127+j127 and -127-j127, and loads and swaps that bank back to back. Each window
bit is then a fair coin drawn anew every cycle, so it changes in half the cycles, which is what any busy
traffic does. The datapath follows, with the multipliers' nets toggling in 42% of the cycles and the sample,
carry-save and output registers in 40 to 50%. That is a typical load, not the worst one. Traffic with the
dispersion bank drew 97.9% of it in the tile.

The inverting stream
~~~~~~~~~~~~~~~~~~~~

The multiplier Booth-recodes the sample. The bitwise inverse of a sample x is -x-1, and a Booth digit above the
lowest one reads three bits that all invert, so the digit changes sign and keeps its size. Its partial-product
row then inverts in every bit whatever the coefficient is, and the 3:2 levels that add three inverted rows
invert too. The window stays consistent with a delay line when every sample is the bitwise inverse of the
sample eight before it. Every window position then inverts in each cycle, since the window moves by eight
samples a cycle, and the window's 15 older samples are the previous cycle's newest. The bench draws eight
free samples for the first window and the other 15 follow from them.

The stream has a trap. Taps k and k+8 see x and -x-(1+j) in the same cycle. With equal taps eight apart, as
the old virus's bank has, each pair adds up to the constant -h(1+j), so every lane's output stands still, and
so do the rounding, the tile's output registers and the output spine. The virus's bank therefore has taps
eight apart of opposite sign. Then each pair adds h(2x+1+j), which changes sign every cycle, and every output
alternates between y and -y. No output may sit in saturation, because a saturated output stands still and
hides the arithmetic from the check. The bench draws the free samples again, one at a time, until no output
of either phase can reach 511 or -512, and fails on any output at a rail in the measured window. The virus's
outputs are checked against the bench's scoreboard, which is checked against the reference model on every
case bank.

The bank and the samples' low bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lowest Booth digit reads the sample's two low bits and a 0 below them, so it does not simply change sign.
Its row and the carry-in row hold the only bits of a tap that the inverting stream leaves to the coefficient.
``flow/checks/virus_taps.py`` models a tap's rows, 3:2 levels and carry-save registers bit for bit and counts
the bits that change from a sample pair to its inverse, for all 65,536 coefficients and their negatives.
In that model full-scale taps toggle fewer bits than some small ones. The most bits change with -7+j24 and its negative 7-j24 when the
samples' low bits are 01 and 10, which makes the lowest digit +1 and -2 in turn (830 bits of a pair, against
745 for a full-scale bank). The virus therefore loads -7+j24 on taps 0 to 7 and 7-j24 on taps 8 to 15, and its
free samples have low bits 01.

Candidates
~~~~~~~~~~

Each candidate ran on release 1.6's routed tile in the top bench at 1.5 GHz, with LOAD and SWAP back to back,
and its power came from the project's power script at TT over a window as long as sign-off's, 2,080 ns
(``make virus-candidates-tile``). The table gives the tile's power, which the candidates' record splits by
unit with each unit's toggle rate.

.. list-table::
   :header-rows: 1
   :widths: 8 62 15 15

   * - name
     - window stream and bank
     - tile mW
     - against (a)
   * - a
     - release 1.6's virus: random windows, taps alternating 127+j127 and -127-j127
     - 16.913
     - +0.0%
   * - b
     - inverting, random taps 0 to 7 and their negatives
     - 20.213
     - +19.5%
   * - b2
     - as b, with its bitwise inverse loaded in turn
     - 20.161
     - +19.2%
   * - c1
     - inverting, 127+j127 and -127-j127 alternating, negatives eight apart
     - 20.367
     - +20.4%
   * - c2
     - inverting, 0x55 and 0xAA patterns, negatives eight apart
     - 20.004
     - +18.3%
   * - c3
     - inverting, -128+j127 and 127-j128, negatives eight apart
     - 20.145
     - +19.1%
   * - c3b
     - as c3, with its bitwise inverse loaded in turn
     - 20.096
     - +18.8%
   * - c4
     - inverting, j32 and -j32
     - 20.443
     - +20.9%
   * - c5
     - inverting, 31 and -31
     - 20.792
     - +22.9%
   * - c6
     - inverting, 1 and -1
     - 20.402
     - +20.6%
   * - c7
     - inverting, low bits 01 and 10, -7+j24 and 7-j24
     - 21.075
     - +24.6%
   * - c7b
     - as c7, a BIST after every four LOAD and SWAP pairs
     - 21.069
     - +24.6%
   * - c7c
     - as c7, a BIST after every two pairs
     - 21.065
     - +24.5%
   * - c7d
     - as c7, a BIST after every pair (the virus)
     - 21.067
     - +24.6%
   * - c8
     - as c7 with random low bits
     - 20.292
     - +20.0%
   * - c9
     - as c1 with low bits 01 and 10
     - 20.563
     - +21.6%
   * - d1
     - high four bits inverting, low four random, taps of b
     - 18.501
     - +9.4%
   * - d2
     - high six bits inverting, low two random, taps of b
     - 19.146
     - +13.2%
   * - d3
     - random windows, taps of b
     - outputs at the rails
     - 
   * - e1
     - as b, a BIST after every four pairs
     - 20.206
     - +19.5%
   * - e2
     - as b2, a BIST after every four pairs
     - 20.176
     - +19.3%

Every inverting candidate draws about a fifth more than the old virus, because the sample registers, the
port buffers and the Booth rows above the lowest toggle in every cycle. Two alternating banks (b2, c3b) and a
BIST beside the data (e1, e2) draw no more in the tile, because the tile holds no BIST and its coefficient
registers are few against the datapath, and a BIST stops the LOADs and SWAPs for its 92 ``reg_clk`` cycles.
The mixtures (d1, d2) draw less, by the share of sample bits that stay random, and random windows with a bank
of opposite pairs (d3) drive most outputs into saturation, so that stimulus is not a legal virus here. The
candidates from the multiplier's model lead, and c7 leads them.

The two strongest families then ran on both tops, where the store macros count with the fixed power that
sign-off adds to theirs (``make virus-candidates-TOP``, on release 1.6's base and release 1.7's derivative). There a BIST beside the data draws more than the LOADs and SWAPs that it
stops, because the BIST's address and data registers and the store's gated clock switch in every cycle of
it, and a BIST after every pair draws the most.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - candidate, 1.5 GHz, TT
     - base mW
     - derivative mW
   * - a, release 1.6's virus
     - 160.2
     - 163.5
   * - c5
     - 204.5
     - 207.7
   * - c7
     - 206.6
     - 209.8
   * - c7b, a BIST after every four pairs
     - 209.0
     - 221.5
   * - c7d, a BIST after every pair (the virus)
     - 210.4
     - 224.0

The virus is therefore c7d: the inverting stream with the free samples' low bits 01, the bank -7+j24 and
7-j24, and a LOAD, a SWAP, a BIST and a WRITE of the bank again, back to back. The WRITE is needed because a
BIST overwrites every bank, and a LOAD of the checkerboard word it leaves would load equal taps eight apart.
In the tile c7d draws 0.008 mW (0.04%) less than c7, because the BISTs leave fewer LOADs in the window, and
that difference is within the window-to-window spread of the candidates with a BIST. In the tile the
multipliers' nets toggle in 56% of the cycles (42% under the old virus), the sample registers in 100% (50%),
the output registers and the output spine in 85% (50%). Release 1.6's virus stays as ``+test=virus16``.

Glitches
~~~~~~~~

Sign-off counts activity from a run without cell delays, so glitches are counted nowhere. ``make
glitch-estimate`` runs the top bench twice over the same window of the virus, once with the routed tile's
SDF at the typical corner on ``u_tile0`` and once without delays, and puts both windows through the power
script. The SDF comes from the tile's extracted parasitics. The simulator applies every cell delay and
every wire delay of the SDF and no timing check, and the other tiles and the top's own cells stay at zero
delay. Over 1,994 cycles of the virus the tile draws 24.03 mW timed against 21.07 mW without delays, a
ratio of 1.140 (release 1.6's virus gave 1.172). The multipliers (1.25) and the adder tree (1.26) hold nearly all of it, and
the registers' outputs carry no glitch.

Static drop at the virus
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drops at the virus, after the ECOs, are 0.354% and 0.378% in the tile at 1.5 and 1.6 GHz
(bar 0.5%), 1.426% and 1.521% in the base (bar 1.8%), and 1.700% and 1.767% in the derivative. The tile and
the base needed no change of grid. Their worst points stay where release 1.6 had them, a port buffer in the
tile and u_tile1's feed point in the base, each about a quarter higher with the tile's power.

The derivative's worst point moved to its store. The virus's BISTs clock all four macros in every BIST cycle,
so each macro draws about 2.7 mW by its Liberty model on top of the 1.5 mW that sign-off adds, and sign-off
feeds each macro at one point near its centre. Before its ECO the derivative reads 2.247% and 2.335% at macro
3's feed point (15.7 and 16.3 mV), the north-east macro, farthest from the VDD bumps, against 10.0 mV at the
worst tile. The cells beside the other macros stand 3 to 6 mV above their macros' feed points, so a third to a half of
the drop lay between the feed point and the grid around the macro. The derivative's IR ECO therefore adds straps over the store
(``flow/cdeq_top128/eco_store.tcl``): three M5 straps between each two of the macro grid's, three M6 straps
between each two of the core's over each macro, and three M7 straps between each two over the cluster, each
a quarter of the gap from its neighbours, with the grid's vias at every crossing of the same net, down to
the macros' M4 pins. On release 1.7's layout straps at half the gap on M5 and M6 gave 2.075%, with M7 added
1.939%, and the quarter pitch 1.708% (``runs/virus-1.7.rst``); on release 1.10's layout the quarter pitch gives
1.700% and 1.767%. The outline, bumps and keep-out are unchanged, 292 signal nets are routed again around the
store's straps, and sign-off timing holds.

M6 term and budget
~~~~~~~~~~~~~~~~~~

The drop along a tile's M6 straps between the top's M7 vias scales with the tile's power density. At
release 1.7's virus the tile draws 21.24 mW on 3,310.5 um2 of core, 6.42 W/mm2, or 9.17 uA for each um2 at
0.7 V. The northmost VDD strap gathers a band of 6.21 um, so it carries 56.9 uA for each um of its length at
1.319 ohm a um, and the drop at its end, 4.312 um past its last via, is 56.9 uA x 1.319 ohm/um x
4.312^2 um2 / 2 = 0.70 mV, 0.100% of 0.7 V. At 1.6 GHz (22.66 mW) it is 0.106%. With the glitch ratio of
1.140 on the tile's current it is 0.114% and 0.121%. ``make ir-budget`` scales release 1.3's 0.080% at
16.89 mW by the tile's power, which gives 0.101% and 0.107%, a little above the derivation. The term is now
above the 0.1% that the split gave it, which the total still covers. Its lever would be the pitch of the
top's M7 straps over the tiles.

``make ir-budget`` adds both levels' worst rails and the M6 term, with sign-off's power (the requirement,
3% at 1.25 times the virus) and with the tiles' current raised by the glitch ratio (this release's own
target, also 3%). With glitches the tile's drop and its M6 term scale by the ratio, and the top's drop by the
share of the block's current that the eight tiles add with it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - at 1.25 times the virus (% of 0.7 V)
     - base 1.5 GHz
     - base 1.6 GHz
     - derivative 1.5 GHz
     - derivative 1.6 GHz
   * - sign-off's power
     - 2.35
     - 2.51
     - 2.69
     - 2.82
   * - tiles' current times 1.140
     - 2.63
     - 2.81
     - 3.00
     - 3.13

Goals
~~~~~

Each ECO and 1.6 GHz configuration's ``ir_drop_pct`` goal is its routed start at the virus, rounded up to
0.01%: 0.61% and 0.65% in the tile (the locked 0.5% binds below), 1.44% and 1.54% in the base, 2.25% and 2.34%
in the derivative (the locked 1.8% binds below), from release 1.10's starts. The ``power_mw`` goals are each
level's figure at the virus on release 1.7's layouts plus at most 2%; the figures in the table are those.
Release 1.10's tops draw 212.1 and 226.0 mW (base) and 225.3 and 239.8 mW (derivative).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - 1.5 GHz figure
     - goal
     - 1.6 GHz figure
     - goal
   * - tile
     - 21.24 mW
     - 21.6 mW
     - 22.66 mW
     - 23.1 mW
   * - base
     - 212.9 mW
     - 217.1 mW
     - 226.8 mW
     - 231.3 mW
   * - derivative
     - 226.7 mW
     - 231.2 mW
     - 241.3 mW
     - 246.1 mW

``make power-compare`` holds release 1.6's virus to release 1.6's goals (tile 17.4 and 18.55 mW, block
170.7 and 182.0 mW), so that the design's own power cannot drift unseen behind the stronger workload, and
checks that the virus draws the most of the virus, release 1.6's virus, traffic with the dispersion bank and
the +119/-119 bank.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a fix found after the base layers are fixed
can be made in metal alone. The spares go in after the first global placement, in clusters, and stay where
they are put: every spare is placed legally and locked, gates and tie cells are don't-touch so that no
repair resizes or removes them, and each cluster's tie cell holds every spare input low. Outputs are open.
All spares are LVT, the main flavour, so they do not add to the SLVT share.

A cluster holds the gate mix below once (normal) or twice (large), with two or four scan flops and one tie
cell. The kit has no two-input mux, so a mux is built from AO22 and an inverter of the cluster. The kit's scan
flops have no reset pin and the design's registers reset synchronously, so a register with reset is a spare
flop with a spare AND2 ahead of its D.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - cell
     - normal
     - large
     - builds
   * - INVx1
     - 3
     - 6
     - inverters, mux selects
   * - BUFx2
     - 2
     - 4
     - buffers, delay
   * - NAND2x1, NOR2x1
     - 2 each
     - 4 each
     - any function
   * - AND2x2, OR2x2
     - 1 each
     - 2 each
     - synchronous reset and enables
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - 2 each
     - compound gates
   * - XOR2x1, XNOR2x1
     - 1 each
     - 2 each
     - compares, parity
   * - AO22x1
     - 1
     - 2
     - two-input mux with an inverter
   * - SDFHx1 (scan flop)
     - 2
     - 4
     - registers
   * - TIELOx1
     - 1
     - 1
     - holds the spare inputs low

The clusters stand on a regular grid over the core, with large ones at the logic most likely to change:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - level
     - regular clusters
     - large clusters
   * - tile
     - 9, on a 20 um grid
     - coefficient control (the bank's write, swap, beat and data registers), output stage (rounding and
       ``out_valid`` registers)
   * - top
     - 7, on a 60 um grid where rows are free of tiles and the coefficient store (the spine and the pocket)
     - register port (flops on ``reg_clk``), command engine, loader, BIST (flops on ``clk``)

Each large cluster is centred on its unit's registers. The tile holds 271 spares (11 clusters, 26 flops)
and the top 311 (11 clusters, 30 flops). The size figures below count them apart from logic.

A spare flop has D on its tie, SE on ``scan_en`` and SI on the scan chain of its domain, which stitching
orders by location like every other flop, and it is clocked from the ungated tree of its domain. In the tile
the flops are sinks of the tree as it is built. At the top they are hung on the nearest ungated leaf of
their clock once the tree stands: taken as sinks, the 30 flops scattered over the spine and the pocket
doubled the spread of the ``clk`` tree (80.8 ps against 41.9 ps after the tree), and the output registers
then missed setup by 28 ps after routing. An ECO that uses a spare flop connects only its D and its output,
so neither a chain nor the clock tree changes. Its Q stays on the chain, so the register is shifted like
any other and its scan test needs no change.

A metal-only change rewires spares and routes the nets whose pins change. No base cell is added, removed,
moved or resized, and fillers stay. Kahoolawe-CDEQ integration notes, Spare cells and metal-only changes,
gives the procedure and its checks.

Sizing
------

The plan estimated 36,000 placed cells a tile at 16 taps (about 2,000 a tap and 4,000 fixed) and 20,000
for the top's own logic, 308,000 in all. ``TAPS`` may be set from 8 to 16 and is planned at 16, its maximum.

The first synthesis gave 15,285 cells for the tile and 6,656 for the top's own logic, and placement gave
16,101 and 12,399 (the top's figure includes its port, hold and repair buffers). The block therefore comes
to about 141,000 placed cells at 16 taps, 46% of the plan's estimate. The multipliers are smaller than the
estimate assumed (a radix-4 Booth multiplier of 8 by 8 bits with carry-save output takes about 150 cells).
``TAPS`` is already at its maximum, so it stays at 16 and the planned size is corrected to about 141,000
placed cells. No logic is added to reach the earlier figure. After clock trees, hold repair and routing
the tile has 17,874 cells and the top 16,288, so the routed block holds 159,280 after the IR ECOs, which
move one cell and add none. The counts and their runs are in runs/.

Release 1.1 adds spare cells to both levels' base layers, counted apart from logic. The spared tile routes
to 18,547 cells, of which 271 are spares, and the spared top to 16,921 after its ECO, of which 311 are
spares and 127 hold buffers of the ECO. The logic alone is then 18,276 cells a tile and 16,610 at the top,
162,818 in the block, and with spares 165,297 (``runs/spares-base.rst``). Revision 1 of the register port
uses 13 of the top's spares and adds no cell.

Release 1.2's tile has no product registers and synthesizes to 14,226 cells. After routing and the ECOs the
tile has 16,966 cells and the top 16,432, spares included, so the block holds 152,160 (flow reports of
6_eco, built from commit c9e75bf). On release 1.3's outline the same netlist routes to 17,019 cells a tile and
16,944 at the top, spares included, 153,096 in the block (flow reports of 6_eco, built from commit 2b4d48c).
Release 1.4's tile, with its split tree sums, synthesizes to 13,970 cells (2,090 registers) and, implemented
at 625 ps, routes to 16,352 cells a tile and 17,025 at the top, spares and the top's 2,119 hold buffers
included, 147,841 in the block (flow reports of 6_eco, built from commit 075ca87).

RTL freeze
----------

The RTL was frozen at commit 93add60, after the bench, equivalence, coverage and mutant runs had passed on
it at both levels. A later change to the RTL needs a reason from a report, a review or a failing test.

Release 1.1 changes the register port alone, for chip integration's change request to the register map
(ID revision 1 and STATUS.SWAP_DONE, Clocks, resets and crossings). The revision is
``rtl/rev1/cdeq_reg_port.sv``, frozen at commit 7517f97 after the bench (16 runs), coverage and mutant runs
had passed on it. The base layers of both levels keep the release 1.0 RTL in ``rtl/``, and the revision
reaches the top's layout as a metal-only ECO on spare cells (Spare cells).

Release 1.2 is a respin for power. It takes register port revision 1 into ``rtl/`` and changes the tile's
datapath so that the multipliers' carry-save pairs go straight into the adder tree (Pipeline and latency),
with the latency unchanged. The RTL was frozen at commit f8ec769 after the bench (16 runs through the top and
3 of the tile's own), coverage and mutant runs of both levels' record runs had passed on it.

Release 1.4 adds the 1.6 GHz grade (Speed grades). It changes the tile's adder tree and rounding so that
neither tree sum is resolved in its own stage, for the worst paths of release 1.3's tile at 625 ps, with the
latency unchanged. The RTL was frozen at commit b1136f0, after the equivalence check of the 625 ps netlist
against it, the locked bench at both periods and the mutant and coverage runs had passed on it.

Release 1.5 adds the derivative ``cdeq_top128`` (Derivative with four coefficient macros). The shared
top-level units take the bank count, the number of macros and the map revision as parameters (commit
bb6b9a6), the derivative's top and store wrapper come in commit 8be9728, and the tile's RTL does not change.
The RTL was frozen at commit 8be9728, after the base's netlist had been proved equal to release 1.4's RTL and
the derivative's bench (twelve runs at each grade), mutant and coverage runs had passed on it.

Release 1.6 changes the base's store wrapper alone, for release 1.5's sign-off power (The base's store gate):
the SRAM's clock passes a ``cdeq_clock_gate`` opened by the chip enable (commit be3e42d). The derivative's and
the tile's RTL do not change. The RTL was frozen at commit be3e42d, after the base's netlist had been proved
equal to it and its bench (sixteen runs), mutant (30 of 30, 20 of 20) and coverage runs (100% of lines, 99.07%
of branches) had passed on it.
