Worst paths at 625 ps by stage (release 1.4)
=============================================

The 1.6 GHz grade's period is 625.0 ps. Before any change, release 1.3's routed databases were timed at
625 ps: the routed netlist and SS parasitics of each level's release 1.3 sign-off run (tile layout of
754298c, top layout of 2b4d48c, the tile's release 1.3 Liberty views at the top), with the committed
functional SDCs read at ``CDEQ_CLK_PERIOD_PS=625.0``, clocks propagated, OCV and uncertainty in, and the
scan flops and clock gates as laid out. ``flow/checks/stage_paths.tcl`` (OpenSTA, one path an endpoint)
writes the worst 200 endpoints of each level and ``flow/checks/stage_paths.py`` sorts them by stage; both
run as ``make stage-paths STAGE_GRADE=1600 STAGE_RUN_cdeq_tile=RUN STAGE_RUN_cdeq_top=RUN``. The worst slack
of each level equals what the specification's review recomputed (-16.2 ps and -6.1 ps). The sorter stops
on a path that fits no stage and on an empty table; both were seen to fail (exit 1) on such inputs.

Columns: paths among the worst 200, endpoints that fail, the worst slack, cells on the paths, the largest
fanout on them, the SLVT share of their cells, and the late clock arrival at the launching and capturing
register of the worst path (0 at a port).

Release 1.3's tile at 625 ps
----------------------------

=================================== ===== ======= ======== ===== ====== ==== ========= ==========
stage                               paths failing worst ps cells fanout SLVT launch ps capture ps
=================================== ===== ======= ======== ===== ====== ==== ========= ==========
tile input ports to edge 2          1     0       +7.5     4-4   4      0%   0.0       182.2
edge 2 to 3 (partial products)      144   59      -11.7    10-16 24     24%  179.3     183.8
edge 3 to 4 (final add, group sums) 42    32      -16.2    15-21 3      65%  184.9     182.3
edge 4 to 5 (total)                 8     5       -13.0    15-20 4      56%  182.4     185.2
edge 7 to tile pins                 5     0       +5.2     3-3   2      13%  185.9     0.0
=================================== ===== ======= ======== ===== ====== ==== ========= ==========

96 endpoints fail. The worst path: ``g_tap[5].u_cmul.partial_sum[1][0]`` to ``u_tree_q.group_sum[33]``,
-16.2 ps, 19 cells. Edges 5 to 6 (rounding and saturation, +69.6 ps) and 6 to 7 (the output register alone,
+448 ps) are not among the worst 200.

What limits each stage:

- Edges 3 to 4: logic depth. Eight terms of four taps' carry-save pairs are compressed and resolved by one
  19-bit carry chain in the same stage; 65% of its cells are SLVT already. The chain starts at bit 0 of a
  pair and ends at the group sum's top bits.
- Edges 4 to 5: logic depth. The four group sums and their sign extensions are added and resolved by one
  21-bit carry chain: 4:2 compression ends 233 ps after the launch, and the chain takes 335 ps more. 56% SLVT.
- Edges 2 to 3: fanout and Vt. Each sample bit drives the Booth selection of both output parts (fanout up
  to 24); 24% SLVT.
- Clock: every path crosses about 180 ps of gated tree, and the 5% derates leave 20 to 26 ps between late
  launch and early capture after 6.2 ps of reconvergence credit.
- Wire is not what limits any tile stage (under 5 ps a path).

Release 1.3's top at 625 ps
---------------------------

============================ ===== ======= ======== ===== ====== ==== ========= ==========
stage                        paths failing worst ps cells fanout SLVT launch ps capture ps
============================ ===== ======= ======== ===== ====== ==== ========= ==========
window port to edge 0        122   0       +40.4    3-5   1      0%   0.0       361.1
output port register to port 39    0       +54.2    4-4   2      0%   356.3     0.0
scan ports through the tiles 29    4       -6.1     2-4   1      9%   190.8     0.0
scan and test ports          3     0       +9.5     4-5   2      62%  349.5     0.0
SRAM and loader              7     0       +44.3    6-14  19     20%  348.2     362.6
============================ ===== ======= ======== ===== ====== ==== ========= ==========

4 endpoints fail, all scan outputs of tiles to the scan_out ports, whose bound of one clk period becomes
625 ps: a tile's scan_out pin, one buffer and the wire to the south edge. What limits them is wire. The
window to column, column to tile pins, tile pins to column output and crossing stages are not among the
worst 200 (all above +66 ps); the window ports have 338 ps after the uncertainty, since their 267 ps is
absolute.

What was done at each cause
---------------------------

