Register port bench: SWAP_DONE against a clearing write
=======================================================

The interface gives SWAP_DONE a fixed priority: a completion and a clearing write in the same cycle leave it
set (Kahoolawe-CDEQ interface, STATUS). ``tests/reg_port/cdeq_reg_port_tb.sv`` checks this on
``cdeq_reg_port`` alone, linked with the kit's cell models for the clock gates of the staging registers.
``reg_clk`` runs at 100 MHz and ``clk_reset_n`` is held at 1. The bench plays the command engine's side of the
handshake itself. It raises ``acknowledge`` as a level once the port's request is up, drops it after the
request falls, and drives a new ACTIVE_BANK for each SWAP, so that every STATUS read also shows whether the
completion landed. After ``reg_rst_n`` and the status refresh it runs a SWAP alone, a clearing write alone,
and three SWAPs with a STATUS write of 0x20 placed around the completion. STATUS is read through the port
once BUSY reads 0. Any mismatch stops the run with an error, and a run that passes ends with the line
``PASS cdeq_reg_port_tb`` after 0.76 µs of simulated time. The bench fails itself at 10 µs.

The completion edge follows from the port's acknowledge synchronizer. An acknowledge raised at a falling
edge of ``reg_clk`` is taken at the next rising edge A, and the reply updates STATUS at edge A+2. A transfer
whose request is raised at a falling edge is performed at the second rising edge after it. The STATUS write
therefore starts one falling edge after the acknowledge is raised to share edge A+2 with the completion, and
starts together with it or two falling edges later to land one edge before or after. The bench counts the
edges on which the port's ``reply`` (with code SWAP) and its ``write_access`` to STATUS act, and checks that
they are the ones intended.

.. list-table::
   :header-rows: 1
   :widths: 26 26 14 14 20

   * - case
     - edges (completion, write)
     - SWAP_DONE expected
     - ``rtl/``
     - clear wins
   * - SWAP alone
     - completion only
     - 1
     - pass
     - pass
   * - clearing write alone
     - write only
     - 0
     - pass
     - pass
   * - same edge
     - 43, 43
     - 1
     - pass
     - FAIL, reads 0
   * - write one edge before
     - 56, 55
     - 1
     - pass
     - pass
   * - write one edge after
     - 68, 69
     - 0
     - pass
     - pass

The target is ``reg-port-bench`` in ``flow/reg_port.mk``, which is named on the command line next to the
Makefile. ``BUILD`` is a build folder outside the checkout. On ``rtl/cdeq_reg_port.sv`` all 13 checks pass
and make exits 0::

    make -f Makefile -f flow/reg_port.mk reg-port-bench BUILD_DIR=$BUILD

    pass same edge: completion at edge 43, clearing write at edge 43
    pass same edge: STATUS 00001120, SWAP_DONE reads 1, expected 1
    pass write one edge before: STATUS 00002a20, SWAP_DONE reads 1, expected 1
    pass write one edge after: STATUS 00003f00, SWAP_DONE reads 0, expected 0
    13 passed, 0 failed
    PASS cdeq_reg_port_tb

To see the bench fail, we made a copy of the port in the build folder with the priority reversed, so that the
clearing write wins, by this sed command, and ran the bench on it through ``REG_PORT_RTL``::

    sed 's/end else if (reply && (command_code == CODE_SWAP)) begin/end else if (reply \&\& (command_code == CODE_SWAP) \&\& !(write_access \&\& hit_status \&\& reg_wdata[SWAP_DONE_BIT])) begin/' rtl/cdeq_reg_port.sv > $BUILD/cdeq_reg_port_clear_wins.sv
    make -f Makefile -f flow/reg_port.mk reg-port-bench BUILD_DIR=$BUILD REG_PORT_RTL=$BUILD/cdeq_reg_port_clear_wins.sv

    pass same edge: completion at edge 43, clearing write at edge 43
    FAIL same edge: STATUS 00001100, SWAP_DONE reads 0, expected 1
    pass write one edge before: STATUS 00002a20, SWAP_DONE reads 1, expected 1
    pass write one edge after: STATUS 00003f00, SWAP_DONE reads 0, expected 0
    12 passed, 1 failed
    reg-port-bench: failed, simulation exit 1

The copy differs from the RTL in that one line, and make exits 2. Only the same-edge check fails. The
other 12 checks pass, both neighbouring cases included.
