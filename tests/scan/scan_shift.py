"""Scan shift of every chain of a level's final netlist: writes the bench's tables, runs the simulator and
prints the verdict."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
from bench_run import fail as stop, require_files, run_bench  # noqa: E402

TILES = 8
TOPS = ("cdeq_top", "cdeq_top128")
DRIVEN = {"clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode", "scan_in"}


def fail(message):
    stop("scan-shift", message)


def read_chains(path):
    """Chains of a scan report as {number: [flop names]}, flops from scan_in to scan_out."""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) clock (\S+) flops (\d+) in (\S+) out (\S+)", line)
            if header:
                current = int(header.group(1))
                chains[current] = (int(header.group(3)), [])
            elif line.startswith("  ") and current is not None:
                chains[current][1].append(line.strip().replace("\\", ""))
            elif line.strip():
                fail(f"{path}: unparsed line: {line.rstrip()}")
    for number, (count, flops) in chains.items():
        if count != len(flops):
            fail(f"{path}: chain {number} says {count} flops and lists {len(flops)}")
    return {number: flops for number, (count, flops) in chains.items()}


def read_ports(netlist, module):
    """Ports of one module of a netlist as [(direction, width, name)]."""
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {module} "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", line)
                if match:
                    ports.append((match.group(1), int(match.group(2) or 0) + 1, match.group(3)))
    if not ports:
        fail(f"{netlist}: no module {module}")
    return ports


def scan_flops(netlist):
    count = 0
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"\s*SDF\w+_ASAP7_75t_\w+\s", line):
                count += 1
    return count


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def write_bench_tables(options, out_dir):
    chains = {}
    flops = scan_flops(options.netlist)
    own = read_chains(options.chains)
    if options.level in TOPS:
        tile = read_chains(options.tile_chains)
        flops += TILES * scan_flops(options.tile_netlist)
        with open(options.netlist) as handle:
            tiles = sorted(set(re.findall(r"^\s*cdeq_tile\s+(\S+)\s*\(", handle.read(), flags=re.M)))
        if tiles != [f"u_tile{k}" for k in range(TILES)]:
            fail(f"{options.netlist}: tile instances {tiles}, expected u_tile0 to u_tile{TILES - 1}")
        for k in range(TILES):
            for m, names in tile.items():
                chains[len(tile) * k + m] = [f"u_tile{k}." + escaped(name) for name in names]
    for number, names in own.items():
        chains[number] = [escaped(name) for name in names]
    numbers = sorted(chains)
    if numbers != list(range(len(numbers))):
        fail(f"chains {numbers} are not numbered 0 to {len(numbers) - 1}")

    ports = read_ports(options.netlist, options.level)
    connections = []
    for direction, width, name in ports:
        if name in DRIVEN or name == "scan_out":
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    missing = {"clk", "scan_en", "scan_in"} - {name for _, _, name in ports}
    if missing:
        fail(f"{options.netlist}: no port {', '.join(sorted(missing))}")

    lengths = [len(chains[number]) for number in numbers]
    with open(os.path.join(out_dir, "scan_chains.svh"), "w") as handle:
        handle.write(f"// Chains of {options.level}, from its scan reports\n")
        handle.write(f"localparam int CHAINS = {len(numbers)};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
        handle.write(f"localparam int FLOPS_IN_NETLIST = {flops};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n\n")
        handle.write("task automatic check_cells();\n")
        for number in numbers:
            for position, name in enumerate(chains[number]):
                handle.write(f"  check_cell({number}, {position}, dut.{name}.QN);\n")
        handle.write("endtask\n")
    with open(os.path.join(out_dir, "scan_dut.svh"), "w") as handle:
        handle.write(f"{options.level} dut ({', '.join(connections)});\n")
    return len(numbers), sum(lengths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["cdeq_tile", *TOPS])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command; the file list and top are appended")
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    needed = [options.netlist, options.chains, *options.models]
    if options.level in TOPS:
        needed += [options.tile_netlist or "(tile netlist)", options.tile_chains or "(tile chains)"]
    require_files("scan-shift", needed)

    os.makedirs(options.out, exist_ok=True)
    chain_count, flop_count = write_bench_tables(options, options.out)
    print(f"scan-shift {options.level}: {chain_count} chains, {flop_count} flops, netlist {options.netlist}")

    sources = [*options.models]
    if options.level in TOPS:
        sources.append(options.tile_netlist)
    sources += [options.netlist, os.path.join(HERE, "scan_shift_tb.sv")]
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"-I{options.out}\n")
        handle.write("\n".join(sources) + "\n")

    log_path = os.path.join(options.out, "sim.log")
    return run_bench("scan-shift", options.sim, file_list, "scan_shift_tb", log_path, options.timeout)


if __name__ == "__main__":
    sys.exit(main())
