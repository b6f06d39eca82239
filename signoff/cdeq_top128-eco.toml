# cdeq_top128 after its ECO at 1.5 GHz, the specification's grade, judged against the routed database that
# the ECO starts from
include = ["signoff/cdeq_top128.limits.toml", "signoff/cdeq_top.common.toml", "signoff/cdeq_top128.store.toml",
  "signoff/cdeq_top128.grade-1500.toml", "signoff/cdeq_top128.eco.toml"]

# The ECO's own target: the top's worst drop no higher than its routed start, rounded up to 0.01%. On release
# 1.10's layout the start (5_route, signoff/cdeq_top128-route.toml with --only levels,power,ir, 225.1 mW)
# reads 2.247% (VDD, 15.7 mV at store macro 3's feed point, where the virus's BISTs draw), so the goal is
# 2.25; the locked limit of 1.8% binds below it. The straps lower the spine and the store.
[[goal]]
figure = "ir_drop_pct"
max = 2.25
