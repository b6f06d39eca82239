#!/usr/bin/env python3
"""Sort the worst setup paths that flow/checks/stage_paths.tcl wrote by pipeline stage, and print a table in
reStructuredText: paths among the worst N, endpoints failing, worst slack, and what makes up the paths (cells,
largest fanout, SLVT cells, clock arrivals at launch and capture).

    python3 flow/checks/stage_paths.py LEVEL PATHS.tsv [--worst N]

A path that fits no stage of the level stops the script, so that no path goes unsorted."""

import argparse
import csv
import re
import sys

# Stages of each level, first match wins: (name, start pattern, end pattern). Register edges count from the
# window input register (edge 0) at the top; the tile holds edges 2 (input and coefficient registers) to 7
# (output register).
STAGES = {
    "cdeq_tile": [
        ("tile input ports to edge 2", r"^(in_|coef_|rst_n|scan_en|scan_in)", r""),
        ("valid to tile pins", r"out_valid", r"^out_valid"),
        ("control and clock gates", r"", r"(_valid|u_gate_|u_coef_regs\.)"),
        ("edge 2 to 3 (partial products)", r"^(sample_|u_coef_regs\.)", r"u_cmul\.partial_"),
        ("edge 3 to 4 (final add, group sums)", r"u_cmul\.partial_", r"\.group_sum"),
        ("edge 4 to 5 (total)", r"\.group_sum", r"\.total"),
        ("edge 5 to 6 (rounding, saturation)", r"\.total", r"\.rounded"),
        ("edge 6 to 7 (output register)", r"\.rounded", r"^out_(i|q)\["),
        ("edge 7 to tile pins", r"^out_(i|q)\[", r"^(out_|scan_out)"),
        ("scan chain ends", r"", r"^scan_out"),
    ],
    "cdeq_top": [
        ("window port to edge 0", r"^win_", r""),
        ("edge 0 to column register", r"u_window_spine\.window_", r"u_window_spine\."),
        ("column register to tile pins", r"u_window_spine\.", r"^u_tile\d/"),
        ("tile pins to column output", r"^u_tile\d/", r"u_out_spine\."),
        ("column output to output port register", r"u_out_spine\.", r"u_out_spine\.out_"),
        ("output port register to port", r"u_out_spine\.out_", r"^out_"),
        ("scan ports through the tiles", r"^u_tile\d/scan_out", r"^scan_out"),
        ("scan and test ports", r"^(scan_|test_mode|u_tile\d/scan)|", r"^(scan_out|u_tile\d/scan_in|u_tile\d/scan_en)"),
        ("SRAM and loader", r"(u_ram|u_engine|u_loader|u_bist)", r"(u_ram|u_engine|u_loader|u_bist|^u_tile\d/coef_)"),
        ("crossings and register port", r"(u_reg_port|reg_|u_.*sync)", r""),
        ("resets", r"^(rst_n|reg_rst_n)|u_clk_reset_sync|u_reg_reset_sync", r""),
    ],
}

# The derivative's stages are the base's; its store adds the macros' clock gates, whose enables end paths
STAGES["cdeq_top128"] = [
    (name, start, r"(u_ram|u_gate_ram|u_engine|u_loader|u_bist|^u_tile\d/coef_)") if name == "SRAM and loader"
    else (name, start, end)
    for name, start, end in STAGES["cdeq_top"]
]


def stage_of(level, start, end):
    for name, start_pattern, end_pattern in STAGES[level]:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(STAGES))
    parser.add_argument("paths")
    parser.add_argument("--worst", type=int, default=200)
    options = parser.parse_args()

    with open(options.paths, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"no paths in {options.paths}")
    rows.sort(key=lambda row: float(row["slack_ps"]))
    rows = rows[:options.worst]

    stages = {}
    for row in rows:
        name = stage_of(options.level, row["startpoint"], row["endpoint"])
        if name is None:
            sys.exit(f"no stage for {row['startpoint']} -> {row['endpoint']}")
        stages.setdefault(name, []).append(row)

    order = [name for name, _, _ in STAGES[options.level]]
    header = ["stage", "paths", "failing", "worst ps", "cells", "fanout", "SLVT", "launch ps", "capture ps"]
    table = []
    for name in order:
        if name not in stages:
            continue
        group = stages[name]
        worst = min(group, key=lambda row: float(row["slack_ps"]))
        cells = sum(int(row["cells"]) for row in group)
        slvt = sum(int(row["slvt_cells"]) for row in group)
        table.append([
            name, str(len(group)), str(sum(float(row["slack_ps"]) < 0 for row in group)),
            f"{float(worst['slack_ps']):+.1f}",
            f"{min(int(r['cells']) for r in group)}-{max(int(r['cells']) for r in group)}",
            str(max(int(row["max_fanout"]) for row in group)),
            f"{100.0 * slvt / cells:.0f}%" if cells else "-",
            worst["launch_ps"], worst["capture_ps"],
        ])
    widths = [max(len(header[i]), *(len(line[i]) for line in table)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in table:
        print(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print(f"\n{len(rows)} worst endpoints of {options.paths}; the worst path: "
          f"{rows[0]['startpoint']} to {rows[0]['endpoint']}, {float(rows[0]['slack_ps']):+.1f} ps, "
          f"{rows[0]['cells']} cells")


if __name__ == "__main__":
    main()
