Kahoolawe-CDEQ interface
========================

Kahoolawe-CDEQ sees three interfaces: the window from the DSP's delay line, the equalized samples, and a
slow register port. This page gives what is seen at each port and register, precisely enough to verify the
block from it. The function and the pipeline are in the specification (Kahoolawe-CDEQ specification).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - datapath, SRAM and command clock, 1.5 GHz (666.7 ps)
   * - ``rst_n``
     - in
     - async
     - active-low reset of the ``clk`` domain
   * - ``reg_clk``
     - in
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - async
     - active-low reset of the ``reg_clk`` domain
   * - ``win_valid``
     - in
     - clk
     - the window on ``win_i`` and ``win_q`` is valid
   * - ``win_i[183:0]``, ``win_q[183:0]``
     - in
     - clk
     - 23 samples, sample k (0 oldest, 22 newest) at bits ``[8k+7:8k]``
   * - ``out_valid``
     - out
     - clk
     - ``out_i`` and ``out_q`` carry the lanes of one window
   * - ``out_i[79:0]``, ``out_q[79:0]``
     - out
     - clk
     - lane j (0 to 7) at bits ``[10j+9:10j]``, which belongs to window sample 15+j
   * - ``reg_req``
     - in
     - reg_clk
     - transfer request
   * - ``reg_write``
     - in
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - reg_clk
     - byte address of a 32-bit register
   * - ``reg_wdata[31:0]``
     - in
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - reg_clk
     - transfer acknowledge, high for exactly one cycle
   * - ``reg_rdata[31:0]``
     - out
     - reg_clk
     - read data, valid while ``reg_ack`` is high (0 for a write)
   * - ``scan_en``
     - in
     - both
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - both
     - bypasses the reset synchronizers for scan test; 0 in functional operation
   * - ``scan_in[36:0]``, ``scan_out[36:0]``
     - in, out
     - by chain
     - scan chains 0 to 31 belong to the tiles (lane k owns chains 4k to 4k+3), 32 to 35 to the top's
       ``clk`` domain, 36 to the ``reg_clk`` domain

Samples and coefficients are signed two's complement. All inputs of one clock are sampled on its rising
edge.

Window and samples out
----------------------

Every ``clk`` cycle in which ``win_valid`` is high delivers one window. Exactly 10 cycles later
``out_valid`` is high for one cycle and ``out_i`` and ``out_q`` carry that window's eight lanes. A cycle
with ``win_valid`` low produces a cycle with ``out_valid`` low 10 cycles later. There is no backpressure,
so the block takes a new window every cycle and delivers 8 samples every cycle (12 GS/s).

While ``out_valid`` is low, ``out_i`` and ``out_q`` hold the lanes last presented with ``out_valid``
high. Before the first valid window after power-up they are undefined.

The latency of 10 cycles is fixed, equal for all lanes and independent of the coefficients. A window is
taken only when the ``clk`` domain is out of reset (see Resets).

Register port protocol
----------------------

A transfer starts when ``reg_req`` is sampled high, with ``reg_write``, ``reg_addr`` and ``reg_wdata`` valid.
These stay valid and ``reg_req`` stays high until ``reg_ack`` has been high for one ``reg_clk`` cycle.
``reg_rdata`` is valid in that cycle. A transfer is performed on the edge at which ``reg_ack`` rises: a write
acts on that edge, and a read's ``reg_rdata`` carries the register as it stood before it. The master then
lowers ``reg_req`` for at least one cycle before the next transfer, because a transfer starts only on a
request that was sampled low after the previous acknowledge.

When the port is out of reset, ``reg_ack`` rises at the edge after the one at which the request was first
sampled high, so every transfer takes exactly two ``reg_clk`` edges. This holds for every address, and a
COMMAND write is acknowledged at once, whether it is accepted or refused. The command then runs on its own
and software follows it through STATUS.

A request that is raised while the port is in reset waits, and is acknowledged as above once the port leaves
reset. A transfer that the port's reset cuts before its acknowledge has no effect, and its request, still
high, is served in the same way. Either is acknowledged while the status refresh runs (Resets), so a write to
BANK, STAGEk or COMMAND is then refused.

Example, a read of STATUS::

    reg_clk edge   1    2    3    4    5
    reg_req        1    1    1    0    1     (next transfer)
    reg_ack        0    1    0    0    0
    reg_rdata           STATUS

Register map
------------

