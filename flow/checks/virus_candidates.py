#!/usr/bin/env python3
"""Power and toggle rates by unit of the power virus's candidates, from the bench on a routed level."""

import argparse
import csv
import os
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from types import SimpleNamespace

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(REPO, "model"))
sys.dont_write_bytecode = True

import cdeq_model as model  # noqa: E402
import power_compare  # noqa: E402

TAPS = model.TAPS


def word_of(taps):
    return f"{model.pack_bank(taps):064x}"


def inverse_word(taps):
    return f"{model.pack_bank(taps) ^ ((1 << model.BANK_WIDTH) - 1):064x}"


def opposite_pairs(first):
    """Taps 0 to 7 as given and each tap eight further on its negative, -128 kept as +127."""
    return list(first) + [(min(127, -i), min(127, -q)) for i, q in first]


def random_first(seed):
    return model.random_samples(TAPS // 2, seed)


# Candidates: (description, test, plusargs). Banks are given to the bench as words.
def candidates():
    random_bank = opposite_pairs(random_first(31))
    full_scale = opposite_pairs([(127, 127) if k % 2 == 0 else (-127, -127) for k in range(8)])
    checker = opposite_pairs([(0x55, 0x55) if k % 2 == 0 else (-0x56, -0x56) for k in range(8)])
    extreme = opposite_pairs([(-128, 127) if k % 2 == 0 else (127, -128) for k in range(8)])
    small_q = opposite_pairs([(0, 32)] * 8)
    small_i = opposite_pairs([(31, 0)] * 8)
    unit = opposite_pairs([(1, 0)] * 8)
    modelled = opposite_pairs([(-7, 24)] * 8)
    table = {
        "a": ("release 1.6's virus: random windows, taps alternating 127+j127 and -127-j127", "virus16", []),
        "b": ("inverting stream, random taps with their negatives eight apart", "virus",
              [f"+virus_bank={word_of(random_bank)}", "+virus_low=-1", "+virus_bist=0"]),
        "b2": ("as b, with its bitwise inverse loaded in turn", "virus",
               [f"+virus_bank={word_of(random_bank)}", f"+virus_bank_b={inverse_word(random_bank)}", "+virus_low=-1", "+virus_bist=0"]),
        "c1": ("inverting stream, taps +-127(1+j) alternating, negatives eight apart", "virus",
               [f"+virus_bank={word_of(full_scale)}", "+virus_low=-1", "+virus_bist=0"]),
        "c2": ("inverting stream, taps 0x55 and 0xAA patterns, negatives eight apart", "virus",
               [f"+virus_bank={word_of(checker)}", "+virus_low=-1", "+virus_bist=0"]),
        "c3": ("inverting stream, taps -128+j127 and 127-j128, negatives eight apart", "virus",
               [f"+virus_bank={word_of(extreme)}", "+virus_low=-1", "+virus_bist=0"]),
        "c3b": ("as c3, with its bitwise inverse loaded in turn", "virus",
                [f"+virus_bank={word_of(extreme)}", f"+virus_bank_b={inverse_word(extreme)}", "+virus_low=-1", "+virus_bist=0"]),
        "d1": ("high four bits inverting, low four random, taps of b", "virus",
               [f"+virus_bank={word_of(random_bank)}", "+virus_mask=f0", "+virus_low=-1", "+virus_bist=0"]),
        "d2": ("high six bits inverting, low two random, taps of b", "virus",
               [f"+virus_bank={word_of(random_bank)}", "+virus_mask=fc", "+virus_low=-1", "+virus_bist=0"]),
        "d3": ("random windows with the taps of b", "virus",
               [f"+virus_bank={word_of(random_bank)}", "+virus_window=random", "+virus_bist=0"]),
        "e1": ("as b, with a BIST after every four LOAD and SWAP pairs", "virus",
               [f"+virus_bank={word_of(random_bank)}", "+virus_bist=4", "+virus_low=-1"]),
        "e2": ("as b2, with a BIST after every four LOAD and SWAP pairs", "virus",
               [f"+virus_bank={word_of(random_bank)}", f"+virus_bank_b={inverse_word(random_bank)}",
                "+virus_bist=4", "+virus_low=-1"]),
        "c4": ("inverting stream, taps j32, negatives eight apart (multiplier's toggle model)", "virus",
               [f"+virus_bank={word_of(small_q)}", "+virus_low=-1", "+virus_bist=0"]),
        "c5": ("inverting stream, taps 31, negatives eight apart (multiplier's toggle model)", "virus",
               [f"+virus_bank={word_of(small_i)}", "+virus_low=-1", "+virus_bist=0"]),
        "c6": ("inverting stream, taps 1, negatives eight apart (multiplier's toggle model)", "virus",
               [f"+virus_bank={word_of(unit)}", "+virus_low=-1", "+virus_bist=0"]),
        "c7": ("inverting stream with samples' low bits 01 and 10, taps -7+j24, negatives eight apart "
               "(multiplier's toggle model)", "virus", [f"+virus_bank={word_of(modelled)}", "+virus_low=1", "+virus_bist=0"]),
        "c7b": ("as c7, with a BIST after every four LOAD and SWAP pairs", "virus",
                [f"+virus_bank={word_of(modelled)}", "+virus_low=1", "+virus_bist=4"]),
        "c7c": ("as c7, with a BIST after every two LOAD and SWAP pairs", "virus",
                [f"+virus_bank={word_of(modelled)}", "+virus_low=1", "+virus_bist=2"]),
        "c7d": ("as c7, with a BIST after every LOAD and SWAP pair", "virus",
                [f"+virus_bank={word_of(modelled)}", "+virus_low=1", "+virus_bist=1"]),
        "c8": ("as c7 with random low bits", "virus", [f"+virus_bank={word_of(modelled)}", "+virus_low=-1", "+virus_bist=0"]),
        "c9": ("as c1 with samples' low bits 01 and 10", "virus", [f"+virus_bank={word_of(full_scale)}", "+virus_low=1", "+virus_bist=0"]),
        "virus": ("the bench's virus as it stands", "virus", []),
    }
    return table


def run_candidate(options, level, name, description, test, plusargs, sources, settings):
    out_dir = os.path.join(options.out, level, name)
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "files.f"), "w") as handle:
        handle.write(f"-I{os.path.dirname(os.path.abspath(options.rtl[0]))}\n")
        handle.writelines(f"+define+{define}\n" for define in options.define)
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    bench = SimpleNamespace(sim=options.sim, period_ns=options.period_ns, timeout=options.timeout,
                            plusargs=[*options.plusargs, *plusargs])
    result = {"candidate": name, "description": description, "level": level}
    _, text, note = power_compare.simulate(bench, level, test, out_dir)
    if text is None:
        result["error"] = note
        return result
    windows = power_compare.windows_of(text)
    if len(windows) != 1:
        result["error"] = f"{len(windows)} measured windows in the bench's log"
        return result
    start, end, _ = windows[0]
    power_compare.cut_vcd(os.path.join(out_dir, f"{test}.vcd"), [("window", start, end)])
    os.remove(os.path.join(out_dir, f"{test}.vcd"))
    instances = os.path.join(out_dir, "window.instances.tsv")
    _, totals, annotated, note = power_compare.power_of(settings, "window", out_dir, options.timeout)
    if totals is None or annotated < power_compare.ANNOTATED_MIN_PCT:
        result["error"] = f"power: {note}, annotated {annotated}"
        return result
    macro_mw = options.macro_mw if level == "top" else {}
    totals, macros = power_compare.with_macro_power(totals, instances, macro_mw)
    if macro_mw and not macros:
        result["error"] = f"no store macro in {instances}"
        return result
    units = os.path.join(out_dir, "units.tsv")
    scope = settings["POWER_SCOPE"].replace("/", ".")
    command = [sys.executable, os.path.join(HERE, "power_units.py"), settings["POWER_LEVEL"], instances,
               settings["POWER_UNITS_NETLIST"], "--vcd", os.path.join(out_dir, "window.window.vcd"),
               "--scope", scope, "--period-ns", options.period_ns, "--tsv", units,
               "--out", os.path.join(out_dir, "units.rst")]
    done = subprocess.run(command, capture_output=True, text=True)
    if done.returncode != 0:
        result["error"] = f"power_units: {done.stderr.strip()[-300:]}"
        return result
    if not options.keep_dumps:
        os.remove(os.path.join(out_dir, "window.window.vcd"))
    result.update(power_mw=totals[3], start_ns=start, end_ns=end, units=read_units(units),
                  draws=next((line.split()[-2] for line in text.splitlines() if "start found in" in line), ""))
    return result


