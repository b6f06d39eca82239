# Static drop of the tile and a top together, with the tile's M6 term, against the two levels' budget.
# Run as: python3 flow/checks/ir_budget.py SIGNOFF_DIR [RUN_SUFFIX] [--top TOP] [--glitch REPORT], where the runs of a speed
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

# The glitch budget is release 1.7's own target, 3% at 1.25 times the virus power. The derivative misses it
# at release 1.7's figures, listed as a miss: 3.01% at 1.5 GHz and 3.14% at 1.6 GHz, to two decimals at
# 1.25 times. A listed miss must not grow: past its listed figure the budget fails.
LISTED_GLITCH_PCT = {("cdeq_top128", ""): 3.01, ("cdeq_top128", "-1600"): 3.14}

# The rail figures of report.json and of the voltage tables must agree to this
AGREEMENT_PCT = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir", type=Path)
parser.add_argument("run_suffix", nargs="?", default="")
parser.add_argument("--top", default="cdeq_top", choices=["cdeq_top", "cdeq_top128"])
parser.add_argument("--glitch", type=Path, help="the glitch estimate's report, for a second budget with its ratio")
arguments = parser.parse_args()
signoff_dir = arguments.signoff_dir
run_suffix = arguments.run_suffix
LEVELS = ("cdeq_tile", arguments.top)
passed = 0
failed = 0
missed = 0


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
top_power_mw = None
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
        else:
            top_power_mw = float(report["figures"]["power_mw"])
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

# The same budget with the tiles' current raised by the glitch estimate's ratio of timed to zero-delay power.
# The tile's drop and its M6 term scale by the ratio, and the top's drop by the share of the block's current
# that the eight tiles add with it; the top's own cells stay at zero delay.
if arguments.glitch:
    found = None
    try:
        found = re.search(r"^GLITCH ESTIMATE PASS: .* ratio ([0-9.]+) ", arguments.glitch.read_text(), re.M)
    except OSError as error:
        print(f"FAIL ir/budget-glitch: {error}")
    if found is None or len(worst) != len(LEVELS) or tile_power_mw is None or top_power_mw is None:
        print(f"FAIL ir/budget-glitch: no passing glitch ratio in {arguments.glitch}, or a level's figures are missing")
        failed += 1
    else:
        ratio = float(found.group(1))
        top_scale = 1.0 + (ratio - 1.0) * 8 * tile_power_mw / top_power_mw
        tile_rail, tile_drop = worst["cdeq_tile"]
        top_rail, top_drop = worst[arguments.top]
        m6_glitch = M6_TERM_PCT * tile_power_mw * ratio / M6_TERM_POWER_MW
        total = tile_drop * ratio + top_drop * top_scale + m6_glitch
        # A miss of the glitch budget within its listed figure is reported open, not failed: the requirement is
        # the budget above
        listed = LISTED_GLITCH_PCT.get((arguments.top, run_suffix))
        if total <= LIMIT_PCT:
            verdict = "pass"
        elif listed is not None and round(total * VIRUS_SCALE, 2) <= listed:
            verdict = "open"
        else:
            verdict = "FAIL"
        print(f"{verdict} ir/budget-glitch: ratio {ratio:.3f} from {arguments.glitch}: cdeq_tile{run_suffix} "
              f"{tile_drop * ratio:.3f}% + {arguments.top}{run_suffix} {top_drop * top_scale:.3f}% (times "
              f"{top_scale:.3f}, eight tiles of {tile_power_mw:.2f} mW in {top_power_mw:.1f} mW) + tile M6 "
              f"{m6_glitch:.3f}% = {total:.3f}% against {LIMIT_PCT}% at the virus power ({total * VIRUS_SCALE:.2f}% "
              f"against 3% at {VIRUS_SCALE} times"
              + (f", listed miss at {listed:.2f}%)" if listed is not None else ")"))
        if verdict == "pass":
            passed += 1
        elif verdict == "open":
            missed += 1
        else:
            failed += 1

print(f"ir budget: {passed} passed, {failed} failed, {missed} open")
sys.exit(1 if failed else 0)
