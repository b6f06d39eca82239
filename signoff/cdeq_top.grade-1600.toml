# cdeq_top's 1.6 GHz grade: the design file, whose bench runs get +period_ns=0.625, clk's period for the
# functional SDC, the tile and the tile run of the same grade whose pass the levels check counts, and the
# grade's goals (Kahoolawe-CDEQ specification, Speed grades). The locked period of 0.6667 ns is a longest
# period, which 0.625 ns is within.
design = "designs/cdeq_top-1600.json"

[vars]
clk_period_ps = "625.0"

[[macro]]
name = "cdeq_tile"
lef = "build/cdeq_tile/views/cdeq_tile.lef"
gds = "build/cdeq_tile/final.gds"
lib = { slow = "build/cdeq_tile/views/cdeq_tile_slow.lib", fast = "build/cdeq_tile/views/cdeq_tile_fast.lib", typical = "build/cdeq_tile/views/cdeq_tile_typical.lib" }
report = "build/signoff/cdeq_tile-1600/report.json"

[[goal]]
figure = "period_ns"
max = 0.625

# Power of the block at the 1.6 GHz virus: release 1.7's virus on release 1.7's layout drew 226.8 mW, and the
# goal is that plus at most 2%; on release 1.8's layout it draws 226.1 mW (Kahoolawe-CDEQ specification, Power
# virus and glitches). make power-compare still holds release 1.6's virus to release 1.6's goal of 182.0 mW.
[[goal]]
figure = "power_mw"
max = 231.3
