"""Glitch power of the routed tile: a timed run of the top bench with the tile's SDF on one tile, against a
zero-delay run of the same window, both through the project's power script."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(REPO, "tools"))
from glitch_units import table, vcd_transitions  # noqa: E402
from power_compare import ANNOTATED_MIN_PCT, DUMPER, cut_vcd, power_of, windows_of  # noqa: E402
from power_units import read_netlist, read_table  # noqa: E402
from sim_messages import sdf_lines, sdf_summaries  # noqa: E402

SDF_SCRIPT = os.path.join(HERE, "glitch_sdf.tcl")

checks = {"passed": 0, "failed": 0}
report = []


def say(text):
    print(text, flush=True)
    report.append(text)


def verdict(ok, text):
    say(f"{'pass' if ok else 'FAIL'} {text}")
    checks["passed" if ok else "failed"] += 1
    return ok


def finish(options, summary=""):
    failed = checks["failed"]
    say(f"glitch estimate: {checks['passed']} passed, {failed} failed")
    say(f"GLITCH ESTIMATE {'FAIL' if failed else 'PASS'}{': ' + summary if summary and not failed else ''}")
    with open(os.path.join(options.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    sys.exit(1 if failed else 0)


def run(command, log_path, timeout, environment=None):
    """Runs command with its output in log_path; returns exit code, seconds and peak memory in MB."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=REPO, env=environment)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
    process.returncode = os.waitstatus_to_exitcode(status)
    return process.returncode, time.monotonic() - start, usage.ru_maxrss / 1024


def sdf_counts(path):
    """Entries of an SDF by kind, and the cells that carry timing checks."""
    text = open(path).read()
    return {
        "cells": len(re.findall(r"^\s*\(CELL\b", text, re.M)),
        "iopath": len(re.findall(r"\(IOPATH ", text)),
        "cond": len(re.findall(r"\(COND [^\n]*\n\s*\(IOPATH ", text)),
        "interconnect": len(re.findall(r"\(INTERCONNECT ", text)),
        "from_ports": len(re.findall(r"\(INTERCONNECT [^/\s]+ ", text)),
        "to_ports": len(re.findall(r"\(INTERCONNECT \S+ [^/\s]+ \(", text)),
        "check_cells": len(re.findall(r"\(TIMINGCHECK", text)),
        "checks": len(re.findall(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW) ",
                                 text, re.M)),
    }


def delay_inputs(source, target, shift_ps, clock):
    """Copies the SDF with shift_ps added to every wire from a data input port; returns how many.

    The top's RTL runs without delays, so its registers change the tile's inputs at the very edge at
    which the tile's own registers, behind its clock tree, still sample them. In the chip the inputs come
    later than the tile's clock, as the functional constraints' input delays say, so we move them there."""
    shifted = 0
    with open(source) as old, open(target, "w") as new:
        for line in old:
            match = re.match(r"(\s*\(INTERCONNECT )([^/\s]+)( \S+ )(.*)$", line)
            if match and match.group(2) != clock:
                values = re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value.group(0)) + shift_ps:.3f}",
                                match.group(4))
                line = f"{match.group(1)}{match.group(2)}{match.group(3)}{values}\n"
                shifted += 1
            new.write(line)
    return shifted


