The base's SRAM behind a gate, timed on release 1.5
===================================================

Before the base's SRAM got its clock gate we timed both of the gate's effects on release 1.5's routed base
(``6_eco.odb`` of the release run on a clean clone of d44701c, with that stage's own extraction).
``flow/checks/store_gate_trial.tcl`` times the SRAM's paths as routed, then puts an ICGx4 in place of the
SRAM's leaf buffer (clock on the buffer's input net, gated clock on the SRAM's clock pin, enable on the chip
enable's net) and times them again. The gate takes the buffer's wires, so the figures hold for a gate in the
rows next to the clock pin, which is where the flow puts it. Each grade is its own run, at 625 ps and at
666.7 ps.

The flow's extraction reads the SRAM's worst input path 14 ps below sign-off's: +27.4 ps here against
sign-off's +41.5 ps at 625 ps (``u_bist.issue_enable`` to ``wd_in[165]``, cdeq_top-1600 of the release run).
We take the changes from these runs and the starting point from sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - as routed
     - gated
   * - SRAM clock pin against its 358 registers' mean, SS
     - +6.4 ps
     - +30.2 ps
   * - the same, FF
     - +1.1 ps
     - +11.7 ps
   * - setup into ``wd_in``, SS, 625 / 666.7 ps
     - +27.4 / +69.1 ps
     - +50.0 / +91.7 ps
   * - setup into ``addr_in``, SS, 625 ps
     - +90.9 ps
     - +113.4 ps
   * - setup out of ``rd_out``, SS, 625 / 666.7 ps
     - +100.1 / +141.8 ps
     - +75.0 / +116.7 ps
   * - setup into ``ce_in``, SS, 625 / 666.7 ps
     - +216.0 / +257.7 ps
     - +236.6 / +278.3 ps
   * - setup into the gate's enable, SS, 625 / 666.7 ps
     -
     - +174.8 / +216.5 ps
   * - hold into ``wd_in``, FF
     - +22.1 ps
     - +10.9 ps
   * - hold into the gate's enable, FF
     -
     - +125.2 ps
   * - hold out of ``rd_out``, FF
     - +196.7 ps
     - +206.5 ps

An ICGx4 in the leaf buffer's place puts the SRAM 23.8 ps later at SS and 10.6 ps later at FF. Aimed there, it
gives the write data 22.6 ps more setup and takes 11.2 ps of hold from them, and the read path loses 25.1 ps.
The enable is captured at the gate's clock pin, 41 ps earlier than at the SRAM's ``ce_in``, and still has
174.8 ps at 625 ps. It needs no register of its own one cycle ahead.

The base's window
-----------------

Sign-off's worst path at 625 ps is the write data's, +41.5 ps with the SRAM at +6.4 ps. Keeping it at the
1.6 GHz floor of +36.5 ps allows 5 ps less, so the SRAM may come no earlier than +2 ps at SS. At FF the write
data's hold of +22.1 ps at +1.1 ps reaches the flow's hold margin of 12 ps at +11 ps, so from +10 ps at FF the
SRAM's inputs need no delay cells. The gate moved the SRAM 0.45 ps at FF for each ps at SS, which puts that
bound at +25 ps at SS. There the read path keeps 81 ps at 625 ps. The base's window is therefore +2 to +25 ps
at SS and at most +10 ps at FF, inside the general bound of -100 to +40 ps, and the clock report and the route
check hold the base to it.
