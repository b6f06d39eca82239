# cdeq_top128 after its ECO on the routed database (supply straps, hold buffers), judged against that
# database; shared by the ECO configuration of each speed grade
[files]
synth = "build/cdeq_top128/1_synth.v"
def = "build/cdeq_top128/final.def"
gds = "build/cdeq_top128/final.gds"

# The ECO adds hold buffers on the routed wires, so the netlist may grow by buffers alone (logic); no start
# cell moves or goes.
[frozen]
start = "build/cdeq_top128/5_route.def"
keep = ["logic", "ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