1. RTL, edges 3 to 6 (``rtl/cdeq_adder_tree.sv``, ``rtl/cdeq_round.sv``). No register is added, so the
   latency stays 10 cycles:

   - The group sum is registered as its low 8 bits, the 3 carries out of them, and an 11-bit high part that
     has not taken them in; each pair is zero-extended and the bias of all 16 taps comes off once, in the
     total. Edges 3 to 4 keep a carry chain of 11 bits instead of 19. Edge 4 grows from 19 to 22 bits a
     group: 24 flops a tile.
   - The total is registered the same way, split at bit 11 (5 bits of the low part above the rounding's
     reach, 3 carries, 10 high bits): edges 4 to 5 keep a chain of 14 bits instead of 21. Edge 5 grows from
     15 to 18 bits a part: 6 flops a tile.
   - The rounding stage takes the carries in and registers the rounded value with the saturation decision
     (in range, sign); the saturation's select moves ahead of the output register, edges 6 to 7. Edge 6
     grows from 10 to 12 bits a part: 4 flops a tile.

   34 flops a tile in all (2,056 to 2,090 registers at synthesis), against 544 for a multiplier reduction
   level moved to edge 4. Placed cell area fell from 2,376 to 2,352 um2 on the same flow at 625 ps, since
   synthesis needs less sizing on shorter chains. The netlist is proved equal to the new RTL by the
   equivalence check (make cdeq_tile-equiv, exit 0); the locked bench passes at both periods; the mutants
   and coverage bars pass at 1.5 GHz.
2. Tile, edges 2 to 3: synthesis and repair at 625 ps size and swap the Booth selection's drivers; no RTL
   change.
3. Top, window ports. On the first 625 ps top, the window ports missed setup by 3.4 ps at sign-off
   (win_i[162]): the tree stage's hold repair, on placement estimates of the clock arrivals, read the
   window registers 45 ps later than the tree's mean arrival at the fast corner, where the routed tree
   puts them 29 ps later, and padded their paths with two or three HB3xp67 and HB4xp67 (138 to 237 ps at
   SS) while sign-off found 60 to 70 ps of hold to spare. Hold is now repaired once, by the top's ECO on the
   extracted wires (``flow/cdeq_top/cts.tcl``, ``flow/cdeq_top/route.tcl``).
4. Top, tiles' scan outputs: met on the new layout without a change of their own (+30.9 ps).

The 625 ps layouts
------------------

Each idea was judged on the flow's placed and routed timing at SS at 625 ps, with scan flops, clock gates,
OCV and uncertainty in, and then on sign-off's slack, clocks and electrical checks (each run is a row of
``runs/runs.csv``). On the final layouts (commit 075ca87) placement gives +5.1 ps in the tile at 71.4%
utilization and +9.1 ps at the top, and global routing ends without overflow at both levels (the route
stage stops otherwise).

The first tile with the split sums (sign-off ``--only slack,clocks,electrical`` with
``signoff/cdeq_tile-1600.toml``): setup +8.0 ps, hold +11.6 ps at 625 ps.

=================================== ===== ======= ======== ===== ====== ==== ========= ==========
stage                               paths failing worst ps cells fanout SLVT launch ps capture ps
=================================== ===== ======= ======== ===== ====== ==== ========= ==========
tile input ports to edge 2          4     0       +15.2    1-3   2      12%  0.0       89.6
valid to tile pins                  1     0       +32.8    3-3   2      100% 179.3     0.0
edge 2 to 3 (partial products)      146   0       +14.9    9-15  24     23%  179.0     180.0
edge 3 to 4 (final add, group sums) 35    0       +8.0     13-18 3      58%  179.0     176.6
edge 4 to 5 (total)                 5     0       +21.9    16-18 3      61%  177.4     180.1
edge 7 to tile pins                 9     0       +30.6    3-3   2      100% 179.4     0.0
=================================== ===== ======= ======== ===== ====== ==== ========= ==========

The first top with hold repaired by the ECO alone (sign-off ``--only slack,clocks,electrical,frozen`` with
``signoff/cdeq_top-1600.toml``): setup +30.9 ps, hold +11.4 ps at 625 ps.

============================ ===== ======= ======== ===== ====== ==== ========= ==========
stage                        paths failing worst ps cells fanout SLVT launch ps capture ps
============================ ===== ======= ======== ===== ====== ==== ========= ==========
window port to edge 0        177   0       +42.8    4-4   1      0%   0.0       360.0
scan ports through the tiles 22    0       +30.9    2-4   1      58%  212.0     0.0
crossings and register port  1     0       +39.0    15-15 3      67%  354.8     372.5
============================ ===== ======= ======== ===== ====== ==== ========= ==========

The flow then stopped repairing ``scan_en``'s setup into the clock gates' SE pins, a path that sign-off
times in neither mode and that cost the tile's flow its last 1 ps (075ca87). The record runs of the final
layouts, at 625 ps, give setup +18.7 ps in the tile, whose worst path is now ``rst_n`` to the output clock
gate's enable (the datapath's worst: edges 2 to 3, +19.4 ps), and +41.5 ps at the top, whose worst path is
``u_bist.issue_enable`` to an SRAM data pin (``make stage-paths`` on those runs). The whole figures are in
``runs/speed-grade-1.4.rst`` and the README.