def simulate(command, files, name, options, out_dir):
    """One bench run; returns its log text, or None with the failure noted."""
    vcd = os.path.join(out_dir, f"{options.test}.vcd")
    log_path = os.path.join(out_dir, f"{options.test}.sim.log")
    command = command + ["-f", files, "--top", "cdeq_tb", "--top", "activity_window", f"+test={options.test}",
                         f"+period_ns={options.period_ns}", f"+activity_vcd={vcd}", "+activity_scope=tile",
                         *options.plusargs]
    with open(os.path.join(out_dir, "command.txt"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    code, seconds, memory = run(command, log_path, options.timeout)
    text = open(log_path, errors="replace").read()
    ok = code == 0 and "BENCH PASS" in text
    verdict(ok, f"glitch/{name}/bench: test {options.test}, exit {code}, "
                f"{'BENCH PASS' if 'BENCH PASS' in text else 'no BENCH PASS'}, {seconds:.0f} s, "
                f"{memory:.0f} MB, log {log_path}")
    return text if ok else None


def files_list(path, options, models, sources):
    with open(path, "w") as handle:
        handle.write(f"-I{os.path.dirname(os.path.abspath(options.rtl[0]))}\n")
        handle.write("\n".join(os.path.abspath(file) for file in [*models, *sources]) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the tile's routed netlist")
    parser.add_argument("--spef", required=True, help="the tile's parasitics at the typical corner")
    parser.add_argument("--sdc", required=True, help="the tile's functional constraints")
    parser.add_argument("--sdf", help="an SDF to annotate instead of the one written from the parasitics")
    parser.add_argument("--input-delay-ps", type=float, required=True,
                        help="the constraints' minimum input delay, after the mean clock arrival")
    parser.add_argument("--rtl", nargs="+", required=True, help="the top's RTL without the tile's, package first")
    parser.add_argument("--models", nargs="+", required=True, help="cell models without timing, and the SRAM's")
    parser.add_argument("--timed-models", nargs="+", required=True, help="cell models with paths, and the SRAM's")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command without timing")
    parser.add_argument("--sim-timed", required=True, help="simulator command with SDF")
    parser.add_argument("--sdf-option", required=True, help="the SDF's option, with {scope} and {sdf}")
    parser.add_argument("--scope", default="cdeq_tb.dut.u_tile0", help="the timed tile")
    parser.add_argument("--test", default="virus")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs of both runs")
    parser.add_argument("--period-ns", default="0.6667")
    parser.add_argument("--min-cycles", type=int, default=200)
    parser.add_argument("--fold", type=float, default=0.05)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    inputs = [options.netlist, options.spef, options.sdc, *options.rtl, *options.models, *options.timed_models,
              options.bench, DUMPER] + ([options.sdf] if options.sdf else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if not verdict(not missing, f"glitch/inputs: {'missing ' + ' '.join(missing) if missing else 'all present'}"):
        finish(options)
    say(f"note glitch/inputs: netlist {options.netlist}, parasitics {options.spef}, test {options.test}, "
        f"plusargs {' '.join(options.plusargs) or 'none'}")

    # SDF of the typical corner and the clock's mean arrival, from the sign-off run's netlist and parasitics
    sdf_dir = os.path.join(options.out, "sdf")
    os.makedirs(sdf_dir, exist_ok=True)
    written = os.path.join(sdf_dir, "cdeq_tile_TT.sdf")
    environment = dict(os.environ, GLITCH_NETLIST=options.netlist, GLITCH_SPEF=options.spef,
                       GLITCH_SDC=options.sdc, GLITCH_SDF=written)
    log_path = os.path.join(sdf_dir, "sdf.log")
    code, seconds, memory = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SDF_SCRIPT],
                                log_path, options.timeout, environment)
    text = open(log_path).read()
    arrival = re.search(r"^CLOCK_ARRIVAL_PS (\S+) registers (\d+)$", text, re.M)
    if not verdict(code == 0 and arrival is not None and os.path.isfile(written),
                   f"glitch/sdf: written by sta, exit {code}, {seconds:.0f} s, {memory:.0f} MB, log {log_path}"):
        finish(options)
    source = options.sdf or written
    shift = float(arrival.group(1)) + options.input_delay_ps
    annotated = os.path.join(sdf_dir, "cdeq_tile_TT_inputs.sdf")
    shifted = delay_inputs(source, annotated, shift, "clk")
    counts = sdf_counts(annotated)
    say(f"note glitch/sdf: {source}: {counts['cells']} cells, {counts['iopath']} IOPATH ({counts['cond']} with "
        f"COND), {counts['interconnect']} INTERCONNECT ({counts['from_ports']} from ports, {counts['to_ports']} "
        f"to ports), {counts['checks']} timing checks on {counts['check_cells']} cells")
    say(f"note glitch/sdf: {shifted} wires from data inputs delayed by {shift:.1f} ps, the mean clock arrival "
        f"{float(arrival.group(1)):.1f} ps at {arrival.group(2)} registers plus the minimum input delay "
        f"{options.input_delay_ps:g} ps")

    # The bench with the tile's netlist in every tile, timed in one, then the same without timing
    runs = {}
    for name, command, models in (
            ("timed", shlex.split(options.sim_timed)
             + shlex.split(options.sdf_option.format(scope=options.scope, sdf=annotated)), options.timed_models),
            ("zero", shlex.split(options.sim), options.models)):
        out_dir = os.path.join(options.out, name)
        os.makedirs(out_dir, exist_ok=True)
        files = files_list(os.path.join(out_dir, "files.f"), options, models,
                           [*options.rtl, options.netlist, options.bench, DUMPER])
        text = simulate(command, files, name, options, out_dir)
        if name == "timed":
            annotation_verdicts(text or open(os.path.join(out_dir, f"{options.test}.sim.log")).read(), counts,
                                options)
        if text is not None:
            runs[name] = (text, out_dir)
    if len(runs) != 2:
        finish(options)

    # One measured window, the same in both runs and long enough
    windows = {name: windows_of(text) for name, (text, _) in runs.items()}
    same = all(len(found) == 1 for found in windows.values()) and \
        abs(windows["timed"][0][0] - windows["zero"][0][0]) < 1e-3 and \
        abs(windows["timed"][0][1] - windows["zero"][0][1]) < 1e-3
    cycles = (windows["timed"][0][1] - windows["timed"][0][0]) / float(options.period_ns) if same else 0
    if not verdict(same and cycles >= options.min_cycles,
                   f"glitch/window: timed {windows['timed']}, zero-delay {windows['zero']}, {cycles:.1f} cycles "
                   f"of {options.period_ns} ns (at least {options.min_cycles})"):
        finish(options)
    start, end = windows["timed"][0][:2]

    # Each window's activity through the power script, at the typical corner with the parasitics
    power = {}
    for name, (_, out_dir) in runs.items():
        begin = time.monotonic()
        try:
            cut_vcd(os.path.join(out_dir, f"{options.test}.vcd"), [(name, start, end)])
        except (OSError, ValueError, KeyError) as error:
            verdict(False, f"glitch/{name}/activity: {error}")
            continue
        settings = {"POWER_DESIGN": "cdeq_tile", "POWER_NETLISTS": options.netlist, "POWER_SPEF": options.spef,
                    "POWER_SDC": options.sdc, "POWER_SCOPE": options.scope.replace(".", "/"),
                    "POWER_INSTANCES": os.path.join(out_dir, "instances.tsv")}
        _, totals, share, note = power_of(settings, name, out_dir, options.timeout)
        if totals is None:
            verdict(False, f"glitch/{name}/power: {note}")
            continue
        ok = share >= ANNOTATED_MIN_PCT and os.path.isfile(settings["POWER_INSTANCES"])
        verdict(ok, f"glitch/{name}/power: {totals[3]:.3f} mW (internal {totals[0]:.3f}, switching {totals[1]:.3f}, "
                    f"leakage {totals[2]:.4f}) over {start:.3f} to {end:.3f} ns, {share:.1f}% of pins annotated "
                    f"(at least {ANNOTATED_MIN_PCT:.0f}), {time.monotonic() - begin:.0f} s, log {note}")
        if ok:
            power[name] = totals
    if len(power) != 2:
        finish(options)

    # By unit, with the transitions of each unit's nets
    try:
        transitions = tuple(vcd_transitions(os.path.join(runs[name][1], f"{name}.window.vcd"), options.scope)
                            for name in ("timed", "zero"))
        text, rows, whole = table("cdeq_tile", read_table(os.path.join(runs["timed"][1], "instances.tsv")),
                                  read_table(os.path.join(runs["zero"][1], "instances.tsv")),
                                  read_netlist(options.netlist), transitions, options.fold)
    except (OSError, ValueError, KeyError) as error:
        verdict(False, f"glitch/units: {type(error).__name__}: {error}")
        finish(options)
    units_path = os.path.join(options.out, "units.rst")
    open(units_path, "w").write(text)
    summed = abs(whole["zero"] * 1e3 - power["zero"][3]) < 0.01 and abs(whole["timed"] * 1e3 - power["timed"][3]) < 0.01
    verdict(summed, f"glitch/units: instance tables sum to {whole['zero'] * 1e3:.3f} and {whole['timed'] * 1e3:.3f} "
                    f"mW against the totals, table {units_path}")
    say(text.rstrip())
    glitches = whole["timed_tr"] - whole["zero_tr"]
    say(f"note glitch/transitions: {whole['timed_tr']} timed, {whole['zero_tr']} zero-delay, {glitches} more "
        f"({100 * glitches / max(whole['zero_tr'], 1):.1f}%) over {cycles:.0f} cycles")
    ratio = power["timed"][3] / power["zero"][3]
    finish(options, f"timed {power['timed'][3]:.3f} mW, zero-delay {power['zero'][3]:.3f} mW, ratio {ratio:.3f} "
                    f"on {options.test} over {cycles:.0f} cycles")


def annotation_verdicts(text, counts, options):
    """The simulator's account of the SDF: every cell found, every path and wire applied, and only the
    timing checks left out, which the run switches off."""
    summaries = sdf_summaries(text)
    for line in sdf_lines(text):
        say(f"note glitch/timed/annotation: {line}")
    if not verdict(len(summaries) == 1, f"glitch/timed/annotation: {len(summaries)} SDF summaries in the log "
                                        f"(one expected)"):
        return
    found = summaries[0]
    problems = []
    if found["scope"] != options.scope:
        problems.append(f"scope {found['scope']}")
    if found["cells"] != counts["cells"] or found["matched"] != counts["cells"] or found["not_found"] or \
            found["type_mismatch"]:
        problems.append(f"cells {found['matched']}/{found['cells']} of {counts['cells']}, {found['not_found']} "
                        f"not found, {found['type_mismatch']} of another type")
    if found["iopath"] != counts["iopath"] or found["iopath_applied"] != counts["iopath"]:
        problems.append(f"IOPATH {found['iopath_applied']} of {counts['iopath']} applied")
    if found["interconnect"] != counts["interconnect"] or found["interconnect_applied"] != counts["interconnect"] \
            or found["unresolved"]:
        problems.append(f"INTERCONNECT {found['interconnect_applied']} of {counts['interconnect']} applied, "
                        f"{found['unresolved']} unresolved")
    if found["checks_applied"]:
        problems.append(f"{found['checks_applied']} timing checks applied")
    if found["none"] or found["default_rows"] or found["partial"] != counts["check_cells"]:
        problems.append(f"{found['none']} cells unannotated, {found['partial']} partly (the {counts['check_cells']} "
                        f"with timing checks expected), {found['default_rows']} paths at default")
    if found["parse_errors"] or found["skipped"]:
        problems.append(f"{found['parse_errors']} parse errors, {found['skipped']} constructs skipped")
    verdict(not problems, f"glitch/timed/annotation: {'; '.join(problems) if problems else 'every cell matched'}, "
                          f"IOPATH {found['iopath_applied']}/{found['iopath']}, INTERCONNECT "
                          f"{found['interconnect_applied']}/{found['interconnect']}, timing checks "
                          f"{found['checks_applied']}/{found['checks']} (off), {found['full']} cells fully and "
                          f"{found['partial']} partly annotated, {found['empty']} empty typical values")


if __name__ == "__main__":
    main()