def read_units(path):
    with open(path) as table:
        return {row["unit"]: (float(row["total_mw"]), float(row["toggle_rate"]) if row["toggle_rate"] else None)
                for row in csv.DictReader(table, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--candidates", nargs="+", help="names; every candidate when left out")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--top", default="cdeq_top")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--top-sdc")
    parser.add_argument("--ram-lib")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--period-ns", default="0.6667")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--keep-dumps", action="store_true")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="the fixed power that sign-off adds to a store macro's at the top")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    options.macro_mw = {cell: float(mw) for cell, mw in (item.split("=") for item in options.macro_mw)}
    table = candidates()
    names = options.candidates or list(table)
    unknown = [name for name in names if name not in table]
    if unknown:
        sys.exit(f"unknown candidates: {' '.join(unknown)}")
    dumper = power_compare.DUMPER
    if options.level == "tile":
        sources = [*options.models, *options.rtl, options.tile_netlist, options.bench, dumper]
        settings = {"POWER_DESIGN": "cdeq_tile", "POWER_NETLISTS": options.tile_netlist,
                    "POWER_SPEF": options.tile_spef, "POWER_SDC": options.tile_sdc,
                    "POWER_SCOPE": "cdeq_tb/dut/u_tile0", "POWER_LEVEL": "cdeq_tile",
                    "POWER_UNITS_NETLIST": options.tile_netlist}
        options.plusargs.append("+activity_scope=tile")
    else:
        sources = [*options.models, options.rtl[0], options.tile_netlist, options.top_netlist, options.bench, dumper]
        settings = {"POWER_DESIGN": options.top, "POWER_NETLISTS": f"{options.tile_netlist} {options.top_netlist}",
                    "POWER_TILE_SPEF": options.tile_spef, "POWER_SPEF": options.top_spef,
                    "POWER_SDC": options.top_sdc, "POWER_RAM_LIB": options.ram_lib, "POWER_SCOPE": "cdeq_tb/dut",
                    "POWER_LEVEL": options.top, "POWER_UNITS_NETLIST": options.top_netlist}
        options.plusargs.append("+activity_scope=top")
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        sys.exit(f"missing inputs: {' '.join(missing)}")

    start = time.monotonic()
    # Processes, since cutting and counting the dumps is Python's own work
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_candidate, options, options.level, name, *table[name], sources, settings)
                   for name in names]
        results = [future.result() for future in futures]
    failed = 0
    summary = os.path.join(options.out, options.level, "candidates.tsv")
    with open(summary, "w") as out:
        out.write("candidate\tpower_mw\tunit\tunit_mw\ttoggle_rate\tdescription\n")
        for result in results:
            if "error" in result:
                failed += 1
                print(f"FAIL {options.level} {result['candidate']}: {result['error']}")
                out.write(f"{result['candidate']}\t\t\t\t\t{result['error']}\n")
                continue
            print(f"pass {options.level} {result['candidate']}: {result['power_mw']:.3f} mW over "
                  f"{result['start_ns']:.0f} to {result['end_ns']:.0f} ns ({result['description']})")
            for unit, (power, rate) in result["units"].items():
                out.write(f"{result['candidate']}\t{result['power_mw']:.4f}\t{unit}\t{power:.4f}\t"
                          f"{'' if rate is None else f'{rate:.4f}'}\t{result['description']}\n")
    print(f"virus candidates: {len(results) - failed} measured, {failed} failed, {time.monotonic() - start:.0f} s, "
          f"table {summary}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
