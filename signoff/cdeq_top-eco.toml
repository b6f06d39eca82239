# cdeq_top after its ECO at 1.5 GHz, the specification's grade, judged against the routed database that the
# ECO starts from
include = ["signoff/cdeq_top.limits.toml", "signoff/cdeq_top.common.toml", "signoff/cdeq_top.store.toml",
  "signoff/cdeq_top.grade-1500.toml", "signoff/cdeq_top.eco.toml"]

# The ECO's own target: the top's worst drop no higher than its routed start, rounded up to 0.01%. On release
# 1.10's layout the start (5_route, signoff/cdeq_top-route.toml with --only levels,power,ir, 211.9 mW) reads
# 1.435% (VSS, 10.0 mV at u_tile1's feed point; VDD 1.353%), so the goal is 1.44. The drop follows from the
# distance to the nearest bump of the net; the straps lower the spine and leave the worst drop no higher.
[[goal]]
figure = "ir_drop_pct"
max = 1.44
