# cdeq_top after its ECO at 1.6 GHz, on the same database as the 1.5 GHz grade, judged against the routed
# database that the ECO starts from
include = ["signoff/cdeq_top.limits.toml", "signoff/cdeq_top.common.toml", "signoff/cdeq_top.store.toml",
  "signoff/cdeq_top.grade-1600.toml", "signoff/cdeq_top.eco.toml"]

# The ECO's own target at this grade: the top's worst drop no higher than its routed start, rounded up to
# 0.01%. On release 1.10's layout the start (5_route, signoff/cdeq_top-1600-route.toml with --only
# levels,power,ir, 225.7 mW) reads 1.531% (VSS, 10.7 mV at u_tile1's feed point; VDD 1.443%), so the goal is
# 1.54. The straps lower the spine and leave the worst drop no higher.
[[goal]]
figure = "ir_drop_pct"
max = 1.54
