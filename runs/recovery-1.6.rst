Clock and hold recovery, release 1.5 against 1.6
================================================

Release 1.6 gates the base's SRAM clock, repairs most hold before detailed routing and makes both tops'
clock trees shallower. The layouts of both tops are those of commit 5cb5a03's flow with the RTL of be3e42d
(the same flow, configurations and RTL as the release commit), and the sign-off figures come from the record
runs with ``--record`` of ``cdeq_top-eco``, ``cdeq_top-1600``, ``cdeq_top128-eco`` and ``cdeq_top128-1600``
(``runs/signoff/*-1.6.txt``). Release 1.5's figures are those of its record runs and flow logs
(``runs/derivative-1.5.rst``). Flow figures come from the stage logs and reports of the same build.

Base store gate
---------------

An ICGx4 stands 2.8 um from the SRAM's clock pin and takes the input of the nearest ungated leaf buffer
after the tree is built. On the routed base the SRAM sees ``clk`` +12.6 ps after its 358 registers' mean at
SS and +3.0 ps at FF, inside the base's window of +2 to +25 ps and at most +10 ps. The store's paths, timed
by ``flow/checks/store_gate_trial.tcl`` on the routed base at 625 ps (666.7 ps): write data +73.1 ps
(+114.8 ps), read path +110.1 ps (+151.8 ps), chip enable +145.4 ps, the gate's enable +171.0 ps (+212.7 ps)
with +92.5 ps of hold. Release 1.5's flow read +27.4 ps on the write data with the SRAM at +6.4 ps.

The window's check was seen to fail once: with the window narrowed to +2 to +5 ps in a scratch session on
the routed base, the clock report counted the SRAM over its window in both modes at SS (``store_clock_over``
2), and the route check failed on that count.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base 1.5 GHz, 1.5 / 1.6
     - base 1.6 GHz, 1.5 / 1.6
     - derivative 1.5 GHz, 1.5 / 1.6
     - derivative 1.6 GHz, 1.5 / 1.6
   * - setup, functional, SS (release floor)
     - +83.2 / +87.7 ps (+78.2)
     - +41.5 / +46.0 ps (+36.5)
     - +72.1 / +74.4 ps (+67.1)
     - +30.4 / +32.7 ps (+25.4)
   * - worst setup path
     - ``u_tile2/scan_out[0]`` to ``scan_out[8]``
     - ``u_tile2/scan_out[0]`` to ``scan_out[8]``
     - ``u_tile3/scan_out[3]`` to ``scan_out[15]``
     - ``u_tile3/scan_out[3]`` to ``scan_out[15]``
   * - hold, both modes, FF (target +9.6)
     - +10.4 / +11.5 ps
     - +10.4 / +11.5 ps
     - +9.6 / +11.5 ps
     - +9.6 / +11.5 ps
   * - worst hold path
     - register port stage to stage
     - register port stage to stage
     - register port ``reg_rdata`` scan hop
     - register port ``reg_rdata`` scan hop
   * - power at the virus (release target)
     - 165.1 / 160.8 mW (161.5)
     - 175.9 / 171.3 mW (172.0)
     - 165.9 / 164.1 mW (165.7)
     - 176.6 / 174.6 mW (176.4)
   * - store's macros' clock pins (internal power)
     - 4.03 / 0.07 mW
     - 4.30 / 0.07 mW
     - 0.07 / 0.07 mW
     - 0.07 / 0.07 mW
   * - clock tree buffers, power
     - 4.38 / 3.89 mW
     - 4.67 / 4.14 mW
     - 4.68 / 3.78 mW
     - 4.99 / 4.03 mW
   * - hold buffers, power
     - not recorded / 0.50 mW
     - not recorded / 0.54 mW
     - not recorded / 0.44 mW
     - not recorded / 0.47 mW
   * - static drop, worst rail (limit 1.8%)
     - 1.124% / 1.122%
     - 1.199% / 1.197%
     - 1.124% / 1.121%
     - 1.199% / 1.196%
   * - registers' mean ``clk`` arrival, SS
     - 290.3 / 296.6 ps
     - the same
     - 319.7 (flow) / 287.7 ps
     - the same
   * - port registers from the mean, ``clk``, SS
     - 7.7 / 10.3 ps
     - the same
     - 5.2 / 11.1 ps
     - the same

The gate takes the base's SRAM clock pin from 4.03 to 0.07 mW at 1.5 GHz, and the shallower trees take
0.5 mW from the base's clock tree buffers and 0.9 mW from the derivative's. The derivative's tree now draws
less than the base's. The worst setup paths of both tops are now the tiles' scan outputs to the ports, not
the store's paths. Release 1.5's records give no figure for its hold buffers' power, so that row has
release 1.6's alone, from ``flow/checks/power_units.py`` on each run's power table.

Hold cells
----------

.. list-table::
   :header-rows: 1

   * - hold cells
     - base 1.5
     - base 1.6
     - derivative 1.5
     - derivative 1.6
   * - clock stage, store inputs on placement estimates
     - 0
     - 88
     - 0
     - 0
   * - route stage, on the global routes
     - 0
     - 1,480
     - 0
     - 1,084
   * - ECO on the extracted wires, delay cells
     - 2,119 (65 drivers besides)
     - 369
     - 1,881 (91 others besides)
     - 475
   * - ECO, drivers of hold cells with long output wires
     - (65)
     - 83
     - (85)
     - 59
   * - in all, drivers counted
     - 2,184
     - 2,020
     - 1,972
     - 1,618
   * - share placed before detailed routing
     - 0%
     - 77.6%
     - 0%
     - 67.0%

The ECO's cells by the kind of endpoint that they feed (``make hold-estimate``, ``runs/hold-estimate-1.6``):
base 0 window, 5 scan-in, 214 scan hops, 173 store inputs, 62 rest; derivative 67, 4, 191, 116 and 160. Most
of the ECO's cells in the derivative go to endpoints that the route stage had already brought to the 12 ps
margin on its estimates and that extraction put a few ps lower. A repair before routing aimed 5 ps past the
margin took those away (83.1% before routing) but put 2,173 cells in all against release 1.5's 1,972, and
2,294 against 2,119 in the base, so the release keeps both repairs at the same margin and lists the
derivative's share as missed.

Estimates against extraction, endpoints repaired before routing
---------------------------------------------------------------

The route stage compares every endpoint that it repaired with its extracted slack
(``5_route.hold_estimate.tsv``):

.. list-table::
   :header-rows: 1

   * - kind
     - base: endpoints, within 10 ps, most optimistic
     - derivative: endpoints, within 10 ps, most optimistic
   * - window port registers
     - 184, 100%, +3.3 ps
     - 184, 100%, +2.5 ps
   * - scan hops
     - 208, 100%, +4.1 ps
     - 236, 100%, +5.2 ps
   * - the rest
     - 199, 100%, +2.6 ps
     - 204, 100%, +2.6 ps
   * - all
     - 591, 100%, +4.1 ps
     - 624, 100%, +5.2 ps

The derivative's one endpoint over 5 ps is a scan hop in the window spine
(``u_window_spine.g_column[1].held_q[23]``, estimated 20.9 ps, extracted 15.6 ps). The store's inputs, repaired
on placement estimates in the clock stage, are not in this table: the clock stage repaired 88 of them in the
base and none in the derivative, whose macros come 11 to 38 ps early at SS. ``make hold-estimate`` on the
routed tops gives every kind at every stage; on both tops the store's inputs meet the 10 ps and 5 ps bars on
placement estimates from the extraction rules.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - figure (flow, routed, SS)
     - base 1.5
     - base 1.6
     - derivative 1.5
     - derivative 1.6
   * - registers' mean ``clk`` arrival
     - 287.3 ps
     - 293.7 ps
     - 319.7 ps
     - 286.4 ps
   * - balance buffers
     - 129
     - 115
     - 281
     - 98
   * - tiles' pins, mean arrival
     - 174.6 ps (clock stage)
     - 158.7 ps
     - 211.1 ps (clock stage)
     - 146.9 ps
   * - store's clock pins from their registers' mean, SS
     - +6.4 ps
     - +12.6 ps
     - -7.1 to +9.1 ps
     - -38.2 to -11.4 ps
   * - the same, FF
     - +1.1 ps
     - +3.0 ps
     - -9.3 to +2.2 ps
     - -27.4 to -14.4 ps
   * - SLVT share, routed
     - 2.0%
     - 1.6%
     - 10.7%
     - 2.1%

Macro 3 of the derivative came 26 ps early of its aim after three rounds of the aim. It stays within the
general bound of -100 ps, and being early costs its inputs no hold.

Area and wire
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.5
     - base 1.6
     - derivative 1.5
     - derivative 1.6
   * - routed cells, top (flow, 6_eco)
     - 17,025
     - 16,613
     - 17,184
     - 16,084
   * - placed cell area, top (flow, 6_eco)
     - 32,332.2 um2
     - 32,323.4 um2
     - 32,273.5 um2
     - 32,171.9 um2
   * - cell area (sign-off figure)
     - 2,266.3 um2
     - 2,257.4 um2
     - 2,319.0 um2
     - 2,217.5 um2
   * - wire length (sign-off figure)
     - 405,210 um
     - 413,130 um
     - 469,080 um
     - 422,420 um

The base's wire is 2% longer than release 1.5's and the derivative's 10% shorter. The runs do not split the
wire by net, so what moved it is not measured.

Not checked
-----------

The store's inputs repaired in the clock stage are not compared endpoint by endpoint with their extracted
slack in the stage itself, only by kind in ``make hold-estimate``. Glitch power is left out of every power
figure, as sign-off notes.
