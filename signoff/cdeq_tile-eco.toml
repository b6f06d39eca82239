# cdeq_tile after the IR ECO, judged against the routed database that the ECO starts from
include = ["signoff/cdeq_tile.limits.toml", "signoff/cdeq_tile.common.toml"]

[files]
synth = "build/cdeq_tile/1_synth.v"
def = "build/cdeq_tile/final.def"
gds = "build/cdeq_tile/final.gds"

[frozen]
start = "build/cdeq_tile/5_route.def"
keep = ["netlist", "logic", "ports", "placement", "clock_tree", "pins", "pin_order", "outline"]

# The ECO's own target: the band of port buffers along the south edge read 0.457% before it, and the rest of
# the tile stays under 0.35%. The VDD strap added to the pin is a supply shape, which the pins item does not
# count.
[[goal]]
figure = "ir_drop_pct"
max = 0.40
