Hold estimates before detailed routing (release 1.5)
====================================================

Both tops repair hold once, in the ECO on the route stage's extracted wires. In release 1.5 that ECO added
2,119 hold cells and 65 drivers to the base and 1,887 hold cells and 85 drivers to the derivative. To move
hold repair ahead of detailed routing, the fast-corner estimate must match the extraction for every kind of
endpoint that repair touches. We measured how closely it does, endpoint by endpoint, on release 1.5's routed
databases. The flow itself is unchanged.

Method
------

Every figure below comes from release 1.5's build (the release run on commit d44701c), read through a copy
in the build folder, with the flow and scripts of commit db9311a. Each top's ``5_route.odb`` is timed at FF
in both modes (scenes ``fast`` and ``shift_fast``) with the tile's release 1.5 views, at
``CDEQ_CLK_PERIOD_PS=625.0``. The reference is the route stage's own extraction, ``5_route.spef``, of the
same netlist, so every stage times exactly the same cells, without the ECO's hold cells. The command is::

   make hold-estimate-cdeq_top HOLD_BUILD_DIR=build/release-1.5
   make hold-estimate-cdeq_top128 HOLD_BUILD_DIR=build/release-1.5

``flow/checks/hold_estimate.tcl`` runs three sessions of the layout tool with 4 threads (peak 1.9 GB). The
first writes the clock nets of the route stage's extraction to a SPEF file of their own, the second times
the stages, and the third reads ``6_eco.odb`` for the hold cells. Estimates run in a session that never
reads the extraction rules before the flow's stages, because an estimate made after the rules are read
takes its values from them. After each change of parasitics the constraints are read again, as
``route.tcl`` does, so that the port budgets follow the clock arrivals of that stage. The stages are:

* placement: ``estimate_parasitics -placement`` with the wire values of ``setup.tcl`` (the platform's
  ``setRC.tcl`` and ``set_wire_rc -clock -layer M5``);
* global routes: ``set_routing_layers -signal M2-M7 -clock M2-M7``, ``global_route
  -congestion_iterations 100`` and ``estimate_parasitics -global_routing``;
* global routes, clocks extracted: the clock nets (479 in the base, 635 in the derivative) from the route
  stage's extraction and the signal nets from the global routes. This stands in for routing the clock nets
  first, which the router cannot do (see below);
* placement, rules and global routes, rules: the same two estimates with the platform's extraction rules
  read first (``set_extraction_rules_file``). The flow does not do this today. These two stages show how
  much of the error comes from the wire values.

The extracted reference gives a worst hold slack of -28.78 ps (base) and -37.46 ps (derivative) in both
modes, within 0.2 ps of the route stage's own reports (-28.9 and -37.6 ps). Timing the extraction again
after all the estimates gave the same slack at every endpoint (0.000 ps apart).

Each endpoint's worst hold path is split as slack = launch clock + data path - capture clock - hold check -
8 ps of uncertainty, where the hold check is the library hold time less the reconvergence credit. At a port
the launch clock is the arrival of the port's budget, which follows the reference register's clock. The
error is estimate minus extraction, so a positive error is an optimistic estimate.

Endpoint kinds
--------------

======================  ============================================  =====  ==========
Kind                    Endpoints                                     Base   Derivative
======================  ============================================  =====  ==========
window port registers   D pins reached from a ``win_i*`` port         184    184
scan-in first flops     SI pins reached from a ``scan_in*`` port      5      5
scan hops               other SI pins, fed by a flop                  2,861  2,879
store inputs            input pins of the SRAM macros                 264    292
the rest                every other endpoint (functional mode)        7,605  7,641
======================  ============================================  =====  ==========

The SRAM macros are the base's ``fakeram7_64x256`` and the derivative's four ``fakeram7_128x64``.
Of the 37 scan chains, 32 enter a tile first, so their first flop is a tile pin and counts in the rest. The
registers of ``win_q`` and ``win_valid`` count in the rest too. Shift mode has the same endpoints of the
first four kinds, and 5,058 (base) and 5,078 (derivative) of the rest. Its figures equal the functional
mode's for the first four kinds to 0.1 ps and differ a little for the rest, so the tables give the
functional mode. The verdicts below take both modes, which are in the generated summaries,
``runs/hold-estimate-1.5/cdeq_top.rst`` and ``runs/hold-estimate-1.5/cdeq_top128.rst``.