Addresses are byte addresses of 32-bit registers. An address that is not listed, including one with
``reg_addr[1:0]`` not 0, reads 0 and ignores writes, with a normal acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 14 52

   * - address
     - name
     - access
     - reset value
     - contents
   * - 0x0000
     - ID
     - R
     - 0xCDE1_0810
     - [31:20] 0xCDE, [19:16] revision (1), [15:8] lanes (8), [7:0] taps (16)
   * - 0x0004
     - STATUS
     - R, W1C
     - see below
     - command and BIST status
   * - 0x0008
     - COMMAND
     - W
     - reads 0
     - [2:0] command code, [31:3] ignored; a write starts the command
   * - 0x000C
     - BANK
     - RW
     - none
     - [5:0] bank used by WRITE and LOAD; [31:6] read 0
   * - 0x0010
     - BIST_FAIL
     - R
     - 0
     - first BIST failure: [5:0] word, [10:8] March element, [12] background
   * - 0x0020 + 4k
     - STAGEk (k = 0 to 7)
     - RW
     - none
     - staging word bits [32k+31:32k]

This is revision 1 of the register map, which the base top, ``cdeq_top``, ships from release 1.1 on. The derivative, ``cdeq_top128``, has revision 2 (Register map revision 2). Revision 0, that of release 1.0,
reads ID as 0xCDE0_0810 and STATUS bit 5 as 0, and has no SWAP_DONE; every other register and bit is the
same in both.

Writes to ID and BIST_FAIL are ignored and acknowledged. BANK and the staging word have no reset. They keep
their contents through ``reg_rst_n`` and are undefined after power-up until written.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - bits
     - field
     - after reset
     - meaning
   * - 0
     - BUSY
     - 1
     - a command or the status refresh is in progress
   * - 1
     - REFUSED
     - 0
     - sticky; set by a refused write, cleared by writing 1 to this bit
   * - 2
     - IN_RESET
     - live
     - reads 1 while the ``clk`` domain is in reset, as seen through a synchronizer; in the 3 ``reg_clk``
       cycles after ``rst_n`` falls and the 4 after it rises it may read either value
   * - 3
     - BIST_DONE
     - refreshed
     - a BIST has completed, and no ``rst_n`` without a pending request has come since
   * - 4
     - BIST_PASS
     - refreshed
     - that BIST found no fault
   * - 5
     - SWAP_DONE
     - 0
     - sticky; set when an accepted SWAP completes, cleared by writing 1 to this bit (revision 1)
   * - [13:8]
     - ACTIVE_BANK
     - refreshed
     - bank in every tile's active coefficients
   * - [21:16]
     - SHADOW_BANK
     - refreshed
     - bank last loaded whole into every tile's shadow coefficients

Other bits read 0. Writing STATUS changes only REFUSED and SWAP_DONE, and is never refused. A bit
written 0 is left as it is. BIST_DONE, BIST_PASS,
ACTIVE_BANK, SHADOW_BANK and BIST_FAIL are a copy of the ``clk`` domain's status word, taken when a
command or the refresh completes. When BUSY reads 0 after a command, they show that command's outcome.
ACTIVE_BANK and SHADOW_BANK are undefined after power-up until the first LOAD and SWAP.

SWAP_DONE is set in the ``reg_clk`` cycle in which the completion of an accepted SWAP updates STATUS, that is
on the edge that copies ACTIVE_BANK from that SWAP's reply, before BUSY clears, so software that reads
BUSY as 0 after the SWAP reads SWAP_DONE as 1 in the same word. Nothing else sets it: not a refused
SWAP (one written while BUSY, while IN_RESET reads 1, or during the refresh), not a WRITE, LOAD or BIST, and
not the status refresh after ``reg_rst_n``. Writing 1 to bit 5 clears it; a completion and a clearing write
in the same cycle leave it set. ``reg_rst_n`` clears it. ``rst_n`` leaves it as it is, as it leaves REFUSED:
a SWAP that ``rst_n`` cuts before its acknowledge runs again in full after the reset (Resets) and sets
SWAP_DONE when it completes. A SWAP whose request ``reg_rst_n`` cuts is lost, or completes as the answer to
the refresh, and does not set it.

Commands
--------

