# cdeq_top after its ECO at 1.6 GHz, on the same database as the 1.5 GHz grade, judged against the routed
# database that the ECO starts from
include = ["signoff/cdeq_top.limits.toml", "signoff/cdeq_top.common.toml", "signoff/cdeq_top.store.toml",
  "signoff/cdeq_top.grade-1600.toml", "signoff/cdeq_top.eco.toml"]

# The ECO's own target: the top's worst drop no higher than before it, the start rounded up to 0.01%. On the
# release 1.0 layout the spine read up to 6.5 mV at its west end and 5.5 mV over the channels, below the
# tiles' feed points (up to 8.3 mV VDD and 9.0 mV VSS, 1.285%), which follow from the distance to the nearest
# bump of the net; the bar was 1.29. On the base with spares the same start (5_route, signoff/cdeq_top-route.toml
# with --only power,ir) reads 1.306% (VSS, 9.14 mV at u_tile1's feed point; VDD 1.202%), so the bar is 1.31.
# On release 1.3's outline the start reads 1.128% (VSS, 7.89 mV at u_tile1's feed point; VDD 1.068%) with
# signoff/cdeq_top-route.toml and --only levels,power,ir, under the same bar. The straps aim to lower the spine
# and to leave the worst drop no higher.
[[goal]]
figure = "ir_drop_pct"
max = 1.31
