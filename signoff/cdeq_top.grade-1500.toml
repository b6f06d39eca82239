# cdeq_top's 1.5 GHz grade, the specification's: the design file, whose bench runs get +period_ns=0.6667,
# clk's period for the functional SDC, the tile and the tile run of the same grade whose pass the levels
# check counts
design = "designs/cdeq_top.json"

[vars]
clk_period_ps = "666.7"

[[macro]]
name = "cdeq_tile"
lef = "build/cdeq_tile/views/cdeq_tile.lef"
gds = "build/cdeq_tile/final.gds"
lib = { slow = "build/cdeq_tile/views/cdeq_tile_slow.lib", fast = "build/cdeq_tile/views/cdeq_tile_fast.lib", typical = "build/cdeq_tile/views/cdeq_tile_typical.lib" }
report = "build/signoff/cdeq_tile/report.json"

# Power of the block at the virus. Release 1.3's goal of 166.0 mW (within 2% of release 1.2's 162.9 mW)
# left 0.3 mW, too little for a layout closed at 625 ps for the 1.6 GHz grade, whose sizing, SLVT cells
# and hold buffers draw at 1.5 GHz too. The goal is 3% over release 1.3's 165.7 mW (Kahoolawe-CDEQ
# specification, Speed grades).
[[goal]]
figure = "power_mw"
max = 170.7
