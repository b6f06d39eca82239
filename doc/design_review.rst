Design review
=============

The plan went through two reviews against the requirements alone, each of which worked concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it. Rows R1 to R9 and N1 come from the
first review, S1 to S4 from the second, C1 to C5 from a read of the signed-off runs, constraints and pictures,
E1 to E3 from the IR ECO, V1 to V10 from release 1.1: cases worked through the change request for register
port revision 1 and through the spare cells, and faults that the runs on the spared base showed, P1 to
P9 from release 1.2's power recovery, D1 to D5 from one review of release 1.3's derivative outline against
the budgets and limits that the smaller outline sets, G1 to G4 from one review of release 1.4's 1.6 GHz
speed grade against the budgets and at the mode changes, M1 and M2 from one review of release 1.5's plan
for the derivative ``cdeq_top128`` in operation, at resets, scan shift, BIST and bank 127, and against the
budgets, H1 to H4 from one review of release 1.6's clock and hold recovery, worked through the gated base
SRAM in operation, at each reset, in scan shift and capture, and against the power, hold, setup and clock
tree budgets, and P1 to P5 of release 1.7 in a table of their own at the end. The metal-only ECO that rows V5, V6 and V9 name (``make rev1`` and its
files) is in release 1.1, commit 44568a0; release 1.2 has revision 1 in its base RTL. Every bench run named below passes on the RTL, the sign-off checks
named pass at both levels, and the project's scripts named pass on the last sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - The IR split gave 0.6% to the tile and 1.8% to the top and then allowed 0.1% along the tile's M6
       straps that neither level sees, so both levels could pass at 2.5%, 21.9 mV against 21.0 mV.
     - high
     - Tile 0.5%, top 1.8%, unseen M6 term 0.1%. The tile's limit is 0.5.
     - sign-off ir at both levels (tile 0.31%, top 1.28%, after the ECOs), and ``make ir-budget`` (1.67%
       against 2.4%)
   * - R2
     - ``reg_rst_n`` during a BIST: the idle port accepts WRITE bank 3 and takes the BIST's late acknowledge
       as the write's, so bank 3 keeps the March pattern and STATUS is wrong.
     - high
     - After ``reg_rst_n`` the port runs a status refresh through the handshake and shows BUSY until it
       completes. The engine starts a command on a level, never an edge.
     - bench run ``test=reg_reset``
   * - R3
     - ``rst_n`` falls just after the port has caught an acknowledge and clears the status word before the
       port reads it, so a BIST result or an active bank is lost.
     - high
     - ``rst_n`` does not clear the request synchronizer, the acknowledge or the status word, which clear
       only while the synchronized request is low. ACTIVE_BANK is kept with the coefficients.
     - bench run ``test=reset_sweep``
   * - R4
     - The refusal rule decides on a synchronized view of the ``clk`` domain's reset that lags ``rst_n`` at
       both edges, so the outcome near either edge depends on phase.
     - medium
     - The interface states two windows (3 ``reg_clk`` cycles after the fall, 4 after the rise) in which
       either outcome is allowed, and the outcome is exact outside them.
     - bench run ``test=registers``
   * - R5
     - Asynchronous reset assertion with scan flops that have no reset pin leaves ``reg_ack`` and
       ``out_valid`` live for some edges after the port falls.
     - medium
     - Reset synchronizers of ``DFFASRHQNx1`` off the chains, bypassed in ``test_mode``. The interface
       states the edge at which each reset takes effect.
     - bench runs ``test=clk_reset`` and ``test=reg_reset``; sign-off crossings
   * - R6
     - A virus bank of +127 and -128 holds low product bits still, so real traffic toggles more than the
       virus.
     - medium
     - Virus taps alternate between 127+j127 and -127-j127, with uniformly random full-range samples.
     - bench run ``test=virus``; ``make power-compare`` (traffic draws 97.9% of the virus)
   * - R7
     - The virus cannot keep the shadow, active and staging gates open, since they open only on loads,
       swaps and writes.
     - medium
     - Datapath and spine gates stay open, and the virus loads and swaps its bank back to back.
     - bench run ``test=virus``
   * - R8
     - The SRAM's 521 signal pins sit on one M4 edge, and turning that edge towards the spine needs R90,
       which also turns its supply rails.
     - medium
     - SRAM placed R0 against the east edge, pins facing west, control logic in the pocket beside it.
     - the floorplan check script; sign-off macros
   * - R9
     - The size table did not add up, and ``TAPS`` at its maximum could not reach 308,000 cells.
     - medium
     - Tile estimate 36,000 placed. ``TAPS`` stays at 16 unless the count is above the target, and a
       shortfall is reported, never padded.
     - first synthesis and placement record in runs/
   * - N1
     - The output port register's clock insertion, balanced to the tiles, was said to exceed the 333 ps
       output budget.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the level's registers, so common
       insertion cancels and only the port register's offset from the mean remains, which the port-skew
       rule bounds.
     - sign-off clocks (port skew) and slack on the routed top
   * - S1
     - The synchronizer's output falls asynchronously and feeds synchronous resets, so part of a state
       register can clear before an edge and the rest after it, writing a stale staging word into the bank
       being loaded.
     - high
     - Two ordinary flops after each synchronizer make assertion synchronous. The reset edges and minimum
       lengths were updated.
     - bench run ``test=reset_sweep`` (``rst_n`` at every phase during LOAD and WRITE)
   * - S2
     - Recoding the static coefficients in Booth digits would leave two of four rows idle for the virus bank
       while a legal +119/-119 bank switches all four.
     - medium
     - The multiplier recodes the sample. The power comparison is to include the +119/-119 bank.
     - RTL structure of ``cdeq_cmul``; ``make power-compare`` (the +119/-119 bank draws 97.8% of the
       virus at the top)
   * - S3
     - A reset that clears the swap strobe after the engine has acknowledged leaves STATUS and the tiles on
       different banks.
     - high
     - No register after the loader has a reset, ACTIVE_BANK follows the delayed strobe, and the engine
       acknowledges only once the strobe has arrived.
     - bench run ``test=reset_sweep`` (ACTIVE_BANK against the tiles' outputs after every reset)
   * - S4
     - A STAGE or BANK write while a command is pending had no defined outcome.
     - medium
     - Such a write is acknowledged, changes nothing and sets REFUSED, the refresh included.
     - bench run ``test=registers``
   * - C1
     - Shift mode, held at ``scan_en`` = 1, might time only the ungated flops, since OpenSTA gives no clock
       arrival past an ICG whose SE is held high (22,144 flops untimed in our flat script). The functional
       mode left ``scan_en`` free, so its worst setup was a test path.
     - medium
     - Sign-off was counted to time the SI pin of every scan flop in shift mode at both corners (tile 2,580,
       top 2,837), so only the flat script needed its superset. The functional mode now holds ``scan_en``
       and ``test_mode`` at 0 (``func_mode.sdc``); the flow keeps them free.
     - ``runs/closure-shift-timing.rst``; sign-off slack, worst functional path on its own row in the README
   * - C2
     - Flat timing kept only the tile's part of each net that crosses a tile pin (1,956 nets), so a tile
       output to the column output register read +3.5 ps of hold at FF with 9 fF of the top's wire left
       out.
     - medium
     - The tile's port nets are joined into the top's nets at the pins, and the check fails on any loaded
       net without full parasitics.
     - ``make flat-timing`` (``runs/flat-timing-joined.rst``)
   * - C3
     - The hand-off SDC sourced the sign-off command's SDC procedures for the port budgets, which chip integration
       cannot read.
     - medium
     - ``make handoff`` writes plain SDC of each mode and corner with the budgets resolved, on OpenROAD's
       extraction with the platform's via resistance.
     - ``make handoff-check`` (each SDC alone within 3 ps of sign-off's slack)
   * - C4
     - Three tile control mutants survived because the top's bench reaches the tile only through spine
       registers and a long reset, although the tile is handed off with views of its own.
     - medium
     - The interface specifies the tile's ports (Tile ports), and a bench of the tile alone checks them.
     - ``tb/cdeq_tile_tb.sv`` run ``tile_reset`` catches mutants 91, 97 and 98 (``runs/cdeq_tile-bench.rst``)
   * - C5
     - The README's skew row mixed the port registers' distance from the mean with the spread of the tree,
       and the IR maps had no scale.
     - low
     - Port skew and spread get rows of their own. The maps have a colour bar in mV at one scale for each
       level and rail.
     - README; ``make ir-maps`` (``runs/ir/README.rst``)
   * - E1
     - The tile's lowest VDD M6 strap stood 5.4 um above the core edge, so the band of port buffers and input
       registers along the pin edge read 0.457% under the virus, against 0.5%.
     - medium
     - The ECO adds a VDD M6 strap and pin along the south core edge and a VDD M5 strap along the west edge.
     - ``signoff/cdeq_tile-eco.toml`` (goal 0.40%; ``runs/cdeq_tile-eco-ir.rst``)
   * - E2
     - Two clock leaf buffers (BUFx12f) in adjacent rows shared one VDD rail and became the worst pin once the
       band was fed.
     - low
     - The ECO moves one of them six rows up; the router reconnects it and the tree's skew stays at 15.4 ps.
     - ``signoff/cdeq_tile-eco.toml`` (frozen lists the buffer; clocks, slack)
   * - E3
     - The top's M7 straps over the west end of the spine stand 8 um apart per net, where the window's input
       registers draw current far from a bump.
     - low
     - The ECO adds an M7 strap midway between each pair there, with vias to M6 and M8.
     - ``signoff/cdeq_top-eco.toml`` (``runs/cdeq_top-eco-ir.rst``)
   * - V1
     - SWAP_DONE against ``rst_n``: ``rst_n`` cuts an accepted SWAP before its acknowledge. If ``rst_n``
       cleared the bit or the acknowledge of the reset set it, software would read the SWAP as done while
       the swap had not happened, or lose the completion of the rerun.
     - high
     - The flop is on ``reg_clk`` with ``reg_rst_n`` only and is set by the reply to a request whose code
       register holds SWAP. The code and request survive ``rst_n``, so the SWAP reruns and its reply sets
       the bit.
     - bench run ``test=swap_done`` (bit kept during and after ``rst_n``; three SWAPs cut by ``rst_n``, one of
       them rerun; a write of 1 while the cut SWAP waits, then set by the rerun)
   * - V2
     - SWAP_DONE against a refused SWAP: a SWAP written while a BIST runs, while IN_RESET reads 1 or during the
       refresh. If the written code reached the code register, the BIST's reply would set the bit.
     - high
     - Only an accepted command writes the code register; a refused one sets REFUSED alone.
     - bench run ``test=swap_done`` (a SWAP refused during a BIST, while IN_RESET, during the refresh, and one
       right behind a LOAD, with the bit checked against REFUSED)
   * - V3
     - The refresh after ``reg_rst_n`` answers a SWAP whose request ``reg_rst_n`` cut, with the SWAP's
       acknowledge: the bit could be set by the refresh.
     - medium
     - The refresh writes code 0 into the code register before it raises the request, so its reply never
       carries code 3; ``reg_rst_n`` also clears the bit.
     - bench run ``test=swap_done`` (three falls of ``reg_rst_n`` around a SWAP's acknowledge)
   * - V4
     - A write of 1 to bit 5 in the same ``reg_clk`` cycle as the completion of a SWAP.
     - low
     - The set wins, as for REFUSED (interface, STATUS), so a completion is never lost.
     - ``make reg-port-bench``: the port alone, with the completion and the clearing write on one
       ``reg_clk`` edge and on the edges either side; it fails on a copy with the priority reversed
       (``runs/reg-port-swap-done.rst``)
   * - V5
     - A spare flop on a chain: an ECO that uses it must change neither the chain nor the tree, and the scan
       test must still shift through it.
     - medium
     - The flop is stitched by location like any other and keeps SI, SE, clock and its output on the chain;
       the ECO connects only D and adds loads on the output net. ``spare_reg_f3_reg_clk`` holds SWAP_DONE
       and stays at position 245 of chain 36.
     - ``make scan-shift-cdeq_top-rev1`` (38 of 38); sign-off frozen on ``cdeq_top-rev1`` (clock_tree, pins)
   * - V6
     - A spare short for the patch: a cell of the mix that no cluster near the register port has free.
     - medium
     - The ECO takes the nearest free spare of each cell within 60 um and stops otherwise, which is a finding
       about the base's mix or pitch; no cell is added. Revision 1 found every cell within 8.2 um; the stop
       was seen with a reach of 5 um (no INVx1, nearest 8.1 um).
     - ``make rev1``, ``build/cdeq_top-rev1/reports/7_rev1.patch.txt``
   * - V7
     - The kit has no two-input mux and no scan flop with a reset, both named in the change's likely mix.
     - low
     - A mux is AO22 and an inverter of the cluster; a register with synchronous reset is a spare flop with
       a spare AND2 ahead of D (specification, Spare cells).
     - the spare mix in ``build/LEVEL/reports/spares.txt``
   * - V8
     - The top's spare flops taken as sinks of the ``clk`` tree doubled its spread (80.8 against 41.9 ps), and
       the output port then missed setup by 28.4 ps after routing.
     - high
     - The top's CTS stage takes the spare flops off their clock nets while the tree is built and hangs each on
       the nearest ungated leaf of its own clock.
     - sign-off clocks and slack on ``cdeq_top-eco`` (``runs/spares-base.rst``)
   * - V9
     - The ungated-leaf test was cached by net alone, so a ``reg_clk`` spare flop landed on a ``clk`` leaf while
       it sat on the ``reg_clk`` chain; the ECO that used it read a 4.9 ns miss.
     - high
     - The cache is keyed by net and clock; every spare flop sits on a leaf of its own clock.
     - 7_rev1 timing in the flow and sign-off slack on ``cdeq_top-rev1``
   * - V10
     - On the spared top, ``scan_in[33]`` to its chain's first flop held by 3.4 ps in the flow and missed by
       7.9 ps at sign-off, where the routed parasitics differ from the global routes'.
     - medium
     - The top's ECO stage repairs hold once more on the routed database with every existing cell locked (127
       buffers, 36 resized, none moved); its frozen check keeps logic.
     - sign-off slack on ``cdeq_top-eco`` (``runs/spares-base.rst``)
   * - P1
     - The tree adds the multipliers' carry-save pairs: the sum and carry vectors of a pair cannot be
       sign-extended apart, so a negative product added as two 17-bit vectors into a 19-bit group sum is wrong.
     - high
     - Every partial-product row is kept positive (sign bit inverted), so the pair adds up to the product plus
       87,040, below 2^17 for every input; each vector is zero-extended and the group takes off four times the
       bias (specification, Pipeline and latency).
     - the bench's 16 runs through the top and the tile's own runs (``tile_extremes`` drives full-scale samples
       against sets of full-scale coefficients), the equivalence check (``make cdeq_tile-equiv``), mutants 30 of 30
   * - P2
     - With the product register gone the tile has five stages, and window to samples out becomes 9 cycles
       against the fixed 10 that aligns the X and Y slices.
     - high
     - The freed stage becomes the tile's output register behind rounding, so the tile keeps six registers.
     - the locked bench's latency assertion in every run (10 cycles), sign-off bench figure
       ``bench_latency_cycles``
   * - P3
     - The new output register must hold the last valid output while ``rst_n`` is low, as the old one did.
     - medium
     - Its gate is opened by the rounding stage's valid bit and by ``rst_n``, as the old output gate was.
     - bench runs ``clk_reset``, ``both_resets``, ``reset_sweep`` and the tile's ``tile_reset``
   * - P4
     - Sign-off's rtl check reads the carry and tree registers as differing from the RTL: synthesis shares each
       pair's bits between its sum and carry registers differently.
     - low
     - Only a pair's sum is read. The equivalence checker proves the netlist equal to the RTL with registers free, and the
       registers are listed under ``[[retimed]]`` with that reason.
     - ``make cdeq_tile-equiv``, sign-off gatesim on the tile's netlist
   * - P5
     - Under the virus every partial-product row must still switch, or a legal bank could draw more than the
       virus after the change.
     - medium
     - The sample is still Booth-recoded and the change removes registers only.
     - ``make power-compare`` on the final layouts (virus highest)
   * - P6
     - Hold delay cells (HB1xp67 to HB4xp67) are slow and weak: in setup repair they would cost slack.
     - low
     - They are freed for hold repair alone and barred again behind it.
     - sign-off slack, both modes at every corner
   * - P7
     - Buffers taken down on estimated wires could miss setup after routing.
     - medium
     - Each keeps 40 ps of setup slack and a 60 ps edge, and the routing stage repairs setup again.
     - sign-off slack and electrical at both levels
   * - P8
     - A clock gate ahead of the SRAM (4.2 mW of its clock pin at the virus) moves its clock late.
     - medium
     - Tried and not kept: the SRAM clock came 481 ps after the root, the tree's spread reached 110 ps and 1,591
       hold buffers went onto the SRAM's data pins (``runs/power-recovery-1.2.rst``).
     - none; the SRAM stays on its own leaf
   * - P9
     - The top's clock tree came out looser on the spared base than in release 1.0.
     - medium
     - The control pocket's leaf buffers stand outside its region, and spare flops hung on a leaf after the
       tree stretch it (``runs/cdeq_top-clock-tree-1.2.rst``). The spread is back under release 1.0's; port
       skew and the worst edge are not, and stay open.
     - sign-off clocks on ``cdeq_top-eco``
   * - D1
     - The hand-off LEF's keep-out opening was a fixed box (x 300.72 to 360.72 um). On a 350.35 um die the
       monitor's corner starts at x = 290.35 um, so 10.4 by 60 um of it would stay obstructed in the LEF, and no
       check read the opening.
     - high
     - The opening is the 60 by 60 um square at the south-east corner of the LEF's own size, and the hand-off
       step fails unless every obstructed layer opens exactly that square.
     - ``make handoff`` on the release 1.3 layout; ``make keepout-test`` (in CI) fails the check on the old
       box, on an opening shifted north, on one 10 um too wide and on an obstruction reaching into the corner
   * - D2
     - The committed bump sources were release 1.2's: on the new die the M9 straps move east, so every point
       would fall off its strap and the top's IR analysis would be fed off the metal.
     - medium
     - The sources are written again by their generator from the new floorplan and committed with it (13 VDD
       and 14 VSS bumps of a 7 by 4 array, one left out under the keep-out, as before).
     - ``make sources-check`` (in CI); sign-off ir on the release 1.3 top
   * - D3
     - The control pocket's leaf buffers stood outside its region, and the only fix tried (buffers joined after
       the tree) put port registers 49.1 ps from the mean.
     - medium
     - On the new outline the cause proved wider: legal placement keeps the tree's buffers out of every spine
       region, and the tree builder brings the gated branches in up to 60 ps apart. The trees behind the gates
       are built first, the tree's buffers join their loads' regions before any timing, spare clusters get
       twin leaves, and every sink group is brought to the latest by buffers (``runs/cdeq_top-clock-tree-1.3.rst``).
     - sign-off clocks on ``cdeq_top-eco``, against release 1.0's spread, port offsets and edge
   * - D4
     - The IR maps' boxes (tile 6 at x = 228.10 um, keep-out at 300.72 um) were fixed numbers, so maps of the new
       layouts would be drawn on the old outline.
     - low
     - The die, the macros' boxes and the keep-out are read from the sign-off run's DEF and the macros' LEFs.
     - ``make ir-maps`` on the release 1.3 runs, pictures in ``runs/ir``
   * - D5
     - The tile's M6 term was derived for 6 W/mm2 on the old grid. On the new outline VDD loses its northmost M6
       strap and the M7 pitch over the tile is 7.536 um, so the term reaches 0.1% at about 6.4 W/mm2.
     - low
     - The specification derives it again (0.079% at the tile's 5.07 W/mm2 under the virus), and the budget
       script carries 0.080%.
     - ``make ir-budget``
   * - G1
     - The 1.5 GHz configurations kept release 1.3's power goals (17.1 and 166.0 mW, measured 16.89 and
       165.7). The block had 0.3 mW in hand, so any upsizing, SLVT swap or hold buffer for 625 ps would fail
       the 1.5 GHz sign-off, which must stay at SIGNOFF PASS.
     - high
     - The 1.5 GHz goals are tile 17.4 and block 170.7 mW, 3% over release 1.3's, with the closure at 625 ps as
       the written reason, in the change that makes the flow implement at 625 ps (305f53c).
     - whole sign-off runs of ``cdeq_tile-eco`` and ``cdeq_top-eco`` on the 625 ps layout
   * - G2
     - Sign-off's power check runs the bench at the SDC's period, and the locked workload names only the test.
       A 1600 configuration on the 1.5 GHz design file would run the virus at 666.7 ps against a 625 ps SDC,
       and the top's levels check would read whichever tile run came last.
     - medium
     - Each grade has its own design file (``designs/cdeq_tile-1600.json``, ``designs/cdeq_top-1600.json``),
       whose clk period gives every bench run ``+period_ns=0.625``, and its own clk period for the SDCs
       (``clk_period_ps`` in ``signoff/LEVEL.grade-1600.toml``); the top's 1600 configuration names the tile's
       1600 run's report.
     - sign-off lock, bench, power and levels of ``cdeq_tile-1600`` and ``cdeq_top-1600``; CI's bench runs
       at 625 ps
   * - G3
     - Giving a multiplier reduction level to the next stage widens the carry-save register by 544 scan flops
       that the virus clocks every cycle, half the power that the 1.6 GHz goal leaves above frequency scaling.
     - medium
     - The worst paths of release 1.3's layouts at 625 ps, sorted by stage, put the tile's misses in the group
       sums' and the total's carry chains (edges 3 to 5). Both sums are registered as a low part, its carries
       and a high part, and the rounding stage takes the carries in, for 34 flops a tile and no register
       more; the multiplier is unchanged.
     - ``runs/speed-grade-1.4-stages.rst`` (``make stage-paths``); equivalence, bench at both periods,
       mutants and coverage of the new RTL
   * - G4
     - The tile's 1.6 GHz goal of 18.6 mW did not fit the block's 182.0 mW: eight tiles at 18.6 and the top's
       own share scaled alike give 182.4 mW, so every tile could pass while the top failed.
     - low
     - The tile's goal is 18.55 mW.
     - sign-off power of ``cdeq_tile-1600`` and ``cdeq_top-1600``
   * - M1
     - The plan asked for a channel of rows at least 14 um wide between the derivative's macro columns, with
       the clock gates beside each clock pin. Rows stand back 2.16 um from every macro and pieces under 14 um
       go, so a 14 um channel keeps 9.7 um and no rows, and rows of 14 um on both sides of the west column
       need 70.1 um against the strip's 69.2 um. The east macros' gates and logic would then stand 23 to
       47 um from their pins with no rows planned for them.
     - medium
     - The channel carries wires alone. The cells that serve the macros, their clock gates among them, stand
       in the pocket column (17.4 um of rows) and the band above the spine (14.9 um), and each macro's clock
       arrival is held within -100 and +40 ps of its registers' mean (specification, Clocks of the
       coefficient store). A smaller halo on the pin sides is allowed only where pin access is shown clean.
     - ``make floorplan-check-cdeq_top128``; the derivative's placement record with its congestion map
       around the cluster (``runs/cdeq_top128-store.rst``: channel 14.01 um with no rows, pocket and band
       18.4% placed, no overflow); the macro clock report at SS and FF in both modes and the route check's
       ``store_clock_over`` (-7.1 to +9.1 ps at SS, -9.3 to +2.2 ps at FF); sign-off timing on
       ``cdeq_top128-eco`` and ``cdeq_top128-1600`` (SIGNOFF PASS; into the macros +60.0 ps and out of them
       +80.5 ps at 625 ps, ``runs/derivative-1.5.rst``)
   * - M2
     - The plan quoted 2.8 pJ a cycle on a fakeram7 clock pin and no store access during the virus. The
       kit gives 1.345 pJ an edge (2.69 pJ a cycle, 4.0 mW at 1.5 GHz, 4.2 mW with leakage), and the virus
       reads the store on each LOAD, at most one every 60 ns.
     - low
     - The figures are corrected (specification, Clock gates of the macros and Power of the derivative).
       Each macro is clocked only in the cycles that access it, at the virus only on LOADs, and the
       conclusion holds: about 164.6 mW with the gates and 180.6 mW without, against 170.7 mW.
     - sign-off power of ``cdeq_top128-eco`` and ``cdeq_top128-1600`` (165.9 and 176.6 mW against goals of
       170.7 and 182.0 mW), with the macros' clock pins at 0.07 mW against the base's SRAM's 4.03 mW
       (``runs/derivative-1.5.rst``)
   * - H1
     - The base's SRAM gate takes setup in two places. The worst path, ``u_bist.issue_enable`` to the
       SRAM's ``wd_in[165]`` at +41.5 ps at 625 ps, is captured at the SRAM's clock pin, then 6.7 ps late;
       aimed at the registers' mean it would fall under the floor of +36.5 ps. The gate's enable is
       captured one gate delay ahead of the SRAM's clock pin.
     - medium
     - Both effects were timed on release 1.5's base before the change: an ICGx4 in the leaf buffer's place
       puts the SRAM 23.8 ps later at SS, the write data gain 22.6 ps and the enable keeps +174.8 ps, so it
       needs no register of its own. The base has its own window, +2 to +25 ps at SS and at most +10 ps at
       FF (specification, The base's store gate), held by the clock report and the route check.
     - ``runs/base-store-gate-1.5.rst``; the store clock report (+12.6 ps at SS, +3.0 ps at FF on the
       routed base); the store paths after the gate (write data +73.1 ps, enable +171.0 ps at 625 ps) and
       sign-off timing of both base configurations (``runs/recovery-1.6.rst``)
   * - H2
     - Hold repair before routing failed twice: padded window inputs past their setup and left a shift
       chain's first flop short. An accuracy target on the window registers' clock alone can be met while
       both recur.
     - high
     - Estimated against extracted hold slack was compared endpoint by endpoint and by kind at placement and
       on the global routes (the router cannot route the clock nets alone). The clock error came from the
       estimates' wire values and goes with estimates from the extraction rules. The store's inputs are
       repaired on placement estimates, the window port registers, scan hops and the rest on the global
       routes, each path keeping 55 ps of setup, and the scan-in first flops in the ECO.
     - ``runs/hold-estimate-1.5.rst``; the route stage's table of repaired endpoints against extraction
       and the hold cells before and after routing (``runs/recovery-1.6.rst``); sign-off hold and setup
   * - H3
     - The named cause of the derivative's deep tree could not reach the target: with the gates off the
       tree the registers' mean was still 315.0 ps, so the gates explained about 5 of the 32 ps.
     - medium
     - The groups at 330 to 349 ps were listed first: the four latest were tiles, whose pins came 36 ps
       late because the gates as sinks turned the tree's first branch into one 144 um wire. The gates stay
       off the tree while it is built in both tops, the tree builder's skew bound at the tops is 33 ps, and
       early groups share their balance buffers.
     - ``runs/clock-tree-groups-1.5.rst``; the clock stage's group report and the route stage's clock
       report of both tops (mean 293.7 and 286.4 ps at SS, 115 and 98 balance buffers, routed SLVT 1.7% and
       2.2%); sign-off clocks (``runs/recovery-1.6.rst``)
   * - H4
     - The derivative's power target was tighter than its tree target allowed (about 165.7 mW against
       165.6 mW).
     - low
     - The derivative's tree power target is the base's, and its power targets are 165.7 and 176.4 mW.
     - sign-off power of both derivative configurations with the tree's and the store's parts
       (``runs/recovery-1.6.rst``)

