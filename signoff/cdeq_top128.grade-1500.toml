# cdeq_top128's 1.5 GHz grade, the specification's: the design file, whose bench runs get +period_ns=0.6667,
# clk's period for the functional SDC, the tile and the tile run of the same grade whose pass the levels
# check counts
design = "designs/cdeq_top128.json"

[vars]
clk_period_ps = "666.7"

[[macro]]
name = "cdeq_tile"
lef = "build/cdeq_tile/views/cdeq_tile.lef"
gds = "build/cdeq_tile/final.gds"
lib = { slow = "build/cdeq_tile/views/cdeq_tile_slow.lib", fast = "build/cdeq_tile/views/cdeq_tile_fast.lib", typical = "build/cdeq_tile/views/cdeq_tile_typical.lib" }
report = "build/signoff/cdeq_tile/report.json"

# Power of the block at the virus: release 1.7's virus on release 1.7's layout drew 226.7 mW, and the goal is
# that plus at most 2%; on release 1.8's layout it draws 227.9 mW (Kahoolawe-CDEQ specification, Power virus
# and glitches). The virus's BISTs clock all four store macros. make power-compare still holds release 1.6's
# virus to the base's goal of 170.7 mW.
[[goal]]
figure = "power_mw"
max = 231.2
