include = ["signoff/cdeq_tile.limits.toml", "signoff/cdeq_tile.common.toml"]

[files]
synth = "build/cdeq_tile/1_synth.v"
def = "build/cdeq_tile/final.def"
gds = "build/cdeq_tile/final.gds"
