# cdeq_tile after the IR ECO at 1.6 GHz, on the same database as the 1.5 GHz grade, judged against the
# routed database that the ECO starts from
include = ["signoff/cdeq_tile.limits.toml", "signoff/cdeq_tile.common.toml", "signoff/cdeq_tile.grade-1600.toml",
  "signoff/cdeq_tile.eco.toml"]

# The ECO's own target at this grade: the worst drop no higher than its routed start, rounded up to 0.01%. At
# release 1.7's virus the start reads 0.647% (VDD, 4.53 mV at the port buffer input1398 at (48.2, 1.4) um,
# signoff/cdeq_tile-1600-route.toml with --only power,ir, 22.67 mW), so the goal is 0.65; the locked limit of
# 0.5% binds below it. At release 1.6's virus the start read 0.385%. The VDD strap added to the pin is a
# supply shape, which the pins item does not count.
[[goal]]
figure = "ir_drop_pct"
max = 0.65
