# cdeq_top at 1.5 GHz, the specification's grade, without the ECO's frozen start
include = ["signoff/cdeq_top.limits.toml", "signoff/cdeq_top.common.toml", "signoff/cdeq_top.store.toml",
  "signoff/cdeq_top.grade-1500.toml"]

[files]
synth = "build/cdeq_top/1_synth.v"
def = "build/cdeq_top/final.def"
gds = "build/cdeq_top/final.gds"
