cdeq_tile IR ECO
================

The ECO starts from the tile's routed database, ``build/cdeq_tile/5_route.odb``, which make rebuilds from
the frozen RTL and scripts (the layout of 83ee390). ``flow/cdeq_tile/eco_ir.tcl`` runs as the stage
``6_eco`` after it and writes a new database, DEF, netlist and SPEF, from which the GDS and the views are
made. ``signoff/cdeq_tile-eco.toml`` judges the result with the tile's limits, the start database as
``[frozen]`` (netlist, logic, ports, placement, clock tree, pins, pin order and outline) and the ECO's own
target of at most 0.40% of 0.7 V. Maps: ``runs/ir/cdeq_tile_VDD_before.png`` and ``_after.png`` (VSS
alike), at one scale for each rail.

Round 1: a VDD strap along the south core edge
----------------------------------------------

The first map put the whole band of the south 5 um at 2.5 to 3.2 mV, against at most 2.2 mV anywhere else.
The worst pin was the port buffer ``input839`` at (54.1, 1.4) um::

    0.45686 % (at most 0.5), 3.2 mV at input839 (54.135, 1.35)

That band holds the port buffers (545 BUFx2 and 214 BUFx4 below y = 5.5 um), the tile input register's
flops and ten clock buffers, all switching every cycle under the virus. The grid's VDD M6 straps stand at
6.48 um and every 5.4 um above it. The next one down would lie on the core edge at 1.08 um, where the
grid generator leaves it out, so the band was fed only down the VDD M5 straps from 6.48 um. The VSS straps
start at 3.78 um, which is why VSS showed no such band.

The ECO adds that VDD strap on M6, 0.288 um wide, from the west to the east core edge at y = 1.495 um, as
low as the V5 cuts onto the M5 straps allow (those start 0.25 um above the core edge). It gets the grid's
M5-to-M6 via on each of the 22 VDD M5 straps, and it is part of the VDD pin, so that the top's M7 straps
land on it as on the other M6 pins. The router took 18 signal nets off the band's M6 tracks and routed
them again around the strap (19 nets rerouted in sign-off's count), with no violation.

Run: ``make cdeq_tile-eco`` (5 s), then ``signoff run signoff/cdeq_tile-eco.toml --out
build/signoff/cdeq_tile``, SIGNOFF PASS with 29 checks, at the commit of this record.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (start database)
     - after round 1
   * - VDD drop, worst pin
     - 3.20 mV, 0.457%, ``input839``
     - 2.22 mV, 0.317%, ``clkbuf_leaf_11__02584_``
   * - VSS drop, worst pin
     - 2.14 mV, 0.306%, ``clkbuf_leaf_23__02585_``
     - 2.14 mV, 0.306%, the same
   * - setup, func SS
     - +28.3 ps
     - +28.3 ps
   * - hold, func FF (the worst of both modes)
     - +10.6 ps
     - +10.4 ps
   * - setup and hold, shift SS
     - +5772.9 / +28.7 ps
     - +5773.8 / +28.7 ps
   * - clock skew, latency (sign-off)
     - 15.4 ps, 152.8 ps
     - 15.4 ps, 152.8 ps
   * - frozen
     -
     - 0 cells added, moved, resized or removed; 19 nets rerouted
   * - power at the virus
     - 19.60 mW
     - 19.60 mW

The before figures of timing come from ``signoff run signoff/cdeq_tile.toml --only timing,crossings`` on
the start database with the functional mode's ``func_mode.sdc`` (runs/closure-shift-timing.rst), and those
of the drop from the whole run of 83ee390.

After round 1 the worst pins of both rails are clock leaf buffers (BUFx12f) in the middle of the tile:
``clkbuf_leaf_11__02584_`` at (47.8, 30.2) um abuts ``clkbuf_leaf_19__02585_`` at (48.3, 30.5) um, and
``clkbuf_leaf_6__02586_`` sits 4 um west of them. A column of 1.8 to 2.0 mV also runs along the west core
edge around y = 31 um, where the first VDD M5 strap stands 2.7 um inside the edge.

Round 2: a VDD strap along the west core edge, and one clock buffer moved
-------------------------------------------------------------------------

The west column is the south band's twin: the VDD M5 strap that would lie on the west core edge is left
out as well, so the cells within 2.7 um of that edge are fed along their M2 rails from the strap at
3.78 um. The ECO adds a VDD M5 strap at x = 1.404 um, the nearest M3 track to 0.3 um inside the edge, with
a via to each VDD M6 strap and the grid's stack of vias (V2 to V4) down to each of the 112 VDD rails. The
stack's M3 pads form a cross, which the layer's rule of rectangles forbids, so each gets the grid's own fill
to a rectangle. A first try without the stacks left the column at 1.98 mV, since a strap that no rail
reaches feeds nothing, and a second try off the M3 track grid broke the rule of rectangles 224 times.

``clkbuf_leaf_11__02584_`` and ``clkbuf_leaf_19__02585_`` sit in adjacent rows 0.5 um apart and draw on
one VDD rail, between M5 straps 2.7 um apart. The ECO moves ``clkbuf_leaf_19__02585_`` to the nearest free
place six rows up (44.928, 32.130 um), onto rails of its own, with every other cell locked. The router then
connects it again, together with the nets that the west strap displaced (44 nets rerouted in all in
sign-off's count). The tree's skew and latency did not move.

Run: ``make cdeq_tile-eco``, then ``signoff run signoff/cdeq_tile-eco.toml --record --out
build/signoff/cdeq_tile``, SIGNOFF PASS with 28 checks, at the commit of this section. ``[frozen]`` lists the
moved buffer with its reason.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - after round 1
     - after round 2
   * - VDD drop, worst pin
     - 2.22 mV, 0.317%, ``clkbuf_leaf_11__02584_``
     - 2.03 mV, 0.290%, ``clkbuf_1_1__f__02586_``
   * - VDD drop, west column (x below 3 um)
     - 1.98 mV
     - 0.95 mV
   * - VSS drop, worst pin
     - 2.14 mV, 0.306%, ``clkbuf_leaf_23__02585_``
     - the same
   * - setup, func SS
     - +28.3 ps
     - +28.3 ps
   * - hold, func and shift FF
     - +10.4 ps
     - +9.5 ps (``u_coef_regs.active[6]`` to a partial-product flop's SI)
   * - clock skew, latency, slew
     - 15.4 ps, 152.8 ps, 28.4 ps
     - 15.4 ps, 152.9 ps, 28.4 ps
   * - frozen
     - no cell moved, 19 nets rerouted
     - one listed buffer moved, 44 nets rerouted
   * - power at the virus
     - 19.60 mW
     - 19.61 mW

The tile's worst drop is now 0.306%, on VSS at a lone clock leaf buffer with no other clock buffer within
6 um, against the ECO's goal of 0.40% and the tile's limit of 0.5%. The hold slack fell by 0.9 ps where a
rerouted scan path moved; it is the smallest margin of the tile, and flat timing reads it again inside the
top.
