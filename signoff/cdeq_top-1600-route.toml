# cdeq_top's routed database before its ECO (5_route) at 1.6 GHz, for the ECO's start figures alone:
# run with --only levels,power,ir and its own --out. It is no sign-off configuration of a release.
include = ["signoff/cdeq_top.limits.toml", "signoff/cdeq_top.common.toml", "signoff/cdeq_top.store.toml",
  "signoff/cdeq_top.grade-1600.toml"]

[files]
synth = "build/cdeq_top/1_synth.v"
def = "build/cdeq_top/5_route.def"
gds = "build/cdeq_top/final.gds"
