# cdeq_tile after the IR ECO at 1.5 GHz, the specification's grade, judged against the routed database that
# the ECO starts from
include = ["signoff/cdeq_tile.limits.toml", "signoff/cdeq_tile.common.toml", "signoff/cdeq_tile.grade-1500.toml",
  "signoff/cdeq_tile.eco.toml"]

# The ECO's own target: the worst drop no higher than its routed start, rounded up to 0.01%. At release 1.7's
# virus the start reads 0.606% (VDD, 4.24 mV at the port buffer input1398 at (48.2, 1.4) um,
# signoff/cdeq_tile-route.toml with --only power,ir, 21.25 mW), so the goal is 0.61; the locked limit of 0.5%
# binds below it. Earlier starts: 0.457% on release 1.0's outline, 0.420% on release 1.3's, 0.361% on release
# 1.4's layout at release 1.6's virus. The VDD strap added to the pin is a supply shape, which the pins item
# does not count.
[[goal]]
figure = "ir_drop_pct"
max = 0.61
