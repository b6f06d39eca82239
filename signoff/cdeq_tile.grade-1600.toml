# cdeq_tile's 1.6 GHz grade: the design file, whose bench runs get +period_ns=0.625, clk's period for the
# functional SDC, and the grade's goals (Kahoolawe-CDEQ specification, Speed grades). The locked period
# of 0.6667 ns is a longest period, which 0.625 ns is within.
design = "designs/cdeq_tile-1600.json"

[vars]
clk_period_ps = "625.0"

[[goal]]
figure = "period_ns"
max = 0.625

# Power at the 1.6 GHz virus: release 1.7's virus on release 1.7's layout draws 22.67 mW, and the goal is
# that plus at most 2% (Kahoolawe-CDEQ specification, Power virus and glitches). make power-compare still
# holds release 1.6's virus to release 1.6's goal of 18.55 mW.
[[goal]]
figure = "power_mw"
max = 23.1
