Shift-mode timing of the scan flops, and scan_en in the functional mode
=========================================================================

Our own flat timing had found that with ``scan_en`` held at 1 OpenSTA gives no clock arrival past the
clock gates, so 22,144 of 23,147 flops went untimed there. We counted what sign-off's own shift mode times,
from the endpoint table (``sta.tsv``) of each timing session of the whole runs on the layouts of 83ee390
(tile) and b7497a0 (top).

Sign-off times every scan flop in shift mode, gated or not, at both corners. The gap was only in our flat
script, which OpenSTA's clock-gate model limits. That script keeps timing shift with ``scan_en`` free, a
superset of shift mode's checks, and says so in its output. Nothing needed a fix in the constraints or the
clock-gate wrapper, and no ``tool:`` row was needed.

The functional mode then left ``scan_en`` and ``test_mode`` free, so its worst setup was a test path
(``scan_en`` to ``u_coef_regs.active[122]/SE``, +25.5 ps). The functional mode now reads
``constraints/LEVEL/func_mode.sdc`` after ``func.sdc``, which holds both at 0 as functional operation has
them. The flow still reads ``func.sdc`` alone with both free, so layout keeps repairing the SI paths and the
layout did not change. At the top, the scan inputs into the tiles then showed up as 32 unlisted crossings
(``scan_in[k]`` to ``u_tile*.scan_in``), now listed as static in the functional mode: scan data is idle
there.

Runs: ``signoff run signoff/LEVEL.toml --only timing,crossings`` on the same layouts (commit of this
record), against the whole runs before.

.. list-table:: Endpoints per mode, the same at SS and FF
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - level, mode
     - scan flops
     - setup ends before
     - setup ends after
     - SI timed before
     - SI timed after
   * - tile, func
     - 2,580
     - 7,762
     - 5,171
     - 2,580
     - 2,580
   * - tile, shift
     - 2,580
     - 5,171
     - 5,171
     - 2,580
     - 2,580
   * - top, func
     - 2,837
     - 11,538
     - 8,675
     - 2,837
     - 2,837
   * - top, shift
     - 2,837
     - 8,636
     - 8,636
     - 2,837
     - 2,837

The top's 2,851 registers also count the eight tiles, the SRAM and the five reset synchronizer flops, which
have no SI. The setup endpoints that the functional mode dropped are the SE pins of the flops and the clock
gates, which ``scan_en`` drives. The SI pins stay timed in the functional mode as well, since the scan flop's
Liberty has no condition on SE.

.. list-table:: Worst slack, ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - before
     - after
     - worst path after
   * - tile, func setup SS
     - +25.5 (``scan_en``)
     - +28.3
     - ``g_tap[4].u_cmul.partial_sum[0][3]`` to ``product_i[15]``
   * - tile, func hold FF
     - +10.6
     - +10.6
     - unchanged, a functional path
   * - tile, shift SI hold SS / FF
     - +29.0 / +10.6
     - +29.0 / +10.6
     -
   * - top, func setup SS
     - +80.1
     - +80.2
     - ``rst_n`` to ``u_clk_reset_sync.retimed_n[0]``
   * - top, shift SI hold SS / FF
     - +23.5 / +10.0
     - +23.5 / +10.0
     -
