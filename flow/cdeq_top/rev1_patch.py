#!/usr/bin/env python3
"""The patch of register port revision 1 on the spares of the base layout.

Usage: rev1_patch.py BASE_NETLIST REV1_NETLIST PATCH_TCL REPORT LIBERTY...

Revision 1 (Kahoolawe-CDEQ interface, Register map, revision 1) adds one register, SWAP_DONE, and changes the
next state of two read-data bits: reg_rdata[5] also reads SWAP_DONE at STATUS, and reg_rdata[16] reads 1 at ID.
In the RTL's terms, with R the port's synchronized reset, P the pending transfer, W reg_write and A reg_addr:

    read_access  = R & P & !W            write_access = R & P & W
    hit_status   = A == 0x0004           hit_id       = A == 0x0000
    reply        = request & acknowledge_synced
    swap_done'   = R & (reply & code == 3 | swap_done & !(write_access & hit_status & reg_wdata[5]))
    reg_rdata[5]'  = old | read_access & hit_status & swap_done
    reg_rdata[16]' = old | read_access & hit_id

The base netlist already computes some of these terms on nets of its own. Each term is looked for by its
signature: the base's logic is simulated on random words, with register outputs and ports free and the
address drawn mostly from the register map, and a net whose value equals a term (or its complement) on every
word is taken for it. The sign-off equivalence check against the resynthesized RTL then proves the patched
netlist, so a signature that matched by chance shows there as a difference.

The patch is written as gates of the spare mix with their input nets, for the layout script to map onto the
nearest free spares. The register's name is the one that synthesis gives it in REV1_NETLIST.
"""

import gzip
import random
import re
import sys

WORDS = 4096
MASK = (1 << WORDS) - 1


def read_liberty(paths):
    """{cell: {output pin: function}} for combinational cells, and the set of sequential cells."""
    functions, sequential = {}, set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body, re.M):
                sequential.add(name)
                continue
            pins = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*\}", body, re.M | re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[name] = pins
    return functions, sequential


def python_expression(function):
    """A Liberty function as a Python expression over pin names, on words of WORDS bits."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w+)\s*'", r"~\1", text)
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = text.replace("v['1']", "MASK").replace("v['0']", "0")
    return compile(f"({text}) & MASK", function, "eval")


def read_netlist(path):
    """Ports {name: direction} and instances [(cell, name, {pin: net})] of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            if declaration.group(1) in ("input", "output"):
                names = [name.strip() for name in declaration.group(5).split(",")]
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = declaration.group(1)
                    else:
                        ports[name] = declaration.group(1)
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"rev1_patch: the netlist has an assign, which this reader does not take: {statement[:80]}")
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            raise SystemExit(f"rev1_patch: cannot read the statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", head.group(3)):
            if net:
                pins[pin] = net.strip().lstrip("\\")
        instances.append((head.group(1), head.group(2).lstrip("\\"), pins))
    return ports, instances


