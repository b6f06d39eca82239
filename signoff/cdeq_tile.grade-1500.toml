# cdeq_tile's 1.5 GHz grade, the specification's: the design file, whose bench runs get +period_ns=0.6667,
# and clk's period for the functional SDC
design = "designs/cdeq_tile.json"

[vars]
clk_period_ps = "666.7"

# Power at the virus. Release 1.3's goal of 17.1 mW (within 2% of release 1.2's 16.80 mW) left the tile
# 0.2 mW, too little for a layout closed at 625 ps for the 1.6 GHz grade, whose sizing, SLVT cells and
# hold buffers draw at 1.5 GHz too. The goal is 3% over release 1.3's 16.89 mW (Kahoolawe-CDEQ
# specification, Speed grades).
[[goal]]
figure = "power_mw"
max = 17.4
