Base against derivative at both grades (release 1.5)
====================================================

The base, ``cdeq_top``, and the derivative, ``cdeq_top128``, share the tile's database, the outline, the
pins, the constraints and the stage scripts; the derivative holds its 128 banks in four 128 by 64 macros
with a clock gate each, where the base has one 64 by 256 SRAM on an ungated leaf. Both layouts are
implemented at 625 ps and judged at each grade by a configuration of their own.

Sources: the base's figures are its release 1.4 record runs, whose layout release 1.5 leaves byte for byte
as it was (``runs/signoff/cdeq_top-eco-1.4.txt``, ``cdeq_top-1600-1.4.txt``); the derivative's are the record
runs ``runs/signoff/cdeq_top128-eco-1.5.txt`` and ``cdeq_top128-1600-1.5.txt``, all four SIGNOFF PASS with 30
checks. Rows marked flow come from the flow's own reports (``build/TOP/reports``), and unit power from
``flow/checks/power_units.py`` on each run's power table. The paths into and out of the macros were timed on
the derivative's ECO database with the flow's extraction (``report_checks`` to the macros' input pins and
from their outputs, at 625 ps).

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base 1.5 GHz
     - derivative 1.5 GHz
     - base 1.6 GHz
     - derivative 1.6 GHz
   * - setup, functional, SS
     - +83.2 ps
     - +72.1 ps
     - +41.5 ps
     - +30.4 ps
   * - worst path
     - ``u_bist.issue_enable`` to the SRAM's ``wd_in[165]`` (BIST to store)
     - ``u_tile0/scan_out[2]`` to ``scan_out[2]`` (tile to south pin)
     - as at 1.5 GHz
     - as at 1.5 GHz
   * - hold, both modes, FF
     - +10.4 ps
     - +9.6 ps
     - +10.4 ps
     - +9.6 ps
   * - shift, SS
     - +5.23 ns
     - +5.16 ns
     - +5.23 ns
     - +5.16 ns

In the derivative the worst path into a macro is ``u_bist.issue_even`` to ``g_macro[3].u_ram/wd_in[10]``,
+60.0 ps at 625 ps, and the worst out of one ``g_macro[2].u_ram/rd_out`` to ``u_bist.group_differs[9]``,
+80.5 ps; hold into the macros is +25.5 ps at FF. The base's own worst path, the BIST's enable into the SRAM's
data pins, is no longer the worst in the derivative, whose store's inputs are spread over four macros with a
quarter of the data pins each.

Power and drop
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base 1.5 GHz
     - derivative 1.5 GHz
     - base 1.6 GHz
     - derivative 1.6 GHz
   * - block at the virus (goal 170.7 / 182.0 mW)
     - 165.1 mW
     - 165.9 mW
     - 175.9 mW
     - 176.6 mW
   * - coefficient store, counted by the limits
     - 3.0 mW
     - 6.0 mW
     - 3.0 mW
     - 6.0 mW
   * - coefficient store, Liberty (macros and their gates)
     - 4.16 mW
     - 0.59 mW
     - 4.43 mW
     - 0.59 mW
   * - of it, the macros' clock pins
     - 4.03 mW
     - 0.07 mW
     - 4.30 mW
     - 0.07 mW
   * - clock tree buffers
     - 4.38 mW
     - 4.68 mW
     - 4.67 mW
     - 4.99 mW
   * - window spine repeaters
     - 8.66 mW
     - 9.37 mW
     - 9.24 mW
     - 10.00 mW
   * - top's own cells
     - 26.75 mW
     - 24.60 mW
     - 28.53 mW
     - 26.20 mW
   * - static drop, top (limit 1.8%)
     - 1.124% VSS
     - 1.124% VSS
     - 1.199% VSS
     - 1.199% VSS
   * - drop before the ECO
     - 1.129%
     - 1.129%
     - 1.204%
     - 1.204%
   * - IR budget at 1.25 times the virus (limit 3%)
     - 1.81%
     - 1.82%
     - 1.94%
     - 1.94%

The gates take the store's clock pins from 4.0 mW to 0.07 mW, since the virus reads the store only on its
LOADs. The derivative still draws 0.8 mW more than the base at 1.5 GHz: the limits count 3 mW more for four
macros, the deeper clock tree draws 0.3 mW more and the window spine's repeaters 0.7 mW more, against the
3.6 mW that the gates save. The specification's estimate was 164.6 mW. The worst drop of both tops is at
``u_tile1``'s feed point, far from the store, so the store's change leaves it where it was.

Area, cells and clocks
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - derivative
   * - synthesized cells (sign-off size)
     - 6,652
     - 6,722
   * - routed cells, tiles and fillers aside (sign-off placement)
     - 17,016
     - 17,172
   * - cell area, top's own cells
     - 2,266.3 um2
     - 2,319.0 um2
   * - routed utilization (sign-off)
     - 71.0%
     - 70.8%
   * - routed wire length
     - 405,210 um
     - 469,081 um
   * - SLVT placed (``make slvt-check``), routed (flow)
     - 1.5%, 2.0%
     - 2.7%, 10.7%
   * - control pocket and band, placed utilization (flow)
     - 13.3% of 2,465.9 um2
     - 18.4% of 1,848.4 um2
   * - clock spread at the registers (sign-off clocks)
     - 26.4 ps
     - 27.6 ps
   * - port registers from the mean, ``clk`` and ``reg_clk``, SS
     - 7.7 ps, 9.8 ps
     - 5.2 ps, 8.2 ps
   * - clock edge at the registers, TT
     - 24.6 ps
     - 27.6 ps
   * - registers' mean clock arrival, SS (flow, routed)
     - 287.3 ps
     - 319.7 ps
   * - store macros' clock pins from their registers' mean, SS and FF (flow, routed)
     - SRAM +6.7 ps and +3.3 ps
     - -7.1 to +9.1 ps and -9.3 to +2.2 ps
   * - spare cells
     - 290 (1.70%)
     - 311 (1.81%)

The derivative's wire is 16% longer: the four macros' 292 inputs and 256 outputs are spread over the cluster
and its channel, where the base's SRAM had one pin edge. Its tree is 32 ps deeper and the balance put in 281
buffers against 129 (``runs/cdeq_top128-store.rst``).
