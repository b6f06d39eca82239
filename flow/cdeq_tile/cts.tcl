# cdeq_tile clock tree: the tree on clk, port budgets on its mean arrival, the scan_en tree, repair in every
# mode at both corners, legal placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl

estimate_parasitics -placement

# Clock tree of strong buffers. The skew bound keeps the port registers near the mean arrival that the port
# budgets count from, and leaves the tree builder no room to spend skew on paths.
clock_tree_synthesis \
  -root_buf BUFx12f$main_suffix \
  -buf_list [list BUFx4f$main_suffix BUFx6f$main_suffix BUFx8$main_suffix BUFx12f$main_suffix] \
  {*}[run_hook cts_options]

# Port budgets now count from the tree's mean arrival at the registers
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# scan_en tree. Setup repair at placement left it in pieces, some 400 buffers and inverters with a load or two
# each. We take it down and buffer it again from the port buffer: the clock gates' SE pins on a branch of
# their own, since the gates are clocked some 80 ps ahead of the registers and need 86 ps of SE setup, and the
# SE pins of the scan flops by repair_design.
set gate_pins {}
foreach iterm [scan_enable_flatten] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins [$inst getName]/SE
  }
}
insert_buffer -buffer_cell BUFx4$main_suffix -load_pins $gate_pins \
  -buffer_name scan_enable_gates -net_name scan_enable_gates
estimate_parasitics -placement

# Limits, then setup and hold in every mode at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold

# Power recovery. Setup repair sizes up whole cones at once, and many cells end with more slack than the
# margin needs; these go back down, and to LVT where that meets timing. It leaves cells on paths that miss
# hold as they are, so it runs after hold repair, and hold is repaired again behind it.
repair_timing -recover_power 100
downsize_buffers
repair_hold

# Legal placement
detailed_placement
check_placement

# Reports and database
estimate_parasitics -placement
stage_report 4_cts
report_buffer_tree scan_en 4_cts
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