Routing the clock nets first
----------------------------

The router cannot route the clock nets alone in detail. On a copy of ``5_route.odb`` with every wire and
guide removed, ``set_nets_to_route`` with the 479 clock nets limited ``global_route`` to them (479 nets had
guides afterwards), but ``detailed_route`` then routed all 15,494 nets, the 15,015 signal nets included.
``detailed_route -first_nets`` only orders the nets, and no other option of ``detailed_route`` or
``global_route`` picks a subset. The third stage therefore takes the clock wires of the finished route. Those
wires also see their signal neighbours, which clock nets routed alone would not, so the stage is the best
that a clock-first flow could do.

Results
-------

The tables give the endpoints under 60 ps of extracted hold slack, which are the ones that repair might
touch, out of all endpoints of the kind. The last two columns give the mean error of the clock arrival at
the launching and capturing pins and of the data path.

Base (``cdeq_top``)

=====================  ===============================  ============  =====  =============  =============  ============  =================  ======================  =========
Kind                   Stage                            Endpoints     Mean   p5 / p95       Min / max      Within 10 ps  Optimistic > 5 ps  Launch / capture clock  Data path
=====================  ===============================  ============  =====  =============  =============  ============  =================  ======================  =========
window port registers  placement                        184 of 184    -1.2   -2.0 / -0.4    -2.3 / +1.2    100.0%        0.0%               +21.0 / +22.4           +0.1
window port registers  global routes                    184 of 184    +5.7   +4.3 / +6.6    +3.7 / +7.4    100.0%        81.5%              +22.9 / +17.0           +0.0
window port registers  global routes, clocks extracted  184 of 184    +0.1   -0.3 / +0.4    -0.7 / +0.9    100.0%        0.0%               +0.1 / +0.0             +0.0
window port registers  placement, rules                 184 of 184    -0.5   -1.2 / +0.2    -1.7 / +1.2    100.0%        0.0%               +1.7 / +2.1             -0.0
window port registers  global routes, rules             184 of 184    +0.1   -0.9 / +1.1    -1.2 / +1.7    100.0%        0.0%               +0.3 / +0.0             -0.1
scan-in first flops    placement                        5 of 5        +17.0  +11.3 / +25.8  +11.0 / +27.1  0.0%          100.0%             +20.6 / +21.6           +17.9
scan-in first flops    global routes                    5 of 5        +7.6   -1.3 / +22.4   -2.4 / +26.5   80.0%         40.0%              +20.5 / +20.6           +7.7
scan-in first flops    global routes, clocks extracted  5 of 5        +8.5   +3.1 / +18.7   +2.9 / +20.8   60.0%         40.0%              +0.7 / +0.0             +7.7
scan-in first flops    placement, rules                 5 of 5        +1.9   -0.0 / +5.4    -0.1 / +6.1    100.0%        20.0%              +2.5 / +2.5             +1.9
scan-in first flops    global routes, rules             5 of 5        +1.7   -0.8 / +7.0    -0.9 / +8.6    100.0%        20.0%              +0.4 / +0.4             +1.7
scan hops              placement                        2856 of 2861  -0.6   -4.2 / +1.8    -15.6 / +16.2  98.8%         2.2%               +19.3 / +23.2           +0.1
scan hops              global routes                    2856 of 2861  -0.3   -3.1 / +2.2    -15.4 / +13.5  98.6%         2.1%               +20.9 / +24.7           +0.1
scan hops              global routes, clocks extracted  2856 of 2861  +0.1   -1.1 / +1.5    -9.9 / +7.9    100.0%        0.5%               -0.1 / +0.0             +0.1
scan hops              placement, rules                 2856 of 2861  -0.3   -2.1 / +1.2    -14.7 / +4.8   99.9%         0.0%               +1.7 / +2.2             -0.0
scan hops              global routes, rules             2856 of 2861  -0.2   -1.9 / +1.3    -9.2 / +5.7    100.0%        0.0%               +0.2 / +0.4             -0.0
store inputs           placement                        264 of 264    -5.1   -13.9 / +2.0   -23.9 / +8.4   85.6%         1.9%               +18.0 / +25.9           -0.6
store inputs           global routes                    264 of 264    -9.1   -14.8 / -3.4   -23.1 / +0.1   65.5%         0.0%               +30.5 / +45.0           +0.7
store inputs           global routes, clocks extracted  264 of 264    +0.4   -4.0 / +5.0    -12.9 / +8.1   98.9%         4.9%               -0.2 / +0.0             +0.7
store inputs           placement, rules                 264 of 264    -2.2   -10.0 / +2.8   -20.0 / +4.3   94.7%         0.0%               +0.9 / +2.6             -0.6
store inputs           global routes, rules             264 of 264    -1.0   -5.2 / +3.4    -13.8 / +7.3   98.5%         0.8%               +1.1 / +2.0             -0.2
the rest               placement                        1018 of 7605  +1.1   -12.0 / +16.4  -18.6 / +26.1  77.7%         25.8%              +19.2 / +23.6           +4.4
the rest               global routes                    1018 of 7605  -0.8   -11.7 / +9.1   -21.6 / +20.8  86.8%         26.3%              +18.3 / +22.7           +2.3
the rest               global routes, clocks extracted  1018 of 7605  +2.5   -2.3 / +11.0   -8.8 / +19.6   92.8%         23.0%              +0.2 / +0.0             +2.2
the rest               placement, rules                 1018 of 7605  -0.2   -4.5 / +4.5    -15.7 / +9.0   99.6%         3.1%               +1.9 / +2.4             +0.3
the rest               global routes, rules             1018 of 7605  -0.2   -4.4 / +4.4    -9.3 / +8.5    100.0%        3.0%               +0.2 / +0.4             -0.0
=====================  ===============================  ============  =====  =============  =============  ============  =================  ======================  =========

