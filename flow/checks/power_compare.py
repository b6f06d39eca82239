"""Power of the routed tile and top under the virus, release 1.6's virus, traffic and the +119/-119 bank, from the bench."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
DUMPER = os.path.join(REPO, "tests", "power", "activity_window.sv")
POWER_SCRIPT = os.path.join(HERE, "power_activity.tcl")

# Bench case numbers, as the bench's case table orders them
BANK_DISPERSION = 0
BANK_ALT119 = 2

# The sign-off's power needs 95% of the pins annotated, and so do we
ANNOTATED_MIN_PCT = 95.0

checks = {"passed": 0, "failed": 0}


def verdict(ok, text):
    print(f"{'pass' if ok else 'FAIL'} {text}")
    checks["passed" if ok else "failed"] += 1
    return ok


def finish():
    print(f"power compare: {checks['passed']} passed, {checks['failed']} failed")
    sys.exit(1 if checks["failed"] else 0)


def simulate(options, level, test, out_dir):
    """One bench run with the level's activity dumped; returns its log text, or None."""
    vcd = os.path.join(out_dir, f"{test}.vcd")
    log_path = os.path.join(out_dir, f"{test}.sim.log")
    command = shlex.split(options.sim) + ["-f", os.path.join(out_dir, "files.f"), "--top", "cdeq_tb",
                                          "--top", "activity_window", f"+test={test}",
                                          f"+period_ns={options.period_ns}", f"+activity_vcd={vcd}",
                                          f"+activity_scope={level}", *options.plusargs]
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return test, None, f"simulator did not run: {error}"
    text = open(log_path).read()
    seconds = time.monotonic() - start
    if result.returncode != 0 or "BENCH PASS" not in text:
        return test, None, f"bench did not pass (exit {result.returncode}), log {log_path}"
    return test, text, f"{seconds:.1f} s, log {log_path}"


def windows_of(text):
    """Measured streams as (start_ns, end_ns, bank case) in order."""
    found = []
    opened = None
    for line in text.splitlines():
        start = re.match(r"WINDOW start (\S+) bank (-?\d+)", line)
        end = re.match(r"WINDOW end (\S+)", line)
        if start:
            opened = (float(start.group(1)), int(start.group(2)))
        elif end and opened:
            found.append((opened[0], float(end.group(1)), opened[1]))
            opened = None
    return found


def cut_vcd(path, windows):
    """Writes NAME.window.vcd for each (name, start_ns, end_ns), rebased to 0 with the values at its start."""
    with open(path) as source:
        header = []
        for line in source:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        unit = re.search(r"\$timescale\s+(\d+)\s*(\w+)", "".join(header))
        if unit is None:
            raise ValueError(f"{path} has no timescale")
        ticks_per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0}[unit.group(2)] / int(unit.group(1))
        pending = [(name, round(start * ticks_per_ns), round(end * ticks_per_ns)) for name, start, end in windows]
        values = {}
        out = None
        now = 0
        last = 0
        for line in source:
            if line[0] == "#":
                now = int(line[1:])
                while out is not None and now > current[2]:
                    out.write(f"#{current[2] - current[1]}\n")
                    out.close()
                    out = None
                    pending.pop(0)
                if out is None and pending and now > pending[0][1]:
                    current = pending[0]
                    out = open(os.path.join(os.path.dirname(path), f"{current[0]}.window.vcd"), "w")
                    out.writelines(header)
                    out.write("#0\n$dumpvars\n")
                    for code, value in values.items():
                        out.write(f"{value}{code}\n" if len(value) == 1 else f"{value} {code}\n")
                    out.write("$end\n")
                if out is not None:
                    out.write(f"#{now - current[1]}\n")
                last = now
                continue
            if line[0] == "$":
                continue
            if line[0] in "br":
                value, code = line.split()
            else:
                value, code = line[0], line[1:].strip()
            values[code] = value
            if out is not None:
                out.write(line)
        if out is not None:
            out.write(f"#{current[2] - current[1]}\n")
            out.close()
            pending.pop(0)
        if pending:
            raise ValueError(f"{path} ends at {last} ticks, before window {pending[0][0]}")


def power_of(settings, name, out_dir, timeout):
    log_path = os.path.join(out_dir, f"{name}.power.log")
    environment = dict(os.environ, POWER_VCD=os.path.join(out_dir, f"{name}.window.vcd"),
                       POWER_INSTANCES=os.path.join(out_dir, f"{name}.instances.tsv"))
    environment.update(settings)
    try:
        with open(log_path, "w") as log:
            subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", POWER_SCRIPT], cwd=REPO,
                           env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return name, None, None, f"sta did not run: {error}"
    text = open(log_path).read()
    total = re.search(r"^POWER (\S+) (\S+) (\S+) (\S+)$", text, re.M)

    # Pins by the source of their activity, from the annotation report ahead of the power table
    sources = re.search(r"^Annotated \d+ pin activities\.\n((?:\S+\s+\d+\n)+)", text, re.M)
    if total is None or sources is None:
        return name, None, None, f"no power or annotation figures in {log_path}"
    counts = {line.split()[0]: int(line.split()[1]) for line in sources.group(1).splitlines()}
    pins = sum(counts.values())
    if "unannotated" not in counts or pins == 0:
        return name, None, None, f"cannot read the annotation counts in {log_path}"
    annotated = 100.0 * (pins - counts["unannotated"]) / pins
    return name, [1e3 * float(value) for value in total.groups()], annotated, log_path


