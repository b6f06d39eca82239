#!/usr/bin/env python3
"""Hold slack estimated before detailed routing against the route stage's extraction, by endpoint kind."""

import argparse
import csv
import math
import sys
from pathlib import Path

STAGES = ("placement", "global_route", "clock_extracted", "placement_rules", "global_route_rules")
STAGE_TITLES = {
    "placement": "placement",
    "global_route": "global routes",
    "clock_extracted": "global routes, clocks extracted",
    "placement_rules": "placement, rules",
    "global_route_rules": "global routes, rules",
}
# Stages that a flow can run before detailed routing, with the flow's wire values and with the extraction
# rules read. The router cannot route the clock nets alone, so the clock-extracted timing only shows how
# much of the error the clock wires carry.
FLOW_STAGES = ("placement", "global_route")
RULES_STAGES = ("placement_rules", "global_route_rules")
MODES = ("func", "shift")
KINDS = ("window", "scan_in", "scan_hop", "store", "rest")
KIND_TITLES = {
    "window": "window port registers",
    "scan_in": "scan-in first flops",
    "scan_hop": "scan hops",
    "store": "store inputs",
    "rest": "the rest",
}
COLUMNS = ("endpoint", "kind", "slack_est", "slack_ext", "launch_est", "launch_ext", "data_est", "data_ext",
           "capture_est", "capture_ext", "check_est", "check_ext")

# Endpoints that repair might touch, and the rule that an estimate must meet to be trusted, in ps
REPAIR_WINDOW_PS = 60.0
WITHIN_PS = 10.0
WITHIN_SHARE = 0.95
OPTIMISTIC_PS = 5.0


class CheckError(Exception):
    pass


def read_stage(path):
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header) != COLUMNS:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            if fields[1] not in KINDS:
                raise CheckError(f"{path}:{number}: unknown kind {fields[1]!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed value in {fields[2:]}") from None
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path}:{number}: value out of range in {fields[2:]}")
            row = dict(zip(COLUMNS[2:], values))
            row["endpoint"] = fields[0]
            row["kind"] = fields[1]
            rows.append(row)
    if not rows:
        raise CheckError(f"{path}: no endpoints")
    return rows


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def mean(values):
    return sum(values) / len(values)


def summarize(rows):
    errors = [row["slack_est"] - row["slack_ext"] for row in rows]
    part = {name: [row[f"{name}_est"] - row[f"{name}_ext"] for row in rows]
            for name in ("launch", "data", "capture", "check")}
    return {
        "count": len(rows),
        "mean": mean(errors),
        "p5": percentile(errors, 0.05),
        "p95": percentile(errors, 0.95),
        "min": min(errors),
        "max": max(errors),
        "within": sum(abs(error) <= WITHIN_PS for error in errors) / len(errors),
        "optimistic": sum(error > OPTIMISTIC_PS for error in errors) / len(errors),
        "launch": mean(part["launch"]),
        "data": mean(part["data"]),
        "capture": mean(part["capture"]),
        "check": mean(part["check"]),
        "capture_p5": percentile(part["capture"], 0.05),
        "capture_p95": percentile(part["capture"], 0.95),
    }


def meets(figures):
    return figures["within"] >= WITHIN_SHARE and figures["max"] <= OPTIMISTIC_PS


def by_mode(figures, stage, population, kind):
    """Figures of both modes, or one line for both where they agree."""
    values = [figures.get((stage, mode, population, kind)) for mode in MODES]
    shown = [None if value is None else
             {name: round(figure, 3 if name in ("within", "optimistic") else 1) for name, figure in value.items()}
             for value in values]
    if shown[0] == shown[1]:
        return [("both", values[0])]
    return list(zip(MODES, values))


