# cdeq_tile's 1.6 GHz grade: the design file, whose bench runs get +period_ns=0.625, clk's period for the
# functional SDC, and the grade's goals (Kahoolawe-CDEQ specification, Speed grades). The locked period
# of 0.6667 ns is a longest period, which 0.625 ns is within.
design = "designs/cdeq_tile-1600.json"

[vars]
clk_period_ps = "625.0"

[[goal]]
figure = "period_ns"
max = 0.625

# Power at the 1.6 GHz virus: release 1.3's 16.89 mW scaled by 1.6/1.5, plus 3% for the closure at 625 ps.
# Eight tiles at this goal and the top's own share scaled alike fit the block's 182.0 mW.
[[goal]]
figure = "power_mw"
max = 18.55