def with_macro_power(totals, instances, macro_mw):
    """Totals with each store macro's fixed figure added to its own power from Liberty, as sign-off counts it."""
    if not macro_mw:
        return totals, 0
    count = 0
    added = 0.0
    with open(instances) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[1] in macro_mw:
                count += 1
                added += macro_mw[fields[1]]
    return [*totals[:3], totals[3] + added], count


def units_of(options, level, name, out_dir, settings):
    """Power and toggle rate by unit of one window, beside its power log."""
    level_name = {"tile": "cdeq_tile", "top": options.top}[level]
    netlist = options.tile_netlist if level == "tile" else options.top_netlist
    command = [sys.executable, os.path.join(HERE, "power_units.py"), level_name,
               os.path.join(out_dir, f"{name}.instances.tsv"), netlist, "--fold", "0.05",
               "--vcd", os.path.join(out_dir, f"{name}.window.vcd"), "--scope", settings["POWER_SCOPE"].replace("/", "."),
               "--period-ns", options.period_ns, "--tsv", os.path.join(out_dir, f"{name}.units.tsv"),
               "--out", os.path.join(out_dir, f"{name}.units.rst")]
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode == 0, done.stderr.strip().splitlines()[-1:] if done.stderr.strip() else []


def compare(options, level, sources, settings):
    """Bench runs, windows, power and verdicts of one level."""
    out_dir = os.path.join(options.out, level)
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "files.f"), "w") as handle:
        handle.write(f"-I{os.path.dirname(os.path.abspath(options.rtl[0]))}\n")
        handle.writelines(f"+define+{define}\n" for define in options.define)
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")

    # The bench runs one after the other, each with the simulator's own threads
    logs = {}
    for test in ("virus", "virus16", "traffic"):
        test, text, note = simulate(options, level, test, out_dir)
        if verdict(text is not None, f"power/{level}/bench/{test}: {note}"):
            logs[test] = text
    if len(logs) != 3:
        return

    # Each virus's measured run, and the traffic test's sustained streams with each bank
    virus = windows_of(logs["virus"])
    virus16 = windows_of(logs["virus16"])
    traffic = [window for window in windows_of(logs["traffic"]) if window[2] in (BANK_DISPERSION, BANK_ALT119)]
    cases = {window[2]: window for window in traffic}
    found = (len(virus) == 1 and len(virus16) == 1 and sorted(cases) == [BANK_DISPERSION, BANK_ALT119]
             and len(traffic) == 2)
    if not verdict(found, f"power/{level}/windows: virus {virus}, virus16 {virus16}, traffic streams {traffic}"):
        return
    windows = {"virus": virus[0][:2], "virus16": virus16[0][:2], "dispersion": cases[BANK_DISPERSION][:2],
               "alt119": cases[BANK_ALT119][:2]}
    # Each dump is cut in a process of its own, since the cutting is Python's own work
    start = time.monotonic()
    cuts = [(os.path.join(out_dir, "virus.vcd"), [("virus", *windows["virus"])]),
            (os.path.join(out_dir, "virus16.vcd"), [("virus16", *windows["virus16"])]),
            (os.path.join(out_dir, "traffic.vcd"),
             sorted([("dispersion", *windows["dispersion"]), ("alt119", *windows["alt119"])],
                    key=lambda window: window[1]))]
    try:
        with ProcessPoolExecutor(max_workers=len(cuts)) as pool:
            for future in [pool.submit(cut_vcd, *cut) for cut in cuts]:
                future.result()
    except (OSError, ValueError, KeyError) as error:
        verdict(False, f"power/{level}/activity: {error}")
        return
    print(f"note power/{level}: windows cut from the dumps in {time.monotonic() - start:.0f} s")

    # Power of each window, at once
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda name: power_of(settings, name, out_dir, options.timeout), windows))
    print(f"note power/{level}: power of the windows in {time.monotonic() - start:.0f} s")
    power = {}
    for name, totals, annotated, note in results:
        begin, end = windows[name]
        if totals is None:
            verdict(False, f"power/{level}/{name}: {note}")
            continue
        totals, macros = with_macro_power(totals, os.path.join(out_dir, f"{name}.instances.tsv"),
                                          options.macro_mw if level == "top" else {})
        ok = annotated >= ANNOTATED_MIN_PCT and (macros > 0 or level == "tile" or not options.macro_mw)
        macro_note = f", {macros} store macros with their fixed power added" if macros else ""
        verdict(ok, f"power/{level}/{name}: {totals[3]:.3f} mW (internal {totals[0]:.3f}, switching "
                    f"{totals[1]:.3f}, leakage {totals[2]:.4f}{macro_note}) over {begin:.1f} to {end:.1f} ns, "
                    f"{annotated:.1f}% of pins annotated (at least {ANNOTATED_MIN_PCT:.0f}), log {note}")
        if ok:
            power[name] = totals[3]

    # Power by unit with toggle rates, for the records
    if options.units:
        with ThreadPoolExecutor(max_workers=4) as pool:
            done = list(pool.map(lambda name: (name, *units_of(options, level, name, out_dir, settings)), windows))
        for name, ok, note in done:
            verdict(ok, f"power/{level}/{name}/units: {os.path.join(out_dir, name + '.units.rst')} {' '.join(note)}")

    # Release 1.6's virus, traffic and the +119/-119 bank may not draw more than the virus
    for name in ("virus16", "dispersion", "alt119"):
        if "virus" in power and name in power:
            verdict(power[name] <= power["virus"],
                    f"power/{level}/{name}-vs-virus: {power[name]:.3f} mW against {power['virus']:.3f} mW "
                    f"({100 * power[name] / power['virus']:.1f}%)")
        else:
            verdict(False, f"power/{level}/{name}-vs-virus: a figure is missing")

    # Release 1.6's virus under release 1.6's power goal, so the design's own power cannot drift behind the
    # stronger workload
    goal = options.virus16_goal_mw.get(level)
    if goal is None or "virus16" not in power:
        verdict(False, f"power/{level}/virus16-goal: a figure or the goal is missing")
    else:
        verdict(power["virus16"] <= goal, f"power/{level}/virus16-goal: {power['virus16']:.3f} mW against "
                                          f"release 1.6's goal of {goal} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="typical corner")
    parser.add_argument("--tile-sdc", required=True, help="functional mode")
    parser.add_argument("--top", default="cdeq_top", help="the top's module, which the bench's defines name too")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="typical corner")
    parser.add_argument("--top-sdc", required=True, help="functional mode")
    parser.add_argument("--ram-lib", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="the top's RTL without the tile's, package first")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command; file list, tops and plusargs follow")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs of every bench run")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define of the bench, such as CDEQ_TOP=cdeq_top128; repeat for more")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", default=["tile", "top"], choices=["tile", "top"])
    parser.add_argument("--period-ns", default="0.6667")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="the fixed power that sign-off adds to a store macro's at the top")
    parser.add_argument("--virus16-goal", action="append", default=[], metavar="LEVEL=MW",
                        help="release 1.6's power goal of a level (tile, top), for release 1.6's virus")
    parser.add_argument("--units", action="store_true", help="power and toggle rate by unit of each window")
    options = parser.parse_args()
    options.macro_mw = {cell: float(mw) for cell, mw in (item.split("=") for item in options.macro_mw)}
    options.virus16_goal_mw = {level: float(mw) for level, mw in (item.split("=") for item in options.virus16_goal)}

    inputs = [*options.models, *options.rtl, options.tile_netlist, options.top_netlist, options.bench, DUMPER,
              options.tile_spef, options.tile_sdc, options.top_spef, options.top_sdc, options.ram_lib]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        verdict(False, f"power/inputs: missing {' '.join(missing)}")
        finish()

    # The tile in the top's RTL, as the sign-off's power of the tile; then the routed top with its tiles
    levels = {
        "tile": ([*options.models, *options.rtl, options.tile_netlist, options.bench, DUMPER],
                 {"POWER_DESIGN": "cdeq_tile", "POWER_NETLISTS": options.tile_netlist,
                  "POWER_SPEF": options.tile_spef, "POWER_SDC": options.tile_sdc,
                  "POWER_SCOPE": "cdeq_tb/dut/u_tile0"}),
        "top": ([*options.models, options.rtl[0], options.tile_netlist, options.top_netlist, options.bench, DUMPER],
                {"POWER_DESIGN": options.top, "POWER_NETLISTS": f"{options.tile_netlist} {options.top_netlist}",
                 "POWER_TILE_SPEF": options.tile_spef, "POWER_SPEF": options.top_spef,
                 "POWER_SDC": options.top_sdc, "POWER_RAM_LIB": options.ram_lib, "POWER_SCOPE": "cdeq_tb/dut"}),
    }
    for level in options.levels:
        try:
            compare(options, level, *levels[level])
        except Exception as error:
            verdict(False, f"power/{level}: stopped by {type(error).__name__}: {error}")
    finish()


if __name__ == "__main__":
    main()
