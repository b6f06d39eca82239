# cdeq_tile after the IR ECO, judged against the routed database that the ECO starts from
include = ["signoff/cdeq_tile.limits.toml", "signoff/cdeq_tile.common.toml"]

[frozen]
start = "build/cdeq_tile/5_route.def"
keep = ["netlist", "logic", "ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["clkbuf_leaf_9__02584_"]
reason = "the ECO moves each clock leaf buffer that shares a VDD rail with another in the row below (here this one) up onto a rail of its own, since such a pair was the worst pin after the first round on the release 1.0 layout; the router reconnects it"

# The ECO's own target: the band of port buffers along the south edge read 0.457% before it, and the rest of
# the tile stays under 0.35%. The VDD strap added to the pin is a supply shape, which the pins item does not
# count.
[[goal]]
figure = "ir_drop_pct"
max = 0.40
