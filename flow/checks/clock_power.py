#!/usr/bin/env python3
"""The derivative's clock tree buffers against the base's, at one speed grade, from sign-off's power tables.

Release 1.6's target (Kahoolawe-CDEQ specification, Clock and hold recovery, Targets of release 1.6): the
derivative's clock-tree buffer power at the virus is no more than the base's. Both tops have the same tiles,
spine and register port, so their trees serve the same registers but for the store. Each top's cells are
given units by flow/checks/power_units.py, and the unit "clock tree buffers" (the tree builder's and the
balance's buffers, and repair buffers behind them) is summed in each.

Usage: clock_power.py BASE_RUN DERIVATIVE_RUN, each a sign-off run's folder with power/instances.tsv and
layout/final.v. Exit 1 when the derivative draws more, or when a table cannot be read.
"""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_units  # noqa: E402

UNIT = "clock tree buffers"


def unit_power(level, run):
    table = run / "power" / "instances.tsv"
    netlist = run / "layout" / "final.v"
    for path in (table, netlist):
        if not path.is_file():
            raise ValueError(f"missing file {path}")
    power = power_units.read_table(table)
    units = power_units.assign_units(level, power, power_units.read_netlist(netlist))
    names = [name for name, unit in units.items() if unit == UNIT]
    if not names:
        raise ValueError(f"{table}: no cells of the unit {UNIT!r}")
    return len(names), 1e3 * sum(power[name][4] for name in names)


def main():
    if len(sys.argv) != 3:
        sys.exit("FAIL usage: clock_power.py BASE_RUN DERIVATIVE_RUN")
    base_run, derivative_run = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        base_cells, base_mw = unit_power("cdeq_top", base_run)
        derivative_cells, derivative_mw = unit_power("cdeq_top128", derivative_run)
    except (OSError, ValueError) as error:
        print(f"FAIL clock power: {error}")
        sys.exit(1)
    verdict = "pass" if derivative_mw <= base_mw else "FAIL"
    print(f"{verdict} clock power: derivative {derivative_mw:.3f} mW in {derivative_cells} cells ({derivative_run}), "
          f"base {base_mw:.3f} mW in {base_cells} cells ({base_run}); the derivative's may be no more than the base's")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
