# A routed level's checks for CI: constraints that bind, legal macros, connected supplies, routed nets,
# no router violation and no negative slack, unless signoff/pending lists the item. Slack and the router's
# check are the last layout stage's (STAGE, 6_eco by default), where the top's hold is repaired.
# Run as: python3 flow/checks/route_check.py LEVEL REPORT_DIR [STAGE]

import os
import re
import sys

if len(sys.argv) not in (3, 4):
    raise SystemExit("FAIL usage: route_check.py LEVEL REPORT_DIR [STAGE]")
level, folder = sys.argv[1], sys.argv[2]
stage = sys.argv[3] if len(sys.argv) == 4 else "6_eco"

ITEMS = ["unmatched_constraints", "unconstrained_endpoints", "illegal_macros", "unconnected_supplies",
         "unrouted_nets", "router_violations", "negative_slack"]
# A top's clock report on the routed wires counts the store's macros whose clock is outside its bounds, and
# gives the registers' mean clk arrival at SS, which may be at most 300 ps at the route stage
# (Kahoolawe-CDEQ specification, Clock and hold recovery, Targets of release 1.6)
CLK_LATENCY_LIMIT_PS = 300.0
if level.startswith("cdeq_top"):
    ITEMS += ["store_clock_over", "clk_latency_over_ps"]


def read_pairs(path, strict=True):
    pairs = {}
    for line in open(path):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 and not strict:
            continue
        if len(fields) != 2:
            raise SystemExit(f"FAIL {level}: unparsed line in {path}: {line.strip()}")
        pairs[fields[0]] = float(fields[1])
    return pairs


counts = read_pairs(os.path.join(folder, "route_checks.txt"))
summary = read_pairs(os.path.join(folder, f"{stage}.summary"), strict=False)
markers = open(os.path.join(folder, f"{stage}.check.rpt")).read()
counts["router_violations"] = len(re.findall(r"violation type", markers, re.I)) or (1 if markers.strip() else 0)
slacks = [value for name, value in summary.items() if re.fullmatch(r"(setup|hold)_\w+_ns", name) and "_tns_" not in name]
if not slacks:
    raise SystemExit(f"FAIL {level}: no slack lines in {stage}.summary")
counts["negative_slack"] = sum(1 for value in slacks if value < 0)
if "store_clock_over" in ITEMS:
    routed = read_pairs(os.path.join(folder, "5_route.summary"), strict=False)
    if "store_clock_over" in routed:
        counts["store_clock_over"] = routed["store_clock_over"]
    if "clk_latency_slow_ps" in routed:
        latency = routed["clk_latency_slow_ps"]
        print(f"{level}: registers' mean clk arrival at SS at the route stage {latency:.1f} ps, "
              f"at most {CLK_LATENCY_LIMIT_PS:.0f} ps")
        counts["clk_latency_over_ps"] = round(max(0.0, latency - CLK_LATENCY_LIMIT_PS), 1)

pending = set()
if os.path.exists("signoff/pending"):
    pending = {line.split()[0] for line in open("signoff/pending") if line.strip() and not line.startswith("#")}

failed = 0
for item in ITEMS:
    if item not in counts:
        raise SystemExit(f"FAIL {level}: {item} was not reported")
    key = f"route_check_{level}_{item}"
    if counts[item] == 0:
        print(f"pass {item}: 0")
    elif key in pending:
        print(f"open {item}: {counts[item]:g}, listed as {key} in signoff/pending")
    else:
        print(f"FAIL {item}: {counts[item]:g}")
        failed += 1
print(f"route_check {level}: {len(ITEMS) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
