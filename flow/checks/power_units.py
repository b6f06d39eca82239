#!/usr/bin/env python3
"""Power of a level by unit, from sign-off's per-instance power table and the level's final netlist.

Usage: power_units.py LEVEL INSTANCES.tsv NETLIST.v [--fold MW] [--out FILE.rst]
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

# Cells named by the flow: (pattern, unit). Repair buffers are given the unit of the register or port that
# drives them, through other buffers, and synthesized logic the unit of the registers that it feeds.
NAMED = [
    (r"^spare_", "spare cells"),
    (r"^(clkbuf_|clock_balance)", "clock tree buffers"),
    (r"(^|\.)u_icg$|^clkload", "clock gates"),
    (r"^hold", "hold buffers"),
    (r"^(FILLER|TAPCELL|DECAP)", "fill and taps"),
]
REPAIR = r"^(rebuffer|input|output|load_slew|max_length|remap|split|wire|max_cap|fanout|buffer)\d*"

REGISTERS = {
    "cdeq_tile": [
        (r"^sample_[iq]\[", "sample registers", "input buffers"),
        (r"^g_tap\[\d+\]\.u_cmul\.partial_sum", "carry-save sum registers", "multipliers, Booth and compressors"),
        (r"^g_tap\[\d+\]\.u_cmul\.partial_carry", "carry-save carry registers", "multipliers, Booth and compressors"),
        (r"^g_tap\[\d+\]\.u_cmul\.product_", "product registers", "multipliers, final adders"),
        (r"^u_tree_[iq]\.group_sum", "group sum registers", "adder tree, 16 terms to 4"),
        (r"^u_tree_[iq]\.total", "total registers", "adder tree, 4 terms to 1"),
        (r"^u_round_[iq]\.rounded", "rounding registers", "rounding and saturation"),
        (r"^out_[iq]\[", "output registers", "rounding and saturation"),
        (r"^u_coef_regs\.g_shadow", "shadow coefficient registers", "coefficient write logic"),
        (r"^u_coef_regs\.active", "active coefficient registers", "coefficient write logic"),
        (r"^u_coef_regs\.", "coefficient bus registers", "coefficient write logic"),
        (r"_valid", "valid pipeline", "valid pipeline"),
    ],
    "cdeq_top": [
        (r"^u_window_spine\.", "window spine registers", "window spine logic"),
        (r"^u_out_spine\.", "output spine registers", "output spine logic"),
        (r"^u_loader\.", "loader registers", "loader logic"),
        (r"^u_engine\.", "command engine registers", "command engine logic"),
        (r"^u_reg_port\.", "register port registers", "register port logic"),
        (r"^u_bist\.", "BIST registers", "BIST logic"),
        (r"^u_(clk|reg)_reset_sync\.", "reset synchronizers", "reset logic"),
        (r"^u_coef_ram\.", "coefficient SRAM", "SRAM address and data logic"),
        (r"^u_tile\d", "tiles", "tiles"),
    ],
}

# Each store macro sits behind a clock gate of its own. The gates count with the macros, since they exist
# only to hold the macros' clock pins still.
REGISTERS["cdeq_top128"] = REGISTERS["cdeq_top"]
STORE_GATES = {
    "cdeq_top": r"^u_coef_ram\.u_gate_ram\.u_icg$",
    "cdeq_top128": r"^u_coef_ram\.g_macro\[\d\]\.u_gate_ram\.u_icg$",
}
MACRO_CELLS = ("fakeram7_64x256", "fakeram7_128x64", "cdeq_tile")

# Repair buffers take the name of the source unit with this word
REPEATER_UNIT = {
    "window spine registers": "window spine repeaters",
    "output spine registers": "output spine repeaters",
    "tiles": "output spine repeaters",
}


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    return rows


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        instances[name.lstrip("\\").strip()] = (cell, {pin: net.strip() for pin, net in pins.items()})
    if not instances:
        raise ValueError(f"{path}: no instances")
    return instances


def classify(level, power, netlist):
    """Unit of each instance of the power table, and the nets' drivers and loads."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def is_register(name):
        cell = netlist[name][0]
        return cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))

    # Named units; at a top the tiles' own cells, read from their netlists, are one unit
    unit = {}
    store_gates = STORE_GATES.get(level)
    for name in power:
        if level != "cdeq_tile" and re.match(r"u_tile\d+/", name):
            unit[name] = "tiles"
            continue
        if store_gates and re.search(store_gates, name):
            unit[name] = "coefficient SRAM"
            continue
        for pattern, label in NAMED:
            if re.search(pattern, name):
                unit[name] = label
                break

    # Registers and macros by their names
    rules = REGISTERS[level]
    logic_unit = {}
    for name in power:
        if name in unit or name not in netlist:
            continue
        cell = netlist[name][0]
        if is_register(name) or cell in MACRO_CELLS:
            for pattern, label, logic in rules:
                if re.search(pattern, name):
                    unit[name] = label
                    logic_unit[name] = logic
                    break

    # Synthesized logic: backwards from each register's and macro's data inputs, through cells that have no
    # unit yet; the first rule's registers claim shared cells
    for pattern, label, logic in rules:
        frontier = []
        for name, cell_unit in list(unit.items()):
            if cell_unit != label or name not in netlist:
                continue
            cell, pins = netlist[name]
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin in ("CLK", "SE", "SI", "clk", "scan_in", "scan_en", "ENA", "SE"):
                    continue
                frontier.append(net)
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            name, _ = drivers[net]
            if name in unit or name not in power:
                continue
            if re.match(REPAIR, name):
                continue
            unit[name] = logic
            frontier.extend(net for pin, net in netlist[name][1].items() if pin not in OUTPUT_PINS)

    # Repair buffers: the unit of their source, through other buffers and inverters of any name, such as the
    # inverter on a scan flop's QN
    def source_unit(name):
        for _ in range(200):
            cell, pins = netlist[name]
            net = pins.get("A")
            if net is None or net not in drivers:
                return "port buffers"
            driver, _ = drivers[net]
            if re.match(r"(BUF|INV)", netlist[driver][0]) and unit.get(driver) not in ("clock tree buffers", "hold buffers"):
                name = driver
                continue
            if driver in unit and not re.match(REPAIR, driver):
                label = unit[driver]
                if label in REPEATER_UNIT:
                    return REPEATER_UNIT[label]
                if label in ("clock tree buffers", "clock gates"):
                    return "clock tree buffers"
                return "repair buffers, " + label
            if not re.match(REPAIR, driver):
                return "repair buffers, other"
            name = driver
        return "repair buffers, other"

    for name in power:
        if name in unit or name not in netlist:
            continue
        if re.match(REPAIR, name):
            unit[name] = source_unit(name)

    # Other buffers and inverters, such as the inverter that each scan flop's QN needs: the unit of their source
    for name in power:
        if name in unit or name not in netlist or not re.match(r"(BUF|INV|CKINV)", netlist[name][0]):
            continue
        label = source_unit(name)
        unit[name] = label.replace("repair buffers, ", "") if label.startswith("repair buffers, ") else label

    # Hold buffers: on a scan path when every load, through other hold buffers, is a scan input
    def scan_only(name):
        stack, seen = [name], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            net = netlist[current][1].get("Y")
            for load, pin in loads.get(net, []):
                if unit.get(load) == "hold buffers":
                    stack.append(load)
                elif pin != "SI" and pin != "scan_in":
                    return False
        return True

    for name in power:
        if unit.get(name) == "hold buffers" and name in netlist:
            unit[name] = "hold buffers, scan paths" if scan_only(name) else "hold buffers, functional paths"

    return unit, drivers


