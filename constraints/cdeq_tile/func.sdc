# cdeq_tile, functional mode (times in ps, loads in fF)

# clk's functional period in ps, set by speed grade: 666.7 at 1.5 GHz, the specification's, and 625.0 at
# 1.6 GHz (Kahoolawe-CDEQ specification, Speed grades). The flow and every sign-off configuration set
# CDEQ_CLK_PERIOD_PS; an SDC read without it stops here rather than time a grade that nobody chose.
if {![info exists ::env(CDEQ_CLK_PERIOD_PS)]} {
  error "CDEQ_CLK_PERIOD_PS is not set: 666.7 for the 1.5 GHz grade, 625.0 for the 1.6 GHz grade"
}
set clk_period $::env(CDEQ_CLK_PERIOD_PS)

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads, the clock included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]

# scan_en is left free here, so that the flow also times and repairs the shift paths through SI. rst_n is
# synchronous and is timed as data.

# Samples and coefficients come from a column register in the spine right beside the south edge, and the
# outputs go to the column output register halfway to the east edge. We give the top 400 ps in and 450 ps
# out on every port, of the 666.7 ps cycle at 1.5 GHz and of the 625 ps cycle at 1.6 GHz alike: the top's
# part is the spine's clock-to-output and wire, which do not shrink with the period, so the tile's part does
# (from 247 to 205 ps in, and from 197 to 155 ps out, after the uncertainty). We take the minimum input
# delay from a fast-corner clock-to-output of about 27 ps (SDFHx1, LVT) less a little for a faster flop, so
# that hold is not padded for nothing.
# Outputs need no minimum beyond zero, since the wire to the column output register only adds delay.
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
