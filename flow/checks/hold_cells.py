#!/usr/bin/env python3
"""Hold cells in a top's final netlist, and their share placed before detailed routing.

Release 1.6's targets (Kahoolawe-CDEQ specification, Clock and hold recovery, Targets of release 1.6): each
top's hold cells in all are no more than release 1.5's, counted the same way in release 1.5's final netlists,
and at least three quarters of them are placed before detailed routing.

A hold cell is any cell that a hold repair put in: the cells named hold followed by digits, which both the
hold repairs and the hold step of setup repair name so (HB1xp67 to HB4xp67, BUFx2 and BUFx4), and the ECO's
drivers of hold cells, named hold_driver followed by digits (BUFx4f). The route stage's netlist, written
after detailed routing and before the ECO, holds the cells placed before detailed routing.

Usage: hold_cells.py TOP FINAL_NETLIST ROUTE_NETLIST. Exit 1 when a bound is missed, when a netlist cannot be
read, holds no instance or no hold cell, or holds a hold cell of another kind, or when a hold cell of the
route stage is missing from the final netlist.
"""
import re
import sys
from pathlib import Path

# Release 1.5's final netlists (commit db9311a), rebuilt with make cdeq_tile-final cdeq_top-final
# cdeq_top128-final and counted by this script
BOUNDS = {"cdeq_top": 2189, "cdeq_top128": 1977}
LEAST_SHARE = 0.75

HOLD_NAME = re.compile(r"^hold[0-9]+$")
DRIVER_NAME = re.compile(r"^hold_driver[0-9]+$")
HOLD_MASTERS = re.compile(r"^(HB[1-4]xp67|BUFx2|BUFx4)_ASAP7_75t_(L|SL|R)$")
DRIVER_MASTERS = re.compile(r"^BUFx4f_ASAP7_75t_(L|SL|R)$")
# An instance: master, name (plain or escaped) and the open bracket of its connections
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


class CheckError(Exception):
    pass


def hold_cells(path):
    """The hold cells of a netlist as {name: master}, and the number of instances read"""
    if not path.is_file():
        raise CheckError(f"missing netlist {path}")
    cells = {}
    instances = 0
    with path.open() as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            instances += 1
            master, name = match.groups()
            name = name.lstrip("\\")
            if HOLD_NAME.match(name):
                if not HOLD_MASTERS.match(master):
                    raise CheckError(f"{path}: hold cell {name} is a {master}")
            elif DRIVER_NAME.match(name):
                if not DRIVER_MASTERS.match(master):
                    raise CheckError(f"{path}: driver of hold cells {name} is a {master}")
            else:
                continue
            cells[name] = master
    if instances == 0:
        raise CheckError(f"{path}: no instances read")
    if not cells:
        raise CheckError(f"{path}: no hold cells")
    return cells, instances


def main():
    if len(sys.argv) != 4:
        sys.exit("FAIL usage: hold_cells.py TOP FINAL_NETLIST ROUTE_NETLIST")
    top, final_path, route_path = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    if top not in BOUNDS:
        sys.exit(f"FAIL hold cells: no bound for {top}")
    try:
        final, final_instances = hold_cells(final_path)
        route, _ = hold_cells(route_path)
        lost = sorted(set(route) - set(final))
        if lost:
            raise CheckError(f"{len(lost)} hold cells of {route_path} are missing from {final_path}, "
                             f"such as {lost[0]}")
    except (OSError, CheckError) as error:
        print(f"FAIL hold cells {top}: {error}")
        sys.exit(1)
    drivers = sum(1 for name in final if DRIVER_NAME.match(name))
    share = len(route) / len(final)
    kinds = {}
    for master in final.values():
        kind = master.split("_")[0]
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"{top}: {final_instances} instances in {final_path}; hold cells by kind: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    count_verdict = "pass" if len(final) <= BOUNDS[top] else "FAIL"
    share_verdict = "pass" if share >= LEAST_SHARE else "FAIL"
    print(f"{count_verdict} hold cells {top}: {len(final)} in the final netlist, the ECO's {drivers} drivers "
          f"included; at most {BOUNDS[top]} (release 1.5's, counted alike)")
    print(f"{share_verdict} hold cells before detailed routing {top}: {len(route)} of {len(final)}, "
          f"{100 * share:.1f}% (at least {100 * LEAST_SHARE:.0f}%)")
    sys.exit(0 if count_verdict == share_verdict == "pass" else 1)


if __name__ == "__main__":
    main()
