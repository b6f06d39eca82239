# Static drop of the tile and a top together, with the tile's M6 term, against the two levels' budget.
# Run as: python3 flow/checks/ir_budget.py SIGNOFF_DIR [RUN_SUFFIX] [--top TOP], where the runs of a speed
# grade are cdeq_tile and TOP at 1.5 GHz and cdeq_tile-1600 and TOP-1600 at 1.6 GHz, and TOP is cdeq_top
# unless given.

import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")

# Drop along a tile's M6 straps between the top's M7 vias, which neither level's analysis sees. This is
# the estimate of the release 1.3 grid at the tile's 5.07 W/mm2 on its core under the virus (16.89 mW): the
# northmost VDD strap, which gathers a band of 6.21 um, at its end 4.31 um past its last via (0.079%,
# carried as 0.080%), from the specification's section Power grid and IR drop. The drop is linear in the
# current, so the term scales with the tile's power in the grade's run.
M6_TERM_PCT = 0.080
M6_TERM_POWER_MW = 16.89

# 3% at 1.25 times the virus power is 2.4% at the virus power, since static drop is linear in current
LIMIT_PCT = 2.4
VIRUS_SCALE = 1.25

# The rail figures of report.json and of the voltage tables must agree to this
AGREEMENT_PCT = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir", type=Path)
parser.add_argument("run_suffix", nargs="?", default="")
parser.add_argument("--top", default="cdeq_top", choices=["cdeq_top", "cdeq_top128"])
arguments = parser.parse_args()
signoff_dir = arguments.signoff_dir
run_suffix = arguments.run_suffix
LEVELS = ("cdeq_tile", arguments.top)
passed = 0
failed = 0


def supply_volts(log_path):
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", log_path.read_text(), re.M)
    if match is None:
        raise ValueError(f"{log_path} gives no supply voltage")
    return float(match.group(1))


def table_drop_pct(level_dir, rail):
    # The ground rail's log gives 0 V as its supply, so both rails take the supply rail's voltage
    volts = supply_volts(level_dir / "ir" / "VDD.log")
    if volts <= 0:
        raise ValueError(f"{level_dir}/ir/VDD.log gives a supply of {volts} V")
    with open(level_dir / "ir" / f"{rail}.voltage.csv", newline="") as table:
        values = [float(row["Voltage"]) for row in csv.DictReader(table)]
    if not values:
        raise ValueError(f"{level_dir}/ir/{rail}.voltage.csv has no rows")

    # A supply rail drops below its voltage, a ground rail rises above zero
    drop = volts - min(values) if rail == "VDD" else max(values)
    return 100.0 * drop / volts


# Worst rail of each level
worst = {}
tile_power_mw = None
for level in LEVELS:
    level_dir = signoff_dir / f"{level}{run_suffix}"
    try:
        report = json.loads((level_dir / "report.json").read_text())
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        rails = {}
        for rail in RAILS:
            match = re.match(r"([0-9.]+) %", items[f"drop/{rail}"])
            if match is None:
                raise ValueError(f"cannot read drop/{rail}: {items[f'drop/{rail}']}")
            rails[rail] = float(match.group(1))
        figure = float(report["figures"]["ir_drop_pct"])
        if level == "cdeq_tile":
            tile_power_mw = float(report["figures"]["power_mw"])
        tables = {rail: table_drop_pct(level_dir, rail) for rail in RAILS}
    except (OSError, KeyError, ValueError, TypeError, ZeroDivisionError) as error:
        print(f"FAIL ir/{level}: {error}")
        failed += 1
        continue

    rail = max(rails, key=rails.get)
    gaps = [abs(rails[name] - tables[name]) for name in RAILS] + [abs(rails[rail] - figure)]
    summary = ", ".join(f"{name} {rails[name]:.4f}% (table {tables[name]:.4f}%)" for name in RAILS)
    if max(gaps) > AGREEMENT_PCT:
        print(f"FAIL ir/{level}: report and voltage tables disagree: {summary}, ir_drop_pct {figure:.4f}%")
        failed += 1
        continue
    print(f"pass ir/{level}: {summary}; worst {rail}")
    passed += 1
    worst[level] = (rail, rails[rail])

# The budget
if len(worst) == len(LEVELS) and tile_power_mw is not None:
    m6_term = M6_TERM_PCT * tile_power_mw / M6_TERM_POWER_MW
    total = sum(drop for _, drop in worst.values()) + m6_term
    terms = " + ".join(f"{level}{run_suffix} {rail} {drop:.3f}%" for level, (rail, drop) in worst.items())
    verdict = "pass" if total <= LIMIT_PCT else "FAIL"
    print(f"{verdict} ir/budget: {terms} + tile M6 {m6_term:.3f}% (at {tile_power_mw:.2f} mW) = {total:.3f}% "
          f"against {LIMIT_PCT}% "
          f"at the virus power ({total * VIRUS_SCALE:.2f}% against 3% at {VIRUS_SCALE} times)")
    if verdict == "pass":
        passed += 1
    else:
        failed += 1
else:
    print("FAIL ir/budget: not every level's drop could be read")
    failed += 1

print(f"ir budget: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
