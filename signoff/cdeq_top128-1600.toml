# cdeq_top128 after its ECO at 1.6 GHz, on the same database as the 1.5 GHz grade, judged against the routed
# database that the ECO starts from
include = ["signoff/cdeq_top128.limits.toml", "signoff/cdeq_top.common.toml", "signoff/cdeq_top128.store.toml",
  "signoff/cdeq_top128.grade-1600.toml", "signoff/cdeq_top128.eco.toml"]

# The ECO's own target at this grade: the top's worst drop no higher than before it, the start rounded up to
# 0.01%. The routed start (5_route, signoff/cdeq_top128-1600-route.toml with --only levels,power,ir) reads
# 1.204% (8.43 mV) at 175.9 mW, so the bar is 1.21.
[[goal]]
figure = "ir_drop_pct"
max = 1.21
