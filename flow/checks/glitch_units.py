#!/usr/bin/env python3
"""Timed against zero-delay power of a level by unit, from two per-instance power tables of the same netlist,
with the transitions of each unit's nets in the two windows' dumps where they are given."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_units import OUTPUT_PINS, assign_units, read_netlist, read_table  # noqa: E402

PORT_UNIT = "tile inputs"


def vcd_transitions(path, scope):
    """Transitions of each net directly in scope (dotted), by bit, after the window's starting values."""
    wanted = scope.split(".")
    names = collections.defaultdict(list)
    stack = []
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and stack == wanted:
                width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                bits = [name]
                if width > 1:
                    high, low = (int(bound) for bound in re.match(r"\[(\d+):(\d+)\]", words[5]).groups())
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                names[code].append(bits)
            elif words[0] == "$enddefinitions":
                break
        if not names:
            raise ValueError(f"{path}: no nets in scope {scope}")

        counts = collections.Counter()
        values = {}
        started = False
        for line in dump:
            if line.startswith("$dumpvars"):
                continue
            if line.startswith("$end"):
                started = True
                continue
            if line[0] == "#":
                continue
            if line[0] in "br":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:].strip()
            if code not in names:
                continue
            width = len(names[code][0])
            if len(value) < width:
                value = value.rjust(width, value[0] if value[0] in "xz" else "0")
            previous = values.get(code)
            values[code] = value
            if not started or previous is None:
                continue
            for bits in names[code]:
                for bit, old, new in zip(bits, previous, value):
                    if old != new:
                        counts[bit] += 1
    return counts


def net_units(netlist, unit):
    """Unit of each net, by the unit of the cell that drives it; undriven nets are the level's inputs."""
    found = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                found[net.lstrip("\\")] = unit.get(name, "other logic")
    return found


def table(level, timed, zero, netlist, transitions=None, fold=0.0):
    """RST list-table of power and transitions by unit, and the rows as a dict."""
    unit = assign_units(level, zero, netlist)
    rows = collections.defaultdict(lambda: {"cells": 0, "zero": 0.0, "timed": 0.0, "zero_tr": 0, "timed_tr": 0})
    for name, (cell, *power) in zero.items():
        label = unit.get(name, "other logic")
        if label == "fill and taps":
            continue
        if name not in timed:
            raise ValueError(f"{name} is in the zero-delay table only")
        rows[label]["cells"] += 1
        rows[label]["zero"] += power[3]
        rows[label]["timed"] += timed[name][4]
    if transitions:
        units_of_nets = net_units(netlist, unit)
        for key, counts in (("timed_tr", transitions[0]), ("zero_tr", transitions[1])):
            for net, count in counts.items():
                rows[units_of_nets.get(net, PORT_UNIT)][key] += count

    small = [label for label, row in rows.items() if max(row["zero"], row["timed"]) * 1e3 < fold]
    if len(small) > 1:
        folded = {key: sum(rows[label][key] for label in small) for key in rows[small[0]]}
        for label in small:
            del rows[label]
        rows[f"{len(small)} other units, each under {fold:g} mW"] = folded
    whole = {key: sum(row[key] for row in rows.values()) for key in ("cells", "zero", "timed", "zero_tr", "timed_tr")}

    header = ["unit", "cells", "zero-delay mW", "timed mW", "timed / zero-delay"]
    if transitions:
        header += ["zero-delay transitions", "timed transitions", "glitch transitions"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines += [f"   {'*' if index == 0 else ' '} - {text}" for index, text in enumerate(header)]

    def add(label, row):
        ratio = f"{row['timed'] / row['zero']:.3f}" if row["zero"] > 0 else "n/a"
        cells = [label, row["cells"], f"{row['zero'] * 1e3:.3f}", f"{row['timed'] * 1e3:.3f}", ratio]
        if transitions:
            cells += [row["zero_tr"], row["timed_tr"], row["timed_tr"] - row["zero_tr"]]
        lines.extend(f"   {'*' if index == 0 else ' '} - {text}" for index, text in enumerate(cells))

    for label, row in sorted(rows.items(), key=lambda item: (item[0].endswith(" mW"), -item[1]["zero"])):
        add(label, row)
    add(f"all cells of {level}", whole)
    return "\n".join(lines) + "\n", dict(rows), whole


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["cdeq_tile"])
    parser.add_argument("timed")
    parser.add_argument("zero")
    parser.add_argument("netlist")
    parser.add_argument("--timed-vcd")
    parser.add_argument("--zero-vcd")
    parser.add_argument("--scope", default="cdeq_tb.dut.u_tile0")
    parser.add_argument("--fold", type=float, default=0.0, help="units under this many mW share one row")
    parser.add_argument("--out")
    args = parser.parse_args()

    transitions = None
    if args.timed_vcd and args.zero_vcd:
        transitions = (vcd_transitions(args.timed_vcd, args.scope), vcd_transitions(args.zero_vcd, args.scope))
    text, _, _ = table(args.level, read_table(args.timed), read_table(args.zero), read_netlist(args.netlist),
                       transitions, args.fold)
    if args.out:
        open(args.out, "w").write(text)
    print(text)


if __name__ == "__main__":
    main()
