# cdeq_tile after the IR ECO at 1.6 GHz, on the same database as the 1.5 GHz grade, judged against the
# routed database that the ECO starts from
include = ["signoff/cdeq_tile.limits.toml", "signoff/cdeq_tile.common.toml", "signoff/cdeq_tile.grade-1600.toml",
  "signoff/cdeq_tile.eco.toml"]

# The ECO's own target: the band of port buffers along the south edge read 0.457% before it on release 1.0's
# outline and 0.420% on release 1.3's (2.94 mV at a clock leaf buffer at (47.8, 1.9) um, signoff/cdeq_tile-route.toml
# with --only power,ir), and the rest of the tile stays under 0.35%. On release 1.4's layout the start reads
# 0.361% at 1.5 GHz and 0.385% at 1.6 GHz (2.52 and 2.69 mV at a port buffer at (48.2, 1.4) um,
# signoff/cdeq_tile-route.toml and signoff/cdeq_tile-1600-route.toml), under the same bar. The VDD strap
# added to the pin is a supply shape, which the pins item does not count.
[[goal]]
figure = "ir_drop_pct"
max = 0.40