def first_stage(figures, kind, stages):
    for stage in stages:
        values = [figures.get((stage, mode, "under", kind)) for mode in MODES]
        values = [value for value in values if value is not None]
        if not values:
            return f"no endpoints under {REPAIR_WINDOW_PS:.0f} ps"
        if all(meets(value) for value in values):
            return STAGE_TITLES[stage]
    return "none"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def read_hold_cells(path):
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    counts = {kind: 0 for kind in KINDS}
    cells = 0
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["cell", "master", "kinds"]:
            raise CheckError(f"{path}: unexpected header")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 3:
                raise CheckError(f"{path}:{number}: {len(fields)} fields, 3 expected")
            kinds = [kind for kind in fields[2].split(",") if kind]
            if not kinds or any(kind not in KINDS for kind in kinds):
                raise CheckError(f"{path}:{number}: unknown kinds {fields[2]!r}")
            cells += 1
            for kind in kinds:
                counts[kind] += 1
    if cells == 0:
        raise CheckError(f"{path}: no hold cells")
    return cells, counts


REPAIR_STAGES = {"cts": "clock stage, placement", "route": "route stage, global routes"}


def read_repaired(path):
    """The endpoints repaired before detailed routing: {(stage, kind): [error ps, ...]}. The route stage
    writes them, those of the clock stage too, each with its estimate after the repair and its extracted
    slack. A table of an earlier flow, without the stage column, holds the route stage's alone."""
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    errors = {}
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header == ["endpoint", "kind", "stage", "estimated_ps", "extracted_ps", "error_ps"]:
            staged = True
        elif header == ["endpoint", "kind", "estimated_ps", "extracted_ps", "error_ps"]:
            staged = False
        else:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header) or fields[1] not in KINDS:
                raise CheckError(f"{path}:{number}: unparsed line {fields}")
            stage = fields[2] if staged else "route"
            if stage not in REPAIR_STAGES:
                raise CheckError(f"{path}:{number}: unknown stage {stage!r}")
            try:
                estimated, extracted, error = (float(field) for field in fields[-3:])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed value in {fields[-3:]}") from None
            if abs(estimated - extracted - error) > 0.11:
                raise CheckError(f"{path}:{number}: error {error} is not estimate less extraction")
            errors.setdefault((stage, fields[1]), []).append(error)
    if not errors:
        raise CheckError(f"{path}: no endpoints")
    return errors


