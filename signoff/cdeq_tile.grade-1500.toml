# cdeq_tile's 1.5 GHz grade, the specification's: the design file, whose bench runs get +period_ns=0.6667,
# and clk's period for the functional SDC
design = "designs/cdeq_tile.json"

[vars]
clk_period_ps = "666.7"

# Power at the virus: release 1.7's virus on release 1.7's layout draws 21.25 mW, and the goal is that plus
# at most 2% (Kahoolawe-CDEQ specification, Power virus and glitches). make power-compare still holds
# release 1.6's virus to release 1.6's goal of 17.4 mW.
[[goal]]
figure = "power_mw"
max = 21.6
