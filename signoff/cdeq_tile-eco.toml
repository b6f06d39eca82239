# cdeq_tile after the IR ECO, judged against the routed database that the ECO starts from
include = ["signoff/cdeq_tile.limits.toml", "signoff/cdeq_tile.common.toml"]

[frozen]
start = "build/cdeq_tile/5_route.def"
keep = ["netlist", "logic", "ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["clkbuf_leaf_19__02585_"]
reason = "the ECO moves this clock leaf buffer six rows up, off the VDD rail that it shared with clkbuf_leaf_11__02584_, the worst pin after the first round; the router reconnects it"

# The ECO's own target: the band of port buffers along the south edge read 0.457% before it, and the rest of
# the tile stays under 0.35%. The VDD strap added to the pin is a supply shape, which the pins item does not
# count.
[[goal]]
figure = "ir_drop_pct"
max = 0.40
