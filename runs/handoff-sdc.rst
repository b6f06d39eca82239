Stand-alone constraints for chip integration
=============================================

The flow's SDC files source the sign-off command's SDC procedures, which place each port budget against the
register nearest the mean clock arrival once the tree is built. Chip integration cannot read that, so
``make handoff`` now writes plain SDC. ``flow/handoff/sdc.tcl`` reads a mode's SDC files in OpenSTA on the
hand-off netlist and SPEF, lets those procedures resolve the budgets there, and writes the result with
``write_sdc``: every port delay is a number with ``-reference_pin`` on one register's clock pin.

The first version wrote one file a mode, with both corners loaded. It missed sign-off by up to 8.3 ps: no
register sits at the mean arrival at both corners, and the procedures pick one per session. The second cause
was the SPEF. The flow's own extraction read setup 4 ps apart from sign-off's, and OpenROAD's extractor
with the technology LEF alone 8 ps apart at the top, since that LEF gives no via resistance. The hand-off
SPEF is now OpenROAD's extraction after the platform's RC settings, which set the via resistance, and each
mode gets one SDC a corner, ``LEVEL_MODE_CORNER.sdc``.

``make handoff-check`` reads each SDC alone, with the hand-off netlist and SPEF, in a fresh session of its
corner, and fails when the worst setup or hold slack lies more than 3 ps from the sign-off run's figure or
when a session gives no figure. In shift mode it holds the flops' own SE pins at 1 in place of
``scan_en``, since OpenSTA passes no clock through a clock gate whose SE is held at 1 (74 of 2,580 tile
flops would be clocked). The first versions failed it, as listed above.

The abstract LEF of the top obstructed every layer over the whole outline, the keep-out included.
``flow/handoff/lef_keepout.py`` now cuts the keep-out out of each obstruction (13 of them) and fails on a LEF
with no obstruction over the keep-out, as a second pass over its own output showed.

Runs: ``make handoff`` and ``make handoff-check`` on the final layouts, against the whole sign-off runs of
``signoff/cdeq_tile-eco.toml`` and ``signoff/cdeq_top-eco.toml`` (commit of this record). Slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 26 17 17 17 17

   * - level, mode, corner
     - setup, SDC
     - setup, sign-off
     - hold, SDC
     - hold, sign-off
   * - tile, func, SS
     - +28.3
     - +28.3
     - +28.6
     - +28.6
   * - tile, func, FF
     - +125.2
     - +125.2
     - +9.5
     - +9.5
   * - tile, shift, SS
     - +5770.1
     - +5772.8
     - +28.6
     - +28.6
   * - tile, shift, FF
     - +5864.1
     - +5866.8
     - +9.5
     - +9.5
   * - top, func, SS
     - +71.9
     - +71.9
     - +24.7
     - +24.7
   * - top, func, FF
     - +220.7
     - +220.7
     - +10.7
     - +10.7
   * - top, shift, SS
     - +5221.1
     - +5219.0
     - +24.5
     - +24.7
   * - top, shift, FF
     - +5568.2
     - +5567.3
     - +10.7
     - +10.7

Every item lies within 3 ps, the largest gaps in shift mode (up to 2.7 ps on setup), where the check's
emulation of ``scan_en`` at the flops' SE pins stands in for sign-off's own treatment of the clock gates.