def main():
    base, rev1, patch_path, report_path, *libs = sys.argv[1:]
    functions, sequential = read_liberty(libs)
    ports, instances = read_netlist(base)
    rng = random.Random(1)

    # Drivers and sources
    driver = {}
    sources = [name for name, direction in ports.items() if direction == "input"]
    compiled = {}
    for cell, name, pins in instances:
        if cell in functions:
            for pin, function in functions[cell].items():
                if pin in pins:
                    key = (cell, pin)
                    if key not in compiled:
                        compiled[key] = python_expression(function)
                    driver[pins[pin]] = (compiled[key], {p: n for p, n in pins.items() if p not in functions[cell]})
        else:
            # A register, clock gate or macro: its outputs are free. Output pins are those that drive a net
            # read by others; the Liberty of macros is not read, so every pin but the known inputs counts.
            for pin, net in pins.items():
                if pin in ("QN", "Q", "GCLK") or cell not in sequential:
                    sources.append(net)

    # Stimulus: words of random bits, the address mostly one of the map's
    value = {}
    addresses = [0x0, 0x4, 0x8, 0xC, 0x10] + [0x20 + 4 * k for k in range(8)]
    drawn = [rng.choice(addresses) if rng.random() < 0.75 else rng.getrandbits(16) for _ in range(WORDS)]
    for net in sources:
        value[net] = rng.getrandbits(WORDS)
    for bit in range(16):
        value[f"reg_addr[{bit}]"] = sum(((address >> bit) & 1) << k for k, address in enumerate(drawn))
    value["1'b1"], value["1'b0"] = MASK, 0

    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in value:
                stack.pop()
                continue
            if top not in driver:
                value[top] = rng.getrandbits(WORDS)  # undriven: free
                stack.pop()
                continue
            expression, inputs = driver[top]
            missing = [n for n in inputs.values() if n not in value]
            if missing:
                stack.extend(missing)
                continue
            value[top] = eval(expression, {"MASK": MASK}, {"v": {p: value[n] for p, n in inputs.items()}})
            stack.pop()
        return value[net]

    for net in list(driver):
        evaluate(net)

    # Registers by name, as their output nets
    by_name = {name: (cell, pins) for cell, name, pins in instances}

    def register(pattern):
        found = [name for name in by_name if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise SystemExit(f"rev1_patch: {len(found)} registers match {pattern}")
        return by_name[found[0]][1]["QN"], found[0]

    def held(pattern):
        qn, _ = register(pattern)
        return ~value[qn] & MASK

    reset = held(r"u_reg_reset_sync\.retimed_n\[1\]\S*")
    pending = held(r"u_reg_port\.pending\S*")
    request = held(r"u_reg_port\.request\S*")
    acknowledged = held(r"u_reg_port\.u_acknowledge_sync\.stage\[1\]\S*")
    write = value["reg_write"]
    address = [value[f"reg_addr[{bit}]"] for bit in range(16)]

    def equals(constant):
        word = MASK
        for bit in range(16):
            word &= address[bit] if (constant >> bit) & 1 else ~address[bit] & MASK
        return word

    read_access = reset & pending & ~write & MASK
    write_access = reset & pending & write
    terms = {
        "read_status": read_access & equals(0x4),
        "read_id": read_access & equals(0x0),
        "write_status": write_access & equals(0x4),
        "hit_status": equals(0x4),
        "access_status": reset & pending & equals(0x4),
        "write_access": write_access,
        "access": reset & pending,
        "clear_refused": write_access & equals(0x4) & value["reg_wdata[1]"],
        "write_status_5": write_access & equals(0x4) & value["reg_wdata[5]"],
        "reply": request & acknowledged,
        "reset": reset,
    }

    # Nets of each term in the polarity that the patch takes, ports themselves left out: a port keeps its
    # buffer as its only load
    def nets_of(word):
        return sorted(net for net in value if value[net] == word and net not in ports and not net.startswith("1'b"))

    report = open(report_path, "w")
    wanted = {
        "write_access": terms["write_access"],
        "hit_status": terms["hit_status"],
        "reply": terms["reply"],
        "reset_n": ~terms["reset"] & MASK,
        "read_status_n": ~terms["read_status"] & MASK,
        "read_id_n": ~terms["read_id"] & MASK,
        "wdata5": value["reg_wdata[5]"],
    }
    chosen = {}
    for term, word in wanted.items():
        if word in (0, MASK):
            raise SystemExit(f"rev1_patch: the stimulus never moves the term {term}")
        candidates = nets_of(word)
        print(f"term {term}: {len(candidates)} nets: {' '.join(candidates)}", file=report)
        if not candidates:
            raise SystemExit(f"rev1_patch: no net of the base computes {term}; the patch needs more spares")
        chosen[term] = candidates
    for bit in range(3):
        qn, name = register(rf"u_reg_port\.command_code\[{bit}\]\S*")
        chosen[f"code{bit}_n"] = [qn]
        print(f"term code{bit}_n: the QN of {name}: {qn}", file=report)
    rewired = {}
    for bit in (5, 16):
        _, name = register(rf"u_reg_port\.reg_rdata\[{bit}\]\S*")
        rewired[bit] = name
        chosen[f"old{bit}"] = [by_name[name][1]["D"]]
        print(f"term old{bit}: the D of {name}: {by_name[name][1]['D']}", file=report)

    # The register's name in the resynthesized netlist
    _, rev1_instances = read_netlist(rev1)
    names = [name for _, name, _ in rev1_instances if re.fullmatch(r"u_reg_port\.swap_done\S*", name)]
    if len(names) != 1:
        raise SystemExit(f"rev1_patch: {len(names)} registers named u_reg_port.swap_done in {rev1}")

    # The gates: name, cell of the spare mix, inputs by pin. An input is a term of the base or a gate's output
    # (@name); @flop_qn is the spare flop's QN, the inverse of SWAP_DONE.
    gates = [
        ("swap_done", "INVx1", {"A": "@flop_qn"}),
        ("write_status", "AND2x2", {"A": "write_access", "B": "hit_status"}),
        ("clear_n", "NAND2x1", {"A": "@write_status", "B": "wdata5"}),
        ("code_low", "NOR2x1", {"A": "code0_n", "B": "code1_n"}),
        ("code_swap", "AND2x2", {"A": "@code_low", "B": "code2_n"}),
        ("set_n", "NAND2x1", {"A": "@code_swap", "B": "reply"}),
        ("keep_n", "NAND2x1", {"A": "@swap_done", "B": "@clear_n"}),
        ("next", "AOI21x1", {"A1": "@set_n", "A2": "@keep_n", "B": "reset_n"}),
        ("read_done", "NOR2x1", {"A": "read_status_n", "B": "@flop_qn"}),
        ("rdata5", "OR2x2", {"A": "old5", "B": "@read_done"}),
        ("read_id", "INVx1", {"A": "read_id_n"}),
        ("rdata16", "OR2x2", {"A": "old16", "B": "@read_id"}),
    ]

    # The gates against the revision's equations, on the same words with SWAP_DONE free
    cells = {"INVx1": lambda v: ~v["A"], "AND2x2": lambda v: v["A"] & v["B"], "OR2x2": lambda v: v["A"] | v["B"],
             "NAND2x1": lambda v: ~(v["A"] & v["B"]), "NOR2x1": lambda v: ~(v["A"] | v["B"]),
             "AOI21x1": lambda v: ~((v["A1"] & v["A2"]) | v["B"])}
    swap_done = rng.getrandbits(WORDS)
    signal = {"@flop_qn": ~swap_done & MASK}
    for term, candidates in chosen.items():
        signal[term] = value[candidates[0]]
    for name, cell, inputs in gates:
        signal["@" + name] = cells[cell]({pin: signal[net] for pin, net in inputs.items()}) & MASK
    code = [~value[chosen[f"code{bit}_n"][0]] & MASK for bit in range(3)]
    swap = code[0] & code[1] & ~code[2] & MASK
    clear = terms["write_access"] & terms["hit_status"] & value["reg_wdata[5]"]
    expected = {
        "@next": terms["reset"] & ((terms["reply"] & swap) | (swap_done & ~clear)) & MASK,
        "@rdata5": signal["old5"] | (terms["read_status"] & swap_done),
        "@rdata16": signal["old16"] | terms["read_id"],
    }
    for net, word in expected.items():
        if signal[net] != word:
            raise SystemExit(f"rev1_patch: the gates give {net} wrong on some words")
    print(f"check: the gates give next, rdata5 and rdata16 as the equations do on {WORDS} words", file=report)

    with open(patch_path, "w") as patch:
        print("# Written by flow/cdeq_top/rev1_patch.py: the register port revision 1 patch on the base's nets", file=patch)
        print(f"set rev1_register {{{names[0]}}}", file=patch)
        print("set rev1_flop_clock reg_clk", file=patch)
        print("set rev1_terms {", file=patch)
        for term, candidates in chosen.items():
            print(f"  {term} {{{' '.join('{' + net + '}' for net in candidates)}}}", file=patch)
        print("}", file=patch)
        print("set rev1_gates {", file=patch)
        for name, cell, inputs in gates:
            print(f"  {{{name} {cell} {{{' '.join(f'{pin} {net}' for pin, net in inputs.items())}}}}}", file=patch)
        print("}", file=patch)
        print("set rev1_flop_d @next", file=patch)
        print(f"set rev1_rewire {{{{{{{rewired[5]}}} D @rdata5}} {{{{{rewired[16]}}} D @rdata16}}}}", file=patch)
    report.close()
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    main()
