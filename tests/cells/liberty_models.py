"""Verilog models of the kit's cells, written from their Liberty functions, flops and latches."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def parse_groups(text):
    """Nested groups as (kind, args, attributes, children); attributes keep their last value."""
    tokens = TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token in (";", "\n"):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            # Some simple attributes end at the line, without a semicolon.
            while position < len(tokens) and tokens[position] not in (";", "}", "\n"):
                value.append(tokens[position])
                position += 1
            stack[-1][2][token] = " ".join(value).strip('"')
            continue
        if following == "(":
            depth = 0
            args = []
            position += 1
            while True:
                item = tokens[position]
                if item == "(":
                    depth += 1
                elif item == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif item not in (",", "\n"):
                    args.append(item.strip('"'))
                position += 1
            position += 1
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = (token, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            continue
        position += 1
    return root


def verilog_expression(function):
    expression = function.strip().strip('"')
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(?<![\w'])([01])(?![\w'])", r"1'b\1", expression)


def child_groups(group, kind):
    return [child for child in group[3] if child[0] == kind]


# Liberty timing types that are delays, not constraints
DELAY_ARCS = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
              "preset", "clear", "three_state_enable", "three_state_disable"}


def specify_block(outputs, inputs):
    """A zero-delay path for each delay arc from an input, conditional where Liberty gives a condition, so
    that an SDF can annotate it."""
    paths = []
    for pin in outputs:
        for arc in child_groups(pin, "timing"):
            settings = arc[2]
            if settings.get("timing_type", "combinational") not in DELAY_ARCS:
                continue
            condition = settings.get("sdf_cond") or settings.get("when")
            condition = verilog_expression(condition) if condition else ""
            for source in settings.get("related_pin", "").split():
                path = (condition, source, pin[1][0])
                if source in inputs and path not in paths:
                    paths.append(path)
    if not paths:
        return []
    lines = ["  specify"]
    for condition, source, target in paths:
        prefix = f"if ({condition}) " if condition else ""
        lines.append(f"    {prefix}({source} => {target}) = 0;")
    lines.append("  endspecify")
    return lines


def cell_model(cell, specify=False):
    name = cell[1][0]
    attributes = cell[2]
    pins = child_groups(cell, "pin")
    inputs = [pin[1][0] for pin in pins if pin[2].get("direction") == "input"]
    outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
    ports = [pin[1][0] for pin in outputs] + inputs
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in outputs:
        lines.append(f"  output {pin[1][0]};")
    for port in inputs:
        lines.append(f"  input {port};")

    # Integrated clock gate: a latch open while CLK is low, then an AND with CLK
    gating = attributes.get("clock_gating_integrated_cell", "")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate kind {gating} not modelled")
        enables = [port for port in inputs if port != "CLK"]
        gate = [pin[1][0] for pin in outputs][0]
        lines.append("  reg IQ;")
        lines.append("  always @*")
        lines.append("    if (!CLK)")
        lines.append(f"      IQ = {' | '.join(enables)};")
        lines.append(f"  assign {gate} = CLK & IQ;")
        if specify:
            lines += specify_block(outputs, inputs)
        lines.append("endmodule")
        return "\n".join(lines)

    for kind in ("ff", "latch"):
        for storage in child_groups(cell, kind):
            state, inverse = storage[1][0], storage[1][1]
            settings = storage[2]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            clear = settings.get("clear")
            preset = settings.get("preset")
            if clear:
                lines.append(f"  wire clear = {verilog_expression(clear)};")
            if preset:
                lines.append(f"  wire preset = {verilog_expression(preset)};")
            both = {"L": "1'b0", "H": "1'b1", "N": state, "X": "1'bx", "T": f"~{state}"}
            if kind == "ff":
                clocked = verilog_expression(settings["clocked_on"])
                lines.append(f"  wire clocked = {clocked};")
                events = ["posedge clocked"]
                if clear:
                    events.append("posedge clear")
                if preset:
                    events.append("posedge preset")
                lines.append(f"  always @({' or '.join(events)})")
                keyword = "if"
                if clear and preset:
                    value = both[settings.get("clear_preset_var1", "X")]
                    lines.append("    if (clear && preset)")
                    lines.append(f"      {state} <= {value};")
                    keyword = "else if"
                if clear:
                    lines.append(f"    {keyword} (clear)")
                    lines.append(f"      {state} <= 1'b0;")
                    keyword = "else if"
                if preset:
                    lines.append(f"    {keyword} (preset)")
                    lines.append(f"      {state} <= 1'b1;")
                    keyword = "else if"
                next_state = verilog_expression(settings["next_state"])
                if keyword == "if":
                    lines.append(f"    {state} <= {next_state};")
                else:
                    lines.append("    else")
                    lines.append(f"      {state} <= {next_state};")
            else:
                enable = verilog_expression(settings["enable"])
                data = verilog_expression(settings["data_in"])
                lines.append("  always @*")
                keyword = "if"
                if clear:
                    lines.append("    if (clear)")
                    lines.append(f"      {state} = 1'b0;")
                    keyword = "else if"
                if preset:
                    lines.append(f"    {keyword} (preset)")
                    lines.append(f"      {state} = 1'b1;")
                    keyword = "else if"
                lines.append(f"    {keyword} ({enable})")
                lines.append(f"      {state} = {data};")

    for pin in outputs:
        function = pin[2].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin[1][0]} has no function")
        lines.append(f"  assign {pin[1][0]} = {verilog_expression(function)};")
    if specify:
        lines += specify_block(outputs, inputs)
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--specify", action="store_true",
                        help="a specify block of zero-delay paths, one per Liberty delay arc, for SDF")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    seen = set()
    models = []
    for path in options.liberty:
        library = parse_groups(read_text(path))
        for group in library[3]:
            for cell in child_groups(group, "cell"):
                name = cell[1][0]
                if name in seen:
                    continue
                seen.add(name)
                models.append(cell_model(cell, options.specify))

    with open(options.out, "w") as handle:
        handle.write("// Cell models from Liberty, written by tests/cells/liberty_models.py\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(models))
        handle.write("\n")
    print(f"{len(models)} cell models from {len(options.liberty)} Liberty files -> {options.out}")


if __name__ == "__main__":
    sys.exit(main())