Software writes BANK and the staging word first, then writes the code to COMMAND.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - code
     - command
     - effect
   * - 1
     - WRITE
     - the staging word is written to bank BANK of the coefficient SRAM
   * - 2
     - LOAD
     - bank BANK is read and sent in four beats to every tile's shadow coefficients; SHADOW_BANK becomes
       BANK when the last beat is in place
   * - 3
     - SWAP
     - every tile's active coefficients take its shadow coefficients on the same ``clk`` edge, and
       ACTIVE_BANK takes SHADOW_BANK on that edge
   * - 4
     - BIST
     - March C- over all 64 words, first with solid and then with checkerboard data; sets BIST_DONE,
       BIST_PASS and BIST_FAIL. It overwrites every bank.
   * - 0, 5 to 7
     - none
     - refused

A bank is one 256-bit word with tap t in bits ``[16t+15:16t]``, I in the low byte and Q in the high byte.
The datapath keeps filtering with its active coefficients through every command. A SWAP changes the
coefficients between two output cycles, so each output cycle is computed wholly with one bank and all
lanes change in the same cycle. A SWAP copies, so a second SWAP without a LOAD changes nothing.

Command durations, in ``clk`` cycles from the start in the ``clk`` domain to the acknowledge there, are at
most 8 for WRITE, 16 for LOAD, 8 for SWAP and 1,320 for BIST. With the handshake, BUSY stays high for at most
6 ``reg_clk`` cycles after a WRITE, LOAD or SWAP is accepted and at most 92 after a BIST, counted from the
edge that acknowledges the COMMAND write, so a read acknowledged 7 or more edges after it (93 after a BIST)
reads BUSY 0.

BIST
~~~~

The March C- elements are numbered 0 to 5: ⇕(w0), ⇑(r0,w1), ⇑(r1,w0), ⇓(r0,w1), ⇓(r1,w0), ⇕(r0), where ⇑
runs from word 0 to 63 and ⇓ from 63 to 0. Elements 0 and 5 run upwards. The test runs once with the solid
background (background 0: "0" is all zeros) and once with the checkerboard (background 1: in word a, "0" has
bit i set when i + a is odd). "1" is the complement of "0". Every read is compared with the value expected
at that point. The BIST always runs to its end. BIST_FAIL records the first read that differs, in the order
of the test, and reads 0 after a pass. After a BIST every word holds the checkerboard "0" (the last write, of
element 4), so the banks must be written again before use.

Conflicts and their outcomes
----------------------------

One command runs at a time. BUSY is high from the acknowledge of an accepted COMMAND write (or from the start
of the refresh) until the result is in STATUS and the handshake has returned to idle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - request
     - outcome
   * - COMMAND write while BUSY (a bank write while that bank is being loaded, a SWAP during a LOAD, a BIST
       during a LOAD or with a SWAP pending, any command during the refresh)
     - acknowledged, changes nothing, sets REFUSED; the running command is not affected
   * - BANK or STAGEk write while BUSY (the refresh included)
     - acknowledged, changes nothing, sets REFUSED, so the word and bank held for the running command stay
       still; software waits for BUSY to clear first
   * - COMMAND write while IN_RESET reads 1
     - acknowledged, changes nothing, sets REFUSED
   * - COMMAND write with a code that is not 1 to 4
     - acknowledged, changes nothing, sets REFUSED
   * - COMMAND write up to 3 ``reg_clk`` cycles after ``rst_n`` falls
     - either accepted or refused. If accepted it runs in full after the reset ends
   * - COMMAND write up to 4 ``reg_clk`` cycles after ``rst_n`` rises
     - either refused or accepted
   * - any read, STATUS and ID included, in any of the cases above
     - served normally; STATUS shows BUSY and the outcome of the last completed command
   * - STATUS write while BUSY
     - clears REFUSED where bit 1 is set and SWAP_DONE where bit 5 is set, and is never refused

Outside the two ``rst_n`` windows the outcome is exact. Software waits for IN_RESET to read 0 before its
first command after a reset of the ``clk`` domain.

Resets
------

Both resets are asserted asynchronously at their ports and take effect inside the block on a later edge of
their own clock. Counting from the first edge that follows the fall by more than a flop's setup time:

* the ``clk`` domain is in reset from its third edge, so ``out_valid`` may still be high before it, and
  it leaves reset at the sixth ``clk`` edge after ``rst_n`` rises; a window is taken from that edge on;
* the ``reg_clk`` domain is in reset from its third edge, so ``reg_ack`` may still be high before it (a
  transfer acknowledged there completes), and the port samples requests again from the fifth ``reg_clk``
  edge after ``reg_rst_n`` rises.