Derivative (``cdeq_top128``)

=====================  ===============================  ============  =====  =============  =============  ============  =================  ======================  =========
Kind                   Stage                            Endpoints     Mean   p5 / p95       Min / max      Within 10 ps  Optimistic > 5 ps  Launch / capture clock  Data path
=====================  ===============================  ============  =====  =============  =============  ============  =================  ======================  =========
window port registers  placement                        184 of 184    -1.5   -2.2 / -0.6    -2.6 / +1.4    100.0%        0.0%               +21.0 / +22.7           +0.1
window port registers  global routes                    184 of 184    +5.5   +4.5 / +6.8    +3.7 / +7.2    100.0%        75.0%              +22.7 / +17.0           +0.0
window port registers  global routes, clocks extracted  184 of 184    +0.1   -0.3 / +0.5    -0.5 / +0.9    100.0%        0.0%               +0.1 / +0.0             +0.0
window port registers  placement, rules                 184 of 184    -1.5   -2.2 / -0.5    -2.8 / +0.1    100.0%        0.0%               +2.9 / +4.4             -0.0
window port registers  global routes, rules             184 of 184    -0.7   -1.4 / +0.5    -2.3 / +0.7    100.0%        0.0%               +0.5 / +0.9             -0.1
scan-in first flops    placement                        5 of 5        +17.8  +6.3 / +30.0   +5.5 / +30.6   40.0%         100.0%             +20.2 / +20.2           +17.8
scan-in first flops    global routes                    5 of 5        +6.9   -8.0 / +23.0   -9.9 / +24.4   60.0%         40.0%              +20.6 / +21.4           +7.8
scan-in first flops    global routes, clocks extracted  5 of 5        +8.4   -0.9 / +22.1   -1.3 / +24.8   60.0%         60.0%              +0.7 / +0.0             +7.8
scan-in first flops    placement, rules                 5 of 5        +2.2   -1.5 / +7.6    -1.9 / +8.8    100.0%        20.0%              +3.2 / +3.0             +1.9
scan-in first flops    global routes, rules             5 of 5        +1.9   -1.9 / +6.3    -2.1 / +6.6    100.0%        20.0%              +1.2 / +0.5             +1.3
scan hops              placement                        2871 of 2879  -0.6   -4.9 / +2.8    -18.6 / +17.7  97.4%         3.5%               +18.7 / +22.0           +0.1
scan hops              global routes                    2871 of 2879  -0.2   -4.5 / +3.6    -21.3 / +20.3  96.4%         3.8%               +20.6 / +23.9           +0.2
scan hops              global routes, clocks extracted  2871 of 2879  +0.1   -1.4 / +1.9    -5.6 / +11.6   99.9%         1.3%               -0.0 / +0.0             +0.2
scan hops              placement, rules                 2871 of 2879  -0.3   -2.1 / +1.3    -7.5 / +6.4    100.0%        0.1%               +2.5 / +3.1             -0.0
scan hops              global routes, rules             2871 of 2879  -0.3   -2.0 / +1.4    -7.6 / +5.6    100.0%        0.0%               +0.4 / +0.6             -0.0
store inputs           placement                        209 of 292    -5.8   -14.7 / +2.5   -27.1 / +10.1  82.3%         1.9%               +16.3 / +25.7           +1.2
store inputs           global routes                    209 of 292    -4.3   -10.4 / +1.0   -14.8 / +7.5   93.8%         0.5%               +20.6 / +28.2           +0.9
store inputs           global routes, clocks extracted  209 of 292    -0.1   -4.7 / +4.3    -10.0 / +12.1  99.5%         2.4%               -0.3 / +0.6             +0.9
store inputs           placement, rules                 209 of 292    -2.2   -6.2 / +1.5    -13.2 / +5.4   98.6%         0.5%               +2.3 / +4.4             -0.4
store inputs           global routes, rules             209 of 292    -0.4   -3.7 / +3.1    -9.2 / +6.6    100.0%        1.4%               +0.9 / +1.2             -0.1
the rest               placement                        1018 of 7641  +3.0   -12.0 / +20.4  -16.8 / +29.7  68.7%         32.3%              +18.7 / +21.5           +4.8
the rest               global routes                    1018 of 7641  -0.4   -17.5 / +16.6  -22.1 / +25.0  68.8%         33.0%              +18.0 / +21.2           +2.0
the rest               global routes, clocks extracted  1018 of 7641  +2.2   -1.8 / +10.4   -6.6 / +19.3   94.6%         19.4%              +0.1 / +0.0             +2.0
the rest               placement, rules                 1018 of 7641  +0.3   -3.6 / +5.3    -8.1 / +8.0    100.0%        6.4%               +2.8 / +3.1             +0.5
the rest               global routes, rules             1018 of 7641  +0.0   -3.5 / +3.7    -9.2 / +8.8    100.0%        1.7%               +0.6 / +0.7             +0.1
=====================  ===============================  ============  =====  =============  =============  ============  =================  ======================  =========

