# cdeq_tile at 1.5 GHz, the specification's grade, without the ECO's frozen start
include = ["signoff/cdeq_tile.limits.toml", "signoff/cdeq_tile.common.toml", "signoff/cdeq_tile.grade-1500.toml"]

[files]
synth = "build/cdeq_tile/1_synth.v"
def = "build/cdeq_tile/final.def"
gds = "build/cdeq_tile/final.gds"
