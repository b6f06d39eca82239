# cdeq_top, scan shift mode (times in ps, loads in fF)

# Clocks, both at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Shift holds scan_en high, so every flop takes SI and every clock gate is forced open, and test_mode
# high, so the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Port budgets: 4 ns of the 10 ns cycle outside the block, in and out, against the mean clock arrival
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_reg_clk [at_mean_arrival reg_clk]

# clk: window, samples out and scan chains 0 to 35
set clk_inputs {win_valid win_i[*] win_q[*]}
set clk_outputs {out_valid out_i[*] out_q[*]}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_inputs "scan_in\[$chain\]"
  lappend clk_outputs "scan_out\[$chain\]"
}
set clk_inputs [get_ports $clk_inputs]
set clk_outputs [get_ports $clk_outputs]
set_input_delay {*}$on_clk -max 4000 $clk_inputs
set_input_delay {*}$on_clk -min 0 $clk_inputs
set_output_delay {*}$on_clk -max 4000 $clk_outputs
set_output_delay {*}$on_clk -min 0 $clk_outputs

# reg_clk: register port and scan chain 36
set reg_clk_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[36]}]
set reg_clk_outputs [get_ports {reg_ack reg_rdata[*] scan_out[36]}]
set_input_delay {*}$on_reg_clk -max 4000 $reg_clk_inputs
set_input_delay {*}$on_reg_clk -min 0 $reg_clk_inputs
set_output_delay {*}$on_reg_clk -max 4000 $reg_clk_outputs
set_output_delay {*}$on_reg_clk -min 0 $reg_clk_outputs

# Crossings between clk and reg_clk
# Every chain stays in one clock, so shift itself has no crossing. The functional paths between the
# clocks end at a synchronizer's first stage or at a register that takes its data only once a
# synchronized qualifier has been seen, a cycle of the receiving clock later. We bound each by one
# period without the trees' latency and drop hold, as in the functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 10000
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 10000
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets
# rst_n and reg_rst_n keep the shift budget of 4 ns outside. Inside, each path from them is bounded by
# one period of its own clock and has no hold or removal check, as in the functional mode.
set_input_delay {*}$on_clk -max 4000 [get_ports rst_n]
set_input_delay {*}$on_clk -min 0 [get_ports rst_n]
set_input_delay {*}$on_reg_clk -max 4000 [get_ports reg_rst_n]
set_input_delay {*}$on_reg_clk -min 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 10000
set_false_path -hold -from [get_ports reg_rst_n]
