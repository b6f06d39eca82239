Register port revision 1, metal-only ECO of the top
==================================================

Revision 1 of the register port (Kahoolawe-CDEQ interface, STATUS; RTL frozen at commit 7517f97) was put
into the spared top's final layout (``build/cdeq_top/6_eco``) by ``make rev1``: synthesis of the revision's
RTL, the patch (``flow/cdeq_top/rev1_patch.py``) and stage 7_rev1 (``flow/cdeq_top/eco_rev1.tcl``), built
from commit 43c089d. The sign-off figures come from ``signoff run signoff/cdeq_top-rev1.toml --record``
(SIGNOFF PASS, 30 checks) on that build, with the tile's base run of the same session beside it.

The patch
---------

The revision changes three things in the netlist: a new register, SWAP_DONE, and the D inputs of
``reg_rdata[5]`` and ``reg_rdata[16]``. The patch script simulates the base's and the revision's netlists on
4096 random words, finds the base nets that carry each term of the new equations (write access, STATUS hit,
reply, reset, the STATUS and ID read selects, write data bit 5, the command code's inverted outputs and the old
D nets of the two read-data bits), and builds the change from 12 gates of the spare mix. It checks the gates
against the equations on the same words before writing the patch.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - term
     - spare
     - inputs
   * - register
     - ``spare_reg_f3_reg_clk``
     - D from ``next``; its QN ``scan_chain_36_245`` stays on chain 36 at position 245
   * - swap_done
     - ``spare_engine_g3_INVx1``
     - QN of the register
   * - write_status, clear_n
     - ``spare_reg_g20_AND2x2``, ``spare_reg_g14_NAND2x1``
     - write access and STATUS hit, then write data bit 5
   * - code_low, code_swap
     - ``spare_reg_g18_NOR2x1``, ``spare_reg_g19_AND2x2``
     - the command code's inverted bits: code 3
   * - set_n, keep_n, next
     - ``spare_reg_g13_NAND2x1``, ``spare_reg_g12_NAND2x1``, ``spare_engine_g24_AOI21x1``
     - reply and code 3; held and not cleared; reset
   * - read_done, rdata5
     - ``spare_reg_g17_NOR2x1``, ``spare_reg_g22_OR2x2``
     - STATUS read and the register, ORed into bit 5's old D
   * - read_id, rdata16
     - ``spare_engine_g2_INVx1``, ``spare_reg_g21_OR2x2``
     - ID read, ORed into bit 16's old D

Every spare stands within 8.2 um of the register port's registers (the reach is 60 um): 9 gates and the flop
from the reg cluster, 3 from the engine cluster. Nothing was short, and 298 of the top's 311 spares are still
free. With the reach set to 5 um the stage stopped: ``no free spare INVx1 within 5.0 um of the register port;
the nearest, spare_engine_g3_INVx1, is 8.1 um away``.

Wires
-----

``build/cdeq_top-rev1/reports/7_rev1.wires.txt`` (``flow/cdeq_top/rev1_wires.py`` on the base's and the
revision's DEF):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - layer
     - touched nets, base (um)
     - after (um)
     - added (um)
   * - M2
     - 54.45
     - 83.08
     - +28.63
   * - M3
     - 64.69
     - 121.07
     - +56.37
   * - M4
     - 35.36
     - 87.59
     - +52.23
   * - M5
     - 26.31
     - 67.11
     - +40.80
   * - M6
     - 20.71
     - 11.25
     - -9.46
   * - M7
     - 10.11
     - 44.42
     - +34.30
   * - all
     - 211.64
     - 414.51
     - +202.87

27 nets were routed again, 12 of them new. To clear its own violations (168 after the first pass, 0 after the
second) the router also moved wires of 235 other nets near the patch, +16.7 um in all, without changing
their pins. The layers touched are M2 to M7 and the vias from M1 to M7 (the patch's pin vias on M1); no M1 wire,
nothing on M8 or M9 and no grid shape changed. The whole top's wire grows from 409,692 to 409,915 um
(the router's totals of 6_eco and 7_rev1).

Sign-off
--------

``[frozen]`` on the base's 6_eco database: base_layers, ports, pins, pin_order, outline and clock_tree, 0
changes each; 0 cells added, removed, resized or moved; 258 nets rerouted (sign-off's count, which compares
wires). Routing 0 violations, DRC 0 violations (258 rules), LVS pass.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - slack (ps)
     - SS
     - TT
     - FF
   * - setup, func (ports)
     - +73.2 (+82.3 internal)
     - +180.0
     - +225.9
   * - hold, func
     - +23.3
     - +16.4
     - +10.5
   * - setup, shift
     - +5,154
     - +5,399
     - +5,537
   * - hold, shift
     - +23.3
     - +16.4
     - +10.5

The base's figures (``signoff run signoff/cdeq_top-eco.toml --record``) are the same to 0.1 ps, but for
shift setup, which is up to 1.8 ps better there (+5,156, +5,400 and +5,538 ps). Its worst path,
``reg_addr[15]`` to ``reg_rdata[7]``, passes through none of the patch's gates, and its wires moved with the
router's clean-up around the patch. The patch's own paths are on ``reg_clk`` with its 10 ns cycle.

IR drop at the virus: 1.193% VDD (8.35 mV at ``u_tile7``'s feed point) and 1.300% VSS (9.10 mV at
``u_tile1``'s), as on the base; power 193.2 mW, as on the base. Clock: spread 43.5 ps, port registers 21.7 ps
from the mean (limit 33.3 ps), slew 54.3 ps at TT (limit 60 ps), as on the base.

Function: bench 16 of 16 runs on the revision's RTL, among them ``test=swap_done``; gatesim 24 of 24 (the
12 runs on the synthesized and on the final netlist, each from three random starts and from all ones), so
the bench passes in gate simulation on the ECO netlist. Mutants 30 of 30 and 20 of 20 control; lines 100%,
branches 99.07%. equiv and rtl pass.

Project checks on the build
---------------------------

- ``make cdeq_top-rev1-equiv``: EQUIVALENT (exit 0), final netlist against the revision's RTL.
- The same target with the base's final netlist in place of the revision's: NOT-EQUIVALENT (exit 1), first
  differing output ``reg_rdata[16]``, the ID's revision bit. The check sees a netlist without the change.
- ``make scan-shift-cdeq_top-rev1``: 38 of 38, every chain shifts with its base length (chain 36: 338 flops).
- ``rev1_wires.py`` with the base's 5_route DEF in place of 6_eco stops (exit 1): 277 other nets with other
  pins and a different grid, the hold buffers and straps of the base's own ECO.

Weak points
-----------

- The router moved wires of 235 nets that the change does not touch. Their pins are unchanged and sign-off
  times and checks the whole layout again, but a mask change of this revision covers more metal than the
  27 nets.
- The case of a set and a clearing write on one ``reg_clk`` edge is not forced by the bench (design review V4).
- The patch script is written for this change: it names the revision's terms and gates. A later change
  needs a patch of its own; the stage, the reach and the checks stay.
