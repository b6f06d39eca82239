# cdeq_top128 after its ECO at 1.6 GHz, on the same database as the 1.5 GHz grade, judged against the routed
# database that the ECO starts from
include = ["signoff/cdeq_top128.limits.toml", "signoff/cdeq_top.common.toml", "signoff/cdeq_top128.store.toml",
  "signoff/cdeq_top128.grade-1600.toml", "signoff/cdeq_top128.eco.toml"]

# The ECO's own target at this grade: the top's worst drop no higher than its routed start, rounded up to
# 0.01%. On release 1.10's layout the start (5_route, signoff/cdeq_top128-1600-route.toml with --only
# levels,power,ir, 239.5 mW) reads 2.335% (VDD, 16.3 mV at store macro 3's feed point), so the goal is 2.34;
# the locked limit of 1.8% binds below it.
[[goal]]
figure = "ir_drop_pct"
max = 2.34
