# cdeq_tile placement: timing-driven placement, the scan chains by location, repair and legal placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/report.tcl

# Placement density a little above the floorplan's utilization, taps included
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set density [expr {min(0.9, $cell_area / $core_area + 0.06)}]
puts [format "place: %.1f%% of the core in cells, density %.2f" [expr {100.0 * $cell_area / $core_area}] $density]

# Timing-driven global placement, with SI still tied low
global_placement -timing_driven -density $density

# Spare cells: nine clusters on a 20 um grid over the core, and a cluster of twice the size at the coefficient
# control (write, swap, beat and data registers of the coefficient bank) and at the output stage (the
# rounding and out_valid registers). Their flops join the chains below.
set clusters {}
set k 0
foreach {x y} [spare_grid 20.0 20.0] {
  lappend clusters g[incr k] $x $y 1 {clk clk}
}
lassign [spare_centre {^u_coef_regs[.](write_q|swap_q|beat_q|data_q)}] x y
lappend clusters coef $x $y 2 {clk clk clk clk}
lassign [spare_centre {^(u_round_[iq][.]|out_valid)}] x y
lappend clusters out $x $y 2 {clk clk clk clk}
spare_insert $clusters $report_dir/spares.txt

# Four chains on clk, scan_in[3:0] to scan_out[3:0], each in a strip of the tile from west to east, ordered
# by where the placement put the flops
scan_stitch_chains {clk {0 1 2 3}} $report_dir/scan_chains.txt

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2$main_suffix
repair_design

# Setup repair on the placement's wires. The chains came in after timing-driven placement, and repair_design
# buffers the scan_en tree (some 2,650 SE pins) for slew alone, which leaves it late for the SE setup.
repair_timing -setup

# Legal placement
detailed_placement
improve_placement
check_placement

# Reports and database
estimate_parasitics -placement
stage_report 3_place
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