Power virus and glitches (release 1.7)
--------------------------------------

Rows P1 to P5 of release 1.7 come from one review of the release's plan for a stronger virus, a glitch
estimate and static drop signed off against them, worked through the candidate viruses in the tile's
arithmetic and at the top's output, the bench's BIST and reset checks at both tops and grades, and the IR
shares, goals and sign-off configurations against release 1.6's records. Release 1.2's rows P1 to P9 above
are a different set.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - P1
     - Every ECO and 1.6 GHz configuration held its own IR goal just above release 1.6's drop (base 1.31%,
       derivative 1.13% and 1.21%, tile 0.40%), so any rise in the virus's power would fail them while no
       other goal changed.
     - high
     - Each configuration's IR goal is derived again by its own rule, the routed start at the new virus
       rounded up to 0.01%, with the reason written in the configuration.
     - the routed starts at the new virus (``signoff/*-route.toml`` with ``--only power,ir``,
       ``runs/virus-1.7.rst``); sign-off ir of all six final configurations
   * - P2
     - The drop along a tile's M6 straps between the top's M7 vias grows with the tile's power density and
       no map shows it. With a stronger tile and glitches on top the block's total could pass 3% at 1.25
       times. The tile's supply stops at M6, so no M7 strap inside the tile can be a lever.
     - medium
     - The specification derives the M6 term again at the new tile power, with and without glitches. Its
       lever is the top's M7 pitch over the tiles; the tile's own drop falls with its M5 and M6 straps and
       the top's with its M8 and M9 straps and feed-point vias.
     - ``make ir-budget`` with sign-off's power and with the glitch ratio, each against 3%, at both grades
       and tops
   * - P3
     - The inverting stream stands the output still. With each sample the inverse of the one eight before
       it, taps k and k+8 see x and -x-(1+j), so with equal taps eight apart every lane's output is the
       same in every cycle, and the rounding, output registers and output spine hold still.
     - medium
     - The virus's bank has taps eight apart of opposite sign, no output may sit at a rail, and each
       candidate's toggle rate is given for the output stage and the output spine.
     - the candidates' table by unit with toggle rates (``runs/virus-1.7.rst``); the bench's output check
       and rail count on the virus
   * - P4
     - The top bench cannot catch the tile's control mutants 97 and 98. They leave the tile's valid pipeline
       unreset for one edge, the reset synchronizer holds reset for at least two, and the pipeline has
       cleared by then, so no top port differs.
     - medium
     - The two mutants are listed as not observable at the top, with that reason. The tile's own bench
       catches both.
     - sign-off mutants on the top bench; the tile bench's run (``tb/cdeq_tile_tb.sv``)
   * - P5
     - The BUSY bounds first given (178 and 167 cycles) are the derivative's. The base's BIST bound is 92
       cycles, so applied to both tops they would let a base BIST twice as long pass.
     - low
     - The bound is per top and grade, 92 cycles in the base and 178 and 167 in the derivative at 1.5 and
       1.6 GHz, and the poll reads exactly at the bound.
     - the bench's BIST runs at both tops and grades, seen failing with each bound set one cycle below the
       measured BUSY (``runs/bench-1.7.rst``)
