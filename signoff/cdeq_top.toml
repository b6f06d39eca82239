include = ["signoff/cdeq_top.limits.toml", "signoff/cdeq_top.common.toml"]
design = "designs/cdeq_top.json"

[files]
synth = "build/cdeq_top/1_synth.v"
def = "build/cdeq_top/final.def"
gds = "build/cdeq_top/final.gds"
