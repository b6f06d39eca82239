include = ["signoff/cdeq_tile.limits.toml", "signoff/cdeq_tile.common.toml"]
