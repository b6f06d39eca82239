# cdeq_top128 after its ECO at 1.6 GHz, on the same database as the 1.5 GHz grade, judged against the routed
# database that the ECO starts from
include = ["signoff/cdeq_top128.limits.toml", "signoff/cdeq_top.common.toml", "signoff/cdeq_top128.store.toml",
  "signoff/cdeq_top128.grade-1600.toml", "signoff/cdeq_top128.eco.toml"]
