# cdeq_top, functional mode (times in ps, loads in fF)

# clk's functional period in ps, set by speed grade: 666.7 at 1.5 GHz, the specification's, and 625.0 at
# 1.6 GHz (Kahoolawe-CDEQ specification, Speed grades). The flow and every sign-off configuration set
# CDEQ_CLK_PERIOD_PS; an SDC read without it stops here rather than time a grade that nobody chose.
if {![info exists ::env(CDEQ_CLK_PERIOD_PS)]} {
  error "CDEQ_CLK_PERIOD_PS is not set: 666.7 for the 1.5 GHz grade, 625.0 for the 1.6 GHz grade"
}
set clk_period $::env(CDEQ_CLK_PERIOD_PS)

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros' Liberty is a single typical view, so their own arcs get 10% either way. The pattern takes
# the 64 by 256 macro of cdeq_top and the 128 by 64 macros of cdeq_top128 alike.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Drivers and loads, the clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_reg_clk [at_mean_arrival reg_clk]

# clk: window from the delay line on the west
set window [get_ports {win_valid win_i[*] win_q[*]}]
set_input_delay {*}$on_clk -max 267 $window
set_input_delay {*}$on_clk -min 0 $window

# clk: samples out to the demultiplexer on the east
set samples [get_ports {out_valid out_i[*] out_q[*]}]
set_output_delay {*}$on_clk -max 333 $samples
set_output_delay {*}$on_clk -min 0 $samples

# clk: scan chains 0 to 35 and the test controls
# scan_en and test_mode are left free here, so that the flow builds and times their trees and repairs
# the paths through SI, hold above all. None of these ports has a functional budget: the chains shift
# at 100 MHz and the controls never switch in this mode. We give them no outside delay and bound their
# paths by one cycle instead, which leaves the whole cycle to the wires from the south edge and to the
# scan_en tree, and keeps their hold checks. Their paths to reg_clk registers fall under the bound on
# crossings below.
set clk_test_inputs {scan_en test_mode}
set clk_test_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_test_inputs "scan_in\[$chain\]"
  lappend clk_test_outputs "scan_out\[$chain\]"
}
set clk_test_inputs [get_ports $clk_test_inputs]
set clk_test_outputs [get_ports $clk_test_outputs]
set_input_delay {*}$on_clk 0 $clk_test_inputs
set_output_delay {*}$on_clk 0 $clk_test_outputs
set_max_delay $clk_period -from $clk_test_inputs
set_max_delay $clk_period -to $clk_test_outputs

# reg_clk: register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$on_reg_clk -max 5000 $register_inputs
set_input_delay {*}$on_reg_clk -min 0 $register_inputs
set_output_delay {*}$on_reg_clk -max 5000 $register_outputs
set_output_delay {*}$on_reg_clk -min 0 $register_outputs

# reg_clk: scan chain 36, bounded by one cycle like the others
set_input_delay {*}$on_reg_clk 0 [get_ports {scan_in[36]}]
set_output_delay {*}$on_reg_clk 0 [get_ports {scan_out[36]}]
set_max_delay 10000 -from [get_ports {scan_in[36]}]
set_max_delay 10000 -to [get_ports {scan_out[36]}]

# Crossings between clk and reg_clk
# Every path between the clocks ends at a synchronizer's first stage or at a register that takes its
# data only once a synchronized request or acknowledge has been seen, at least one cycle of the
# receiving clock later. We bound each path by one receiving period, without the clock trees'
# latency, and drop hold, which a synchronized qualifier makes irrelevant.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 10000
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets
# rst_n and reg_rst_n are asserted asynchronously and released through their synchronizers. A zero
# input delay only ties each to its own clock. Every path from them is bounded by one period of that
# clock and has no hold or removal check, since the synchronizer absorbs the timing of the release.
set_input_delay {*}$on_clk 0 [get_ports rst_n]
set_input_delay {*}$on_reg_clk 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 10000
set_false_path -hold -from [get_ports reg_rst_n]