``rst_n`` alone clears the datapath's valid bits and the command engine. It keeps the coefficients, the
SRAM, ACTIVE_BANK and SHADOW_BANK, and does not clear the request synchronizer, the acknowledge or the
status word of the handshake. These clear under ``rst_n`` only while the synchronized request is low, and
then BIST_DONE, BIST_PASS and BIST_FAIL read 0 after the next refresh or command. So a command that
``rst_n`` cuts before its acknowledge runs again in full after the reset, and one already acknowledged
completes with its status. ``out_valid`` stays low and the window is ignored until the reset ends. The
register port keeps working and shows IN_RESET.

``reg_rst_n`` alone returns every register port register with a reset value to it and the handshake to idle,
and leaves the datapath and any running command alone. When it ends, the port runs a status refresh through
the handshake and shows BUSY until it completes. A command still running in the ``clk`` domain (a BIST, say)
answers the refresh with its own acknowledge, so no later command can take a stale acknowledge, and STATUS is
true again when BUSY clears. The refresh keeps BUSY high for at most 6 ``reg_clk`` cycles, counted as for a
command from the later of the port's first sampling edge and the first ``reg_clk`` edge after the ``clk``
domain leaves reset, or until the bound of a command still running there if that ends later. A command whose
request ``reg_rst_n`` cuts before the ``clk`` domain starts it is lost.

Both resets together lose any command not yet acknowledged. A LOAD cut by both may leave the shadow
coefficients a mix of two banks while SHADOW_BANK keeps the earlier number, and a BIST cut by both leaves the
SRAM partly overwritten, so software repeats such a command after the reset.

Minimum reset lengths:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum
     - what it must cover
   * - ``rst_n``
     - 64 ``clk`` and 6 ``reg_clk`` cycles
     - the synchronizer (5 ``clk`` edges), the coefficient bus (4 registers after the engine), IN_RESET in the
       register port (up to 3 ``reg_clk`` edges), and at power-up the request synchronizer and the
       acknowledge after ``reg_rst_n`` has cleared the request
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - the synchronizer (4 edges), the request's fall through the ``clk`` domain and the acknowledge's fall back
       through the port's synchronizer (3 ``reg_clk`` edges)

At power-up both resets are asserted together for at least these lengths, with both clocks running.

Register map revision 2 (cdeq_top128)
-------------------------------------

The derivative, ``cdeq_top128``, holds 128 banks in four 128 by 64 macros and answers with register map
revision 2. Its ports, protocol, commands, conflict rules, resets and minimum reset lengths are those of
revision 1 given above, and every register and bit not listed here is revision 1's, with the same reset
value. A bank number is 7 bits wide, so the fields that carry one grow by a bit into bits that read 0 in
revision 1, and BIST_FAIL also names the macro of the first failure.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - address
     - name
     - reset value
     - contents in revision 2
   * - 0x0000
     - ID
     - 0xCDE2_0810
     - [31:20] 0xCDE, [19:16] revision (2), [15:8] lanes (8), [7:0] taps (16)
   * - 0x0004
     - STATUS
     - see revision 1
     - ACTIVE_BANK [14:8], SHADOW_BANK [22:16]; bits 0 to 5 as in revision 1
   * - 0x000C
     - BANK
     - none
     - [6:0] bank used by WRITE and LOAD (0 to 127); [31:7] read 0
   * - 0x0010
     - BIST_FAIL
     - 0
     - first BIST failure: [6:0] word, [10:8] March element, [12] background, [17:16] macro

ID's revision field alone tells the derivative (2) from the base (1). Software that reads revision 2 writes
7-bit banks and reads 7-bit bank fields. A bank is the same 256-bit word as in revision 1. Macro k holds
beat k of every bank, that is taps 4k to 4k+3 in bank bits ``[64k+63:64k]``, at word b for bank b.

Commands in revision 2:

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - code
     - command
     - effect on the four macros
   * - 1
     - WRITE
     - all four macros are written at word BANK on the same ``clk`` edge, each with its 64-bit quarter of the
       staging word
   * - 2
     - LOAD
     - four reads as in revision 1; read k goes to macro k alone, and beat k comes from it
   * - 3
     - SWAP
     - as in revision 1; no macro is accessed
   * - 4
     - BIST
     - March C- over all 128 words, the four macros tested in parallel as one 256-bit word with the solid
       and then the checkerboard background of revision 1 (bit i of the 256-bit word, so bit 64k+j of macro
       k); sets BIST_DONE, BIST_PASS and BIST_FAIL and overwrites every bank