Over all endpoints, the window, scan-in and scan-hop figures stay the same, since nearly all of their
endpoints lie under 60 ps. The derivative's 83 store inputs above 60 ps widen its spread (up to +10.4 ps
optimistic on global routes with the rules). Over all its endpoints the rest reads much wider errors (base at
placement: mean +12.2 ps, 69.6% over 5 ps optimistic), which come from endpoints with slack that repair
does not see.

What drives the error
---------------------

The clock dominates with the flow's wire values. Both estimates put the clock 17 to 25 ps late at the
registers (the capture column), and the store's macro clock pin 26 to 45 ps late. Where launch and capture
move together the error cancels, and where they do not it is skew error. The window port registers show the
cancelling case at placement, because the port budget follows the reference register's estimated clock. On
global routes the launch side moves 6 ps more than the capture side, and they read 5.5 to 5.7 ps optimistic.
For scan hops the capture error spreads from +7 to +36 ps (5th to 95th percentile), which gives errors from
-21 to +20 ps. The store's inputs read 4 to 9 ps pessimistic on average because the macro's clock is
estimated later than the registers that launch into it. The hold check also reads 2 to 5 ps larger at the
store and the scan hops.

With the clock nets extracted, the clock part goes to zero and the error left is the data path's. With the
extraction rules read, the mean clock error falls to between 0 and +4.4 ps in both estimates, so the
clock error comes from the wire values that the estimates use and not from the clock routes. What remains
is an optimistic data path of 4 to 8 ps on a few percent of the endpoints. Examples are the scan-in first
flop ``u_window_spine.window_i[15]`` on ``scan_in[32]`` (+8.1 ps of data path on global
routes with the rules), the column registers of the window and output spines, the register port's stages
and a few SRAM data pins.

