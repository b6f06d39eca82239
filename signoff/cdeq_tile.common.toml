# Sign-off settings of cdeq_tile that its configurations share. Each configuration gives its design file, its
# speed grade's clk period in ps (clk_period_ps, which the functional SDC reads) and its power goal.

[[mode]]
name = "func"
sdc = ["constraints/cdeq_tile/func.sdc", "constraints/cdeq_tile/func_mode.sdc"]
vars = { CDEQ_CLK_PERIOD_PS = "$clk_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/cdeq_tile/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets, from the top's column registers (Kahoolawe-CDEQ specification, Timing)
[[timing.port]]
name = ["in_valid", "in_i", "in_q", "coef_write", "coef_beat", "coef_data", "coef_swap", "rst_n", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.020, 0.400]

[[timing.port]]
name = ["out_valid", "out_i", "out_q", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# The tile's own bench drives its ports directly (Kahoolawe-CDEQ interface, Tile ports), where the top's bench
# reaches them only through the spine registers and the reset synchronizer
[[extra_bench]]
top = "cdeq_tile_tb"
files = ["tb/cdeq_tile_tb.sv"]
plusargs = ["+test=tile_traffic", "+test=tile_reset", "+test=tile_extremes"]

# The rtl check reads each multiplier's carry registers and the tree's group and total registers as differing
# from the RTL, and its reference has three carry bits fewer a pair. Only the sum of a carry-save pair is ever
# read, and the equivalence check proves the final netlist equal to the RTL with registers free
# (make cdeq_tile-equiv); the bench passes on the netlist (gatesim). Since release 1.4 the group and total
# registers are split into low part, carries and high part, under the same names.
[[retimed]]
registers = ["g_tap*.u_cmul.partial_carry*", "u_tree_*.group_sum*", "u_tree_*.total*"]
reason = "synthesis balances each carry-save pair between its sum and carry registers, whose sum alone is read; the equivalence check proves the netlist equal to the RTL with registers free"
