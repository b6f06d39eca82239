# cdeq_top128 after its ECO at 1.5 GHz, the specification's grade, judged against the routed database that
# the ECO starts from
include = ["signoff/cdeq_top128.limits.toml", "signoff/cdeq_top.common.toml", "signoff/cdeq_top128.store.toml",
  "signoff/cdeq_top128.grade-1500.toml", "signoff/cdeq_top128.eco.toml"]

# The ECO's own target: the top's worst drop no higher than before it, the start rounded up to 0.01%. The
# routed start (5_route, signoff/cdeq_top128-route.toml with --only levels,power,ir) reads 1.129% (7.90 mV)
# at 165.3 mW, so the bar is 1.13. The straps aim to lower the spine and to leave the worst drop no higher.
[[goal]]
figure = "ir_drop_pct"
max = 1.13
