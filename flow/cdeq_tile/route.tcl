# cdeq_tile routing: global route, repair on its wires, detailed route, fill, extraction and the final reports

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl

# Global route on M2 to M6, which must end with no overflow
set_routing_layers -signal M2-M6
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $report_dir/5_route.congestion.rpt

# Timing on the global routes, with the port budgets read again on the clock arrivals that they give
read_modes
estimate_parasitics -global_routing

# Repair on the global routes; moved and new cells get their routes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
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

# Fill the rows, each gap with fillers of its neighbours' flavour. The plain fillers carry only their rails, so
# they go in after routing without touching a wire.
set fillers {}
foreach flavour $vt_flavours {
  set tag [dict get {LVT L RVT R SLVT SL} $flavour]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement
set faults [run_hook check_wiring]
if {$faults ne "" && $faults > 0} {
  error "route: $faults wiring faults"
}

# Database and DEF before extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog -remove_cells [list TAPCELL* FILLER*] [file rootname $::env(STAGE_OUTPUT)].v

# Extracted wires, and the reports on them
extract_routed $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
stage_report 5_route
