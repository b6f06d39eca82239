include = ["signoff/cdeq_top.limits.toml", "signoff/cdeq_top.common.toml"]