def repaired_verdict(path):
    """Lines on the endpoints repaired before detailed routing, and whether they meet release 1.6's target
    (Kahoolawe-CDEQ specification, Clock and hold recovery, Targets of release 1.6)."""
    errors = read_repaired(path)
    every = [error for values in errors.values() for error in values]
    rows = []
    for stage in REPAIR_STAGES:
        for kind in KINDS:
            values = errors.get((stage, kind))
            if not values:
                continue
            within = sum(abs(error) <= WITHIN_PS for error in values) / len(values)
            rows.append((REPAIR_STAGES[stage], KIND_TITLES[kind], len(values), f"{100 * within:.1f}%",
                         f"{max(values):+.1f}"))
    within = sum(abs(error) <= WITHIN_PS for error in every) / len(every)
    worst = max(every)
    rows.append(("both", "all", len(every), f"{100 * within:.1f}%", f"{worst:+.1f}"))
    met = within >= WITHIN_SHARE and worst <= OPTIMISTIC_PS
    lines = [f"Endpoints repaired before detailed routing ({path}), their estimate after the repair against"
             f" the route stage's extraction", "",
             rst_table(("Stage", "Kind", "Endpoints", "Within 10 ps", "Most optimistic"), rows), "",
             f"{'pass' if met else 'FAIL'} repaired before routing: {100 * within:.1f}% within {WITHIN_PS:.0f} ps"
             f" (at least {100 * WITHIN_SHARE:.0f}%), most optimistic {worst:+.1f} ps (at most"
             f" {OPTIMISTIC_PS:+.0f} ps), {sum(error > OPTIMISTIC_PS for error in every)} of {len(every)} over"]
    return lines, met


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the TSVs of hold_estimate.tcl")
    parser.add_argument("--top", required=True)
    parser.add_argument("--repaired", type=Path, required=True,
                        help="the route stage's table of the endpoints repaired before routing (5_route.hold_estimate.tsv)")
    args = parser.parse_args()

    figures = {}
    for stage in STAGES:
        for mode in MODES:
            rows = read_stage(args.folder / f"{stage}_{mode}.tsv")
            populations = {
                "all": rows,
                "under": [row for row in rows if row["slack_ext"] < REPAIR_WINDOW_PS],
            }
            populations["tail"] = [row for row in populations["under"]
                                   if row["slack_est"] - row["slack_ext"] > OPTIMISTIC_PS]
            for population, chosen in populations.items():
                for kind in KINDS:
                    kind_rows = [row for row in chosen if row["kind"] == kind]
                    if kind_rows:
                        figures[stage, mode, population, kind] = summarize(kind_rows)
                    elif population == "all":
                        raise CheckError(f"{stage}_{mode}.tsv: no endpoints of kind {kind}")

    lines = [f"Generated by flow/checks/hold_estimate.py from {args.folder}.", "",
             f"Hold estimates of {args.top} at FF against the extraction of the same netlist. Error is estimate"
             " minus extraction in ps, positive where the estimate is optimistic. Mode both: func and shift"
             " give the same figures.", ""]

    header = ("Kind", "Stage", "Mode", "Endpoints", "Mean", "p5 / p95", "Min / max", "Within 10 ps",
              "Optimistic > 5 ps")
    for population, title in (("under", f"Endpoints under {REPAIR_WINDOW_PS:.0f} ps extracted"),
                              ("all", "All endpoints")):
        table = []
        for kind in KINDS:
            for stage in STAGES:
                for mode, value in by_mode(figures, stage, population, kind):
                    if value is None:
                        table.append((KIND_TITLES[kind], STAGE_TITLES[stage], mode, 0, "", "", "", "", ""))
                        continue
                    table.append((KIND_TITLES[kind], STAGE_TITLES[stage], mode, value["count"],
                                  f"{value['mean']:+.1f}", f"{value['p5']:+.1f} / {value['p95']:+.1f}",
                                  f"{value['min']:+.1f} / {value['max']:+.1f}",
                                  f"{100 * value['within']:.1f}%", f"{100 * value['optimistic']:.1f}%"))
        lines += [title, "", rst_table(header, table), ""]

    for population, title in (("under", f"endpoints under {REPAIR_WINDOW_PS:.0f} ps"),
                              ("tail", f"endpoints under {REPAIR_WINDOW_PS:.0f} ps and over"
                                       f" {OPTIMISTIC_PS:.0f} ps optimistic")):
        parts = []
        for kind in KINDS:
            for stage in STAGES:
                for mode, value in by_mode(figures, stage, population, kind):
                    if value is None:
                        continue
                    parts.append((KIND_TITLES[kind], STAGE_TITLES[stage], mode, value["count"],
                                  f"{value['launch']:+.1f}", f"{value['data']:+.1f}", f"{value['capture']:+.1f}",
                                  f"{value['capture_p5']:+.1f} / {value['capture_p95']:+.1f}",
                                  f"{value['check']:+.1f}", f"{value['mean']:+.1f}"))
        lines += [f"Mean error by part, {title} (slack = launch clock + data path - capture clock - hold check,"
                  " the check being the library hold time less the reconvergence credit)", "",
                  rst_table(("Kind", "Stage", "Mode", "Endpoints", "Launch clock", "Data path", "Capture clock",
                             "Capture p5 / p95", "Hold check", "Slack"), parts), ""]

    verdicts = []
    for kind in KINDS:
        verdicts.append((KIND_TITLES[kind], first_stage(figures, kind, FLOW_STAGES),
                         first_stage(figures, kind, RULES_STAGES)))
    lines += [f"Earliest stage within {WITHIN_PS:.0f} ps on {100 * WITHIN_SHARE:.0f}% of the endpoints under "
              f"{REPAIR_WINDOW_PS:.0f} ps and never over {OPTIMISTIC_PS:.0f} ps optimistic, in both modes", "",
              rst_table(("Kind", "Flow's wire values", "Extraction rules read"), verdicts), ""]

    cells, counts = read_hold_cells(args.folder / "hold_cells.tsv")
    lines += [f"Hold cells of the ECO by the kinds of the endpoints that they feed ({cells} cells)", "",
              rst_table(("Kind", "Hold cells"), [(KIND_TITLES[kind], counts[kind]) for kind in KINDS]), ""]

    repaired_lines, met = repaired_verdict(args.repaired)
    lines += repaired_lines

    text = "\n".join(lines)
    (args.folder / "summary.rst").write_text(text + "\n")
    print(text)
    if not met:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"hold estimate: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
