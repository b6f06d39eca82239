# cdeq_top routing: global route, repair on its wires, detailed route, fill, extraction and the final reports

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/cdeq_top/clock_report.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/store.tcl

# The router's repairs keep to the project's limits alone
run_hook route_without_noise_cures

# Global route on M2 to M7, which must end with no overflow; M8 and M9 carry the supply alone
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $report_dir/5_route.congestion.rpt

# Timing on the global routes, with the port budgets read again on the clock arrivals that they give
read_modes
estimate_parasitics -global_routing

# Repair on the global routes; moved and new cells get their routes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin 10

# Hold before detailed routing
# On the layer values of setRC.tcl the estimates put the clock 17 to 25 ps late at the registers at FF, and
# by different amounts at launch and capture, so hold repair here padded some paths far past need and left
# others short (win_i[91] got three delay cells and missed setup at 625 ps by 0.7 ps). With the wires
# estimated from the extraction rules, the clock error falls to a few ps. On release 1.5's routed tops
# (runs/hold-estimate-1.5.rst) the estimate on the global routes then came within 10 ps of extraction on
# 98 to 100% of the window port registers, scan hops and the rest, and these are repaired here. The store's
# inputs are repaired in the clock stage, and the first flops of the chains behind the scan_in ports (their
# port wires 6 to 9 ps optimistic) wait for the ECO. Each repaired path keeps 55 ps of setup, one HB4xp67 at
# SS, so that the ECO can still add a delay cell to it. Aimed 5 ps past the ECO's margin, the repair took 555
# cells more in the derivative (2,173 in all against release 1.5's 1,972) to spare the ECO 166, so both
# repairs aim at the same margin. The endpoints repaired here and in the clock stage are written with their
# estimates after the repair and their extracted slack.
set block [ord::get_db_block]
source $::env(FLOW_DIR)/cdeq_top/hold_kinds.tcl
set clock_stage_ends [read_hold_ends $report_dir/4_cts.hold_ends.tsv]
if {[run_hook estimate_from_rules $platform_dir/rcx_patterns.rules] ne "done"} {
  error "route: the layout tool gives no estimates from the extraction rules"
}
estimate_parasitics -global_routing
set kinds [endpoint_kinds]
set later_ends [ends_left_to_eco]
set modes [lmap sdc $mode_files { file rootname [file tail $sdc] }]
foreach mode $modes {
  set_mode $mode
  set_false_path -hold -to $later_ends
}
set_mode [lindex $modes 0]
set early_ends [hold_short_ends $kinds $hold_margin]
# A window port buffer whose wire to its register spans more than 10 um keeps its cell through the repair.
# Made an HB1xp67 by the repair, such a buffer drives that wire weakly, and the estimate's error on it
# becomes delay: on release 1.8's base the global route lifted one 18 um wire to M7 through a stack of vias
# at each end, the estimate from the rules put 4.57 fF on it against 3.43 fF extracted, and window_i[17]
# came 7.1 ps optimistic. Of the 370 window port buffers, about 20 drive wires that long.
set window_buffers [long_window_port_buffers 10.0]
foreach inst $window_buffers {
  $inst setDoNotTouch 1
}
set before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 55
set_dont_use $hold_cells
foreach inst $window_buffers {
  $inst setDoNotTouch 0
}
puts "route: [llength $window_buffers] window port buffers with a long wire kept their cells through hold repair"
puts "route: [expr {[llength [$block getInsts]] - $before}] hold cells on the global routes for [dict size $early_ends] endpoints"
foreach mode $modes {
  set_mode $mode
  unset_path_exceptions -hold -to $later_ends
}
set_mode [lindex $modes 0]
read_modes
estimate_parasitics -global_routing
set early_ends [hold_end_slacks $early_ends]
detailed_placement
check_placement
global_route -end_incremental

# Detailed route. The router's own check then runs again on the finished wires, and any line in its report
# is a violation that stops the stage.
detailed_route -output_drc $report_dir/5_route.drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $report_dir/5_route.check.rpt
if {[file size $report_dir/5_route.check.rpt] != 0} {
  error "route: the router's check reports violations in $report_dir/5_route.check.rpt"
}
puts "route: no violations left by the router"

# Fill the rows; the plain fillers carry only their rails, so they go in after routing without touching a wire
set fillers {}
foreach flavour $vt_flavours {
  set tag [dict get {LVT L RVT R SLVT SL} $flavour]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

# Database, DEF and netlist before extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog -remove_cells [list TAPCELL* FILLER*] [file rootname $::env(STAGE_OUTPUT)].v

# Extracted wires, and the reports on them. The kit gives M8 and M9 no resistance; they take the extraction
# rules' values. The constraints are read again on the extracted clock arrivals, and the parasitics after
# them, since the loads that the constraints set would otherwise be timed wrongly.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
read_modes
read_spef [file rootname $::env(STAGE_OUTPUT)].spef
hold_estimate_report [list cts $clock_stage_ends route $early_ends] $report_dir/5_route.hold_estimate.tsv
stage_report 5_route
report_clock_tree 5_route