Hold cells of the ECO
---------------------

New cells of ``6_eco.odb`` against ``5_route.odb`` that are delay cells HB1xp67 to HB4xp67, or are named by
hold repair, counted by the kinds of the endpoints in their fanout. A cell that feeds several kinds counts
in each (4 cells in the base and 2 in the derivative feed both a scan hop and the rest).

======================  =========================  =========================
Kind                    Base                       Derivative
======================  =========================  =========================
window port registers   574                        569
scan-in first flops     6                          7
scan hops               528                        500
store inputs            198                        174
the rest                882                        724
all hold cells          2,184 (2,119 and 65)       1,972 (1,887 and 85)
======================  =========================  =========================

The totals count the repair's cells and then the drivers that the ECO put on hold cells with long output
wires (BUFx4f). The base's repair cells are all HB cells. The derivative's are 1,881 HB cells and 6 BUFx2.

Not measured
------------

* Routing the clock nets alone in detail, which the router does not allow. The finished clock routes stand
  in for it.
* Hold at SS, and the setup that hold cells placed on estimates would cost.
* Hold repair itself on any estimate. Only slack was compared, not which cells a repair would add.
* Earlier netlists. All stages time the routed netlist of ``5_route.odb``, not those of ``3_place`` or
  ``4_cts``.
* Sign-off's extraction. The reference is the route stage's own.
* The tiles' own flops, which the tile views cover. Tile input pins count in the rest.

The summary script fails (exit 1) on a missing TSV, an unparsed value or a kind without endpoints. It was
seen to fail on copies of the base's TSVs with ``global_route_shift.tsv`` removed, with ``n/a`` as one
extracted slack, and with the scan-in first flops removed from ``clock_extracted_shift.tsv``.

Recommendation
--------------

The rule is within 10 ps of extraction on at least 95% of the endpoints under 60 ps and never more than
5 ps optimistic, in both modes and on both tops.

======================  =======================  ==========================================================
Kind                    Stage that meets it      Cause where none does
======================  =======================  ==========================================================
window port registers   placement                (meets it only because the clock error cancels)
scan-in first flops     none                     data path on the ``scan_in`` port wires, optimistic by
                                                 6 to 9 ps even with the rules read
scan hops               none                     clock skew from the estimates' wire values, and with the
                                                 rules 4 endpoints of the derivative at up to +6.4 ps
store inputs            none                     macro clock estimated 26 to 45 ps late, and with the
                                                 rules data paths to the SRAM pins up to 7.3 ps optimistic
the rest                none                     clock skew, and with the rules long data nets 5 to 9 ps
                                                 optimistic on 1.7 to 6.4% of the endpoints
======================  =======================  ==========================================================

Hold can be repaired at placement for the window port registers with the flow as it is. For every other
kind, the first fix is to have the estimates read the extraction rules, which brings their clock arrival
within a few ps of extraction. Scan hops then meet the rule at placement on the base, and on the
derivative 4 endpoints at placement and 1 on global routes miss it by up to 1.4 ps. The long data nets that
remain optimistic by up to 9 ps would need better estimates of those nets before pre-route repair can be
trusted on them.
