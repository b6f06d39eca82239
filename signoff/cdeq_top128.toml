# cdeq_top128 at 1.5 GHz, the specification's grade, without the ECO's frozen start
include = ["signoff/cdeq_top128.limits.toml", "signoff/cdeq_top.common.toml", "signoff/cdeq_top128.store.toml",
  "signoff/cdeq_top128.grade-1500.toml"]

[files]
synth = "build/cdeq_top128/1_synth.v"
def = "build/cdeq_top128/final.def"
gds = "build/cdeq_top128/final.gds"
