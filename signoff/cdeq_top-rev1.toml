# cdeq_top with register port revision 1, a metal-only ECO on the spares of the base's final layout
include = ["signoff/cdeq_top.limits.toml", "signoff/cdeq_top.common.toml"]
design = "designs/cdeq_top_rev1.json"

[files]
synth = "build/cdeq_top-rev1/1_synth.v"
def = "build/cdeq_top-rev1/final.def"
gds = "build/cdeq_top-rev1/final.gds"

# Every base layer, port, pin and the clock tree stay as the base left them: the change rewires spare gates
# and one spare flop, and routes the nets whose pins changed.
[frozen]
start = "build/cdeq_top/6_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
