# cdeq_tile's routed database before its ECO (5_route) at 1.6 GHz, for the ECO's start figures alone:
# run with --only power,ir and its own --out. It is no sign-off configuration of a release.
include = ["signoff/cdeq_tile.limits.toml", "signoff/cdeq_tile.common.toml", "signoff/cdeq_tile.grade-1600.toml"]

[files]
synth = "build/cdeq_tile/1_synth.v"
def = "build/cdeq_tile/5_route.def"
gds = "build/cdeq_tile/final.gds"
