Flat timing with the parasitics joined across the tile pins
============================================================

``make flat-timing`` links the top's routed netlist with the tile's in all eight copies. It used to read
the tile's SPEF with ``-path`` for each copy and then the top's. A net that crosses a tile pin then had
two partial networks, and the timer kept the tile's part alone: 1,956 top nets were reported as partly
annotated. The worst flat hold, +3.5 ps at FF, was such a net, from ``u_tile6/u_round_i.rounded[4]``
through the tile's output buffer to the column output register ``u_out_spine.g_column[3].held_i[4]``. The
buffer saw 0.5 fF where the top's wire adds 9.2 fF, so the path was timed early and its hold read
pessimistic, and setup across the edge optimistic.

``flow/checks/join_spef.py`` now writes the tile's SPEF without its 357 port nets, read with ``-path`` for
each copy, and the top's SPEF with each tile's port net joined into the top net at the pin: the pin becomes
an inner node, the tile's resistors and capacitors follow with their names under the copy, and coupling to
other nets is grounded at its own node, as the timer treats it. The south row's ``out_valid`` pins, which
the top leaves open, keep their own nets under the copy's name. The check fails on any driver of a loaded
net without full parasitics. Drivers that reach no input or port are counted apart: 240 ``CON`` pins of
full adders that drive nothing, and the four open ``out_valid`` buffers.

The functional mode reads ``func_mode.sdc`` as sign-off does. Shift mode still frees ``scan_en``, since
OpenSTA passes no clock edge through a clock gate whose SE is held at 1.

Runs: ``make flat-timing`` on the whole sign-off runs of the layouts of 83ee390 (tile) and b7497a0 (top),
before and after the join (commit of this record). Worst slack in ps, all TNS 0:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
     - worst hold across a tile edge, after
   * - func, SS
     - +28.3
     - +28.3
     - +17.6
     - +25.3
     - +58.4 (+23.1 before)
   * - func, FF
     - +216.4
     - +225.7
     - +3.5
     - +10.1
     - +27.4 (+3.5 before)
   * - shift, SS
     - +5190.3
     - +5190.3
     - +23.1
     - +28.3
     - +58.4
   * - shift, FF
     - +5553.0
     - +5553.0
     - +3.5
     - +10.1
     - +27.4

Partly annotated drivers fell from 1,956 to 0. The worst flat hold is now a path inside the top
(``u_loader.coef_data[47]`` to ``coef_data[31]``, +10.1 ps at FF), which sign-off times at +10.0 ps from the
top alone. The worst hold across a tile edge is the same output path as before, now +27.4 ps at FF, above
the tile's own +10.6 ps, so no hold margin needed recovering at the boundary. The worst setup across an edge
at SS is a tile flop through the scan chain to ``scan_out[19]`` at +82.2 ps (+109.7 ps without the top's
wire). Clock arrival at the tile flops rose by about 10 ps at both corners, since the top's wire into each
tile's ``clk`` pin is now counted: mean 325.0 ps at SS against 320.1 ps at the top's registers.
