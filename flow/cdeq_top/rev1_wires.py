"""Wires of the revision 1 ECO: the base's and the revision's routing of every net, from their DEFs.

Usage: rev1_wires.py BASE.def REV1.def PATCH_RECORD OUT

PATCH_RECORD is the stage's record (reports/7_rev1.patch.txt), whose 'routed' line names the nets that the
ECO routed again. OUT gets, for each such net, its length and layers before and after, the totals by layer,
the other nets whose wires the router moved to clear its violations, and the count of other nets whose pins
differ, which must be 0. The script exits 1 on such a net, on a special net that differs, or on a line it
can't read.
"""

import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path):
    """Net name -> (connections, routing statements), and the special nets' text, from a DEF."""
    nets = {}
    special = []
    units = None
    section = None
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if section is None:
                if re.match(r"^NETS \d+ ;", stripped):
                    section = "nets"
                elif re.match(r"^SPECIALNETS \d+ ;", stripped):
                    section = "special"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "special":
                special.append(stripped)
                continue
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            else:
                raise ValueError(f"{path}: unread line in NETS: {stripped}")
            if stripped.endswith(";"):
                nets[name] = " ".join(text)
                name = None
    if units is None or not nets:
        raise ValueError(f"{path}: no UNITS or no NETS")
    return nets, special, units


def connections(net_text):
    """A net's pins, the part of its statement before the routing."""
    return net_text.split("+ ROUTED", 1)[0].split("+ USE", 1)[0]


def wires(net_text, units):
    """Length in um by layer of a net's routing statements; vias and patches add no length."""
    length = defaultdict(float)
    route = net_text.split("+ ROUTED", 1)
    if len(route) == 1:
        return length
    for statement in re.split(r"\bNEW\b", route[1]):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = POINT.findall(statement)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else float(x)
            y = previous[1] if y == "*" else float(y)
            if previous is not None:
                length[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
            previous = (x, y)
    return length


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base_def, rev1_def, record, out = sys.argv[1:]
    routed = None
    with open(record) as handle:
        for line in handle:
            if line.startswith("routed "):
                routed = line.split()[1:]
    if not routed:
        sys.exit(f"rev1_wires: no 'routed' line in {record}")
    base, base_special, units = read_nets(base_def)
    rev1, rev1_special, rev1_units = read_nets(rev1_def)
    if units != rev1_units:
        sys.exit("rev1_wires: the DEFs have different units")

    lines = []
    totals = defaultdict(lambda: [0.0, 0.0])
    lines.append("net\tbase_um\trev1_um\tbase_layers\trev1_layers")
    for name in routed:
        before = wires(base[name], units) if name in base else {}
        after = wires(rev1[name], units) if name in rev1 else {}
        if name not in rev1:
            sys.exit(f"rev1_wires: routed net {name} is not in {rev1_def}")
        for layer, value in before.items():
            totals[layer][0] += value
        for layer, value in after.items():
            totals[layer][1] += value
        lines.append("\t".join([name, f"{sum(before.values()):.2f}", f"{sum(after.values()):.2f}",
                                ",".join(sorted(before)) or "-", ",".join(sorted(after)) or "-"]))
    lines.append("")
    lines.append("layer\tbase_um\trev1_um\tadded_um")
    for layer in sorted(totals):
        before, after = totals[layer]
        lines.append(f"{layer}\t{before:.2f}\t{after:.2f}\t{after - before:+.2f}")
    before = sum(value[0] for value in totals.values())
    after = sum(value[1] for value in totals.values())
    lines.append(f"all\t{before:.2f}\t{after:.2f}\t{after - before:+.2f}")
    lines.append("")

    # Other nets: their pins must be the same; the router may move their wires to clear its own violations
    touched = set(routed)
    new_nets = sorted(name for name in set(rev1) - set(base))
    rewired = sorted(name for name in set(base) | set(rev1) if name not in touched
                     and connections(base.get(name, "")) != connections(rev1.get(name, "")))
    moved = sorted(name for name in set(base) & set(rev1) if name not in touched and base[name] != rev1[name])
    moved_before = sum(sum(wires(base[name], units).values()) for name in moved)
    moved_after = sum(sum(wires(rev1[name], units).values()) for name in moved)
    moved_layers = defaultdict(lambda: [0.0, 0.0])
    for name in moved:
        for layer, value in wires(base[name], units).items():
            moved_layers[layer][0] += value
        for layer, value in wires(rev1[name], units).items():
            moved_layers[layer][1] += value
    lines.append(f"nets routed again: {len(routed)}, of which new: {len(new_nets)}")
    lines.append(f"other nets whose pins differ: {len(rewired)}" + (" " + " ".join(rewired[:20]) if rewired else ""))
    lines.append(f"other nets whose wires the router moved: {len(moved)}, {moved_before:.2f} um before, "
                 f"{moved_after:.2f} um after ({moved_after - moved_before:+.2f} um); by layer: "
                 + " ".join(f"{layer} {value[1] - value[0]:+.2f}" for layer, value in sorted(moved_layers.items())))
    special_same = base_special == rev1_special
    lines.append(f"special nets (grid): {'same' if special_same else 'DIFFER'}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-4:]))
    if rewired or not special_same:
        sys.exit(1)


if __name__ == "__main__":
    main()
