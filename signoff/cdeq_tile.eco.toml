# cdeq_tile after the IR ECO, judged against the routed database that the ECO starts from; shared by the
# ECO configuration of each speed grade
[files]
synth = "build/cdeq_tile/1_synth.v"
def = "build/cdeq_tile/final.def"
gds = "build/cdeq_tile/final.gds"

[frozen]
start = "build/cdeq_tile/5_route.def"
keep = ["netlist", "logic", "ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