def assign_units(level, power, netlist):
    """Unit of each instance of the power table."""
    return classify(level, power, netlist)[0]


def read_vcd_toggles(path, scope):
    """Value changes of each net in one scope of a window's dump, bit by bit, and the window's length in ns."""
    codes = collections.defaultdict(list)
    path_stack = []
    ticks_per_ns = None
    with open(path) as dump:
        for line in dump:
            if line.startswith("$timescale"):
                found = re.search(r"(\d+)\s*(fs|ps|ns)", line)
                ticks_per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0}[found.group(2)] / int(found.group(1))
            elif line.startswith("$scope"):
                path_stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                path_stack.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if ".".join(path_stack) != scope:
                    continue
                width, code, name = int(fields[2]), fields[3], fields[4].lstrip("\\")
                if width == 1:
                    codes[code].append((name, None))
                else:
                    low, high = sorted(int(value) for value in re.findall(r"\d+", fields[5])) if len(fields) > 6 else (0, width - 1)
                    codes[code].append((name, (width, low)))
            elif line.startswith("$enddefinitions"):
                break
        if ticks_per_ns is None or not codes:
            raise ValueError(f"{path}: no timescale or no nets in scope {scope}")
        last = {}
        changes = collections.Counter()
        now = 0
        started = False
        for line in dump:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                started = started or now > 0
                continue
            if head == "$":
                continue
            if head in "bB":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:].strip()
            if code not in codes:
                continue
            before = last.get(code)
            last[code] = value
            if not started or before is None:
                continue
            if len(value) == 1 and before is not None and len(before) == 1:
                if value != before:
                    changes[(code, 0)] += 1
                continue
            width = max(len(value), len(before))
            old = before.rjust(width, "0")
            new = value.rjust(width, "0")
            for bit in range(width):
                if old[width - 1 - bit] != new[width - 1 - bit]:
                    changes[(code, bit)] += 1
    toggles = {}
    for code, names in codes.items():
        for name, bus in names:
            if bus is None:
                toggles[name] = changes.get((code, 0), 0)
            else:
                width, low = bus
                for bit in range(width):
                    toggles[f"{name}[{low + bit}]"] = changes.get((code, bit), 0)
    return toggles, now / ticks_per_ns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(REGISTERS))
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--out")
    parser.add_argument("--fold", type=float, default=0.0, help="units under this many mW share one row")
    parser.add_argument("--vcd", help="a window's dump, for each unit's toggle rate")
    parser.add_argument("--scope", help="the level's scope in the dump, such as cdeq_tb.dut.u_tile0")
    parser.add_argument("--period-ns", type=float, help="clk's period, for the toggle rate a cycle")
    parser.add_argument("--tsv", help="the table as tab-separated values too")
    args = parser.parse_args()

    power = read_table(args.instances)
    netlist = read_netlist(args.netlist)
    unit, drivers = classify(args.level, power, netlist)

    # Toggle rate: value changes of the nets that a unit's cells drive, per net and clk cycle
    rates = {}
    if args.vcd:
        if not args.scope or not args.period_ns:
            sys.exit("--vcd needs --scope and --period-ns")
        toggles, window_ns = read_vcd_toggles(args.vcd, args.scope)
        cycles = window_ns / args.period_ns
        counted = collections.defaultdict(lambda: [0, 0])
        missing = 0
        for net, (name, _) in drivers.items():
            if name not in unit and name not in power:
                continue
            label = unit.get(name, "other logic")
            if net not in toggles:
                missing += 1
                continue
            counted[label][0] += 1
            counted[label][1] += toggles[net]
        if missing > len(drivers) // 20:
            sys.exit(f"{missing} of {len(drivers)} driven nets are not in {args.vcd} under {args.scope}")
        rates = {label: total / (nets * cycles) for label, (nets, total) in counted.items() if nets}
        print(f"toggle rates over {cycles:.0f} cycles; {missing} driven nets not in the dump", file=sys.stderr)

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        label = unit.get(name, "other logic")
        if label == "fill and taps":
            continue
        entry = totals[label]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    whole = sum(entry[4] for entry in totals.values())
    small = [label for label, entry in totals.items() if entry[4] * 1e3 < args.fold]
    if len(small) > 1:
        folded = [0, 0.0, 0.0, 0.0, 0.0]
        for label in small:
            folded = [a + b for a, b in zip(folded, totals.pop(label))]
        totals[f"{len(small)} other units, each under {args.fold:g} mW"] = folded

    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - unit",
        "     - cells",
        "     - internal mW",
        "     - switching mW",
        "     - leakage uW",
        "     - total mW",
        "     - share",
    ] + (["     - toggle rate"] if rates else [])
    rows = []
    for label, entry in sorted(totals.items(), key=lambda item: (item[0].endswith(" mW"), -item[1][4])):
        lines += [
            f"   * - {label}",
            f"     - {entry[0]}",
            f"     - {entry[1] * 1e3:.3f}",
            f"     - {entry[2] * 1e3:.3f}",
            f"     - {entry[3] * 1e6:.1f}",
            f"     - {entry[4] * 1e3:.3f}",
            f"     - {100 * entry[4] / whole:.1f}%",
        ]
        if rates:
            lines.append(f"     - {100 * rates[label]:.1f}%" if label in rates else "     - ")
        rows.append([label, entry[0], entry[1] * 1e3, entry[2] * 1e3, entry[3] * 1e6, entry[4] * 1e3,
                     rates.get(label, "")])
    lines += [
        f"   * - all cells of {args.level}",
        f"     - {sum(entry[0] for entry in totals.values())}",
        f"     - {sum(entry[1] for entry in totals.values()) * 1e3:.3f}",
        f"     - {sum(entry[2] for entry in totals.values()) * 1e3:.3f}",
        f"     - {sum(entry[3] for entry in totals.values()) * 1e6:.1f}",
        f"     - {whole * 1e3:.3f}",
        "     - 100%",
    ] + (["     - "] if rates else [])
    text = "\n".join(lines) + "\n"
    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("unit\tcells\tinternal_mw\tswitching_mw\tleakage_uw\ttotal_mw\ttoggle_rate\n")
            for row in rows:
                table.write("\t".join(str(value) for value in row) + "\n")
    if args.out:
        open(args.out, "w").write(text)
    print(text)
    unassigned = totals.get("other logic", [0])[0]
    print(f"{unassigned} cells without a unit", file=sys.stderr)


if __name__ == "__main__":
    main()