A macro is clocked only in the ``clk`` cycles in which it is accessed, so a LOAD clocks each macro once and
a WRITE or a BIST cycle clocks all four.

BIST_FAIL records the first read that differs, in the order of the test, as in revision 1. Its word is the
word of that read, and its macro is the lowest-numbered macro whose 64 bits differ in that read. The
elements run upwards from word 0 to 127 and downwards from 127 to 0. BIST_FAIL reads 0 after a pass.

Durations in revision 2: a BIST takes at most 2,600 ``clk`` cycles from its start in the ``clk`` domain to the
acknowledge there, and BUSY stays high for at most 178 ``reg_clk`` cycles after an accepted BIST at the
1.5 GHz grade and 167 at the 1.6 GHz grade (the BIST's cycles at the grade's period, plus the 4 cycles of the
handshake that revision 1's bound of 92 also holds). They are counted as in revision 1, so a read acknowledged
179 or 168 or more edges after the COMMAND write reads BUSY 0. WRITE, LOAD and SWAP keep revision 1's bounds.

WRITE, LOAD and BIST never meet on one macro or bank, because the command engine runs one command at a time
and a COMMAND write while BUSY is refused (Conflicts and their outcomes). A LOAD of bank b after a WRITE of
bank b reads the written word, and a LOAD after a BIST reads the checkerboard "0" of each word. Banks that
differ only in bit 6 (b and b + 64) are separate words in every macro.

Tile ports
----------

The tile, ``cdeq_tile``, is handed off as a hardened block with views of its own, so its ports are an interface
too. At the top every tile port is driven and read by spine registers on ``clk``, and the tile's ``rst_n`` is
the synchronous reset of the ``clk`` domain. Everything below is sampled on the rising edge of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - clock
   * - ``rst_n``
     - in
     - synchronous active-low reset of the valid pipeline
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan shift enable and the four chains; ``scan_en`` is 0 in operation
   * - ``in_valid``
     - in
     - ``in_i`` and ``in_q`` hold 16 samples to filter
   * - ``in_i[127:0]``, ``in_q[127:0]``
     - in
     - samples x[m], m = 0 to 15, at bits 8m+7 to 8m, signed
   * - ``coef_write``, ``coef_beat[1:0]``, ``coef_data[63:0]``
     - in
     - write beat b into the shadow coefficients of taps 4b to 4b+3; tap 4b+k takes I from bits 16k+7 to 16k
       and Q from bits 16k+15 to 16k+8
   * - ``coef_swap``
     - in
     - copy every shadow coefficient into the active coefficients
   * - ``out_valid``
     - out
     - ``out_i`` and ``out_q`` hold a new result
   * - ``out_i[9:0]``, ``out_q[9:0]``
     - out
     - the result, signed

A set of samples taken with ``in_valid`` high at edge S gives its result with ``out_valid`` high after edge
S+5, five edges later. The result is the Function section's s = sum over t of h_t x[15-t], with h_t the active coefficient of
tap t, rounded half up at bit 7 and saturated to -512..511. It uses the active coefficients as they stand
after edge S. ``out_i`` and ``out_q`` change only at an edge after which ``out_valid`` is high, and hold the
last result otherwise, through a reset too. Before the first result they hold whatever value they
powered up with.

Coefficients:

* a beat taken with ``coef_write`` high at edge E is in the shadow coefficients after edge E+1;
* a swap taken with ``coef_swap`` high at edge E copies the shadow coefficients as they stand after edge E
  into the active ones at edge E+1, so a beat taken at the same edge E is not copied, and samples taken at
  edge E+1 or later use the new coefficients;
* the shadow and active coefficients have no reset and no other way to change. Beats and swaps act the same
  while ``rst_n`` is low;
* the registers that take ``coef_write``, ``coef_beat``, ``coef_data`` and ``coef_swap`` have no reset either,
  so at power-up a stray beat or swap may act at the first edge. At the top, software loads and swaps a bank
  before it sends windows, and a bench of the tile alone must do the same.

Reset: at every edge at which ``rst_n`` is low, all six valid bits of the pipeline clear at once. One such
edge is enough, so no set of samples taken before it gives a result, ``out_valid`` is low after it, and
``in_valid`` taken at it is ignored. Samples taken with ``in_valid`` high at the first edge with ``rst_n``
high give their result as usual. The tile has no minimum reset length beyond that one edge.
