# Clock trees of a top (cdeq_top, cdeq_top128), with the tiles and the coefficient store on clk's register
# tree, and repair behind them

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/cdeq_top/clock_report.tcl
source $::env(FLOW_DIR)/cdeq_top/clock_balance.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/store.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

# Port buffers
# Every signal input meets the logic through a buffer of its own. Repair at placement took out the one of a
# register-port input, so a port left bare gets one back here, and repairs keep them from now on.
run_hook keep_port_buffers
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set pins [lmap iterm [$net getITerms] { if {[$iterm isInputSignal] == $inward} { set iterm } else continue }]
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
  if {!$inward} { error "cts: output [$bterm getName] has no port buffer" }
  insert_buffer -buffer_cell BUFx3$main_suffix -net [get_nets [$net getName]] -buffer_name input_port \
    -net_name input_port
  puts "cts: port buffer put back on [$bterm getName]"
}

# The store's clock pins that wait off the tree while it is built
set store_clocks [store_clock_detach]

# Spare flops off the tree while it is built. Taken as sinks, the 32 spare flops scattered over the spine and
# the pocket doubled the spread of the clk tree (80.8 ps against 41.9 ps at this stage), and the output
# registers, late, took hold buffers and then missed setup by 28 ps after routing. They go on the nearest
# ungated leaf of their clock once the tree stands.
set spare_flops [spare_clock_detach]

# Clock trees, clk and reg_clk
# The trees behind the clock gates come first, so that the tree above them is balanced against the latency
# that they have, not an estimate of it: built in one pass on the release 1.3 outline, the window's gated
# columns came 60 ps apart. Each tile's clock pin counts with the insertion latency that its timing view
# gives, so the tile's flops land with the top's registers. The skew bound is below what the tree reaches,
# which keeps the builder from spending skew on paths and the port registers near the mean arrival that the
# port budgets count from.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [llength [[[$inst findITerm GCLK] getNet] getITerms]] > 1} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: trees behind [llength $gated_nets] clock gates first"
clock_tree_synthesis -clk_nets $gated_nets \
  -root_buf BUFx12f$main_suffix \
  -buf_list [list BUFx12f$main_suffix] \
  {*}[run_hook cts_options]
clock_tree_synthesis -clk_nets {clk reg_clk} \
  -root_buf BUFx12f$main_suffix \
  -buf_list [list BUFx12f$main_suffix] \
  {*}[run_hook cts_options]

# SLVT buffers with slack to spare back to LVT: at least 40 ps of setup slack at the output after the swap,
# as downsize_buffers keeps, and a slew of at most 100 ps, a third of the libraries' limit of 320 ps.
proc buffers_to_lvt {} {
  set swapped 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> size]} continue
    set name [$inst getName]
    if {[string match clkbuf* $name] || [$inst isDoNotTouch]} continue
    set pin [get_pins $name/Y]
    if {[get_property $pin slack_max] < 40} continue
    replace_cell $name ${size}_ASAP7_75t_L
    if {[get_property $pin slack_max] < 40 || [get_property $pin slew_max] > 100} {
      replace_cell $name ${size}_ASAP7_75t_SL
      incr kept
      continue
    }
    incr swapped
  }
  puts "lvt: $swapped SLVT buffers with slack to spare to LVT, $kept kept"
}

# The ungated clk leaf buffer nearest a point, in database units: a buffer that drives registers and
# reaches the clk port through buffers and inverters alone
proc ungated_clk_net {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc nearest_clk_leaf {to_x to_y} {
  set leaf_buffer NULL
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$driver eq "NULL" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $to_x) + abs($y - $to_y)}]
    if {$leaf_buffer ne "NULL" && $distance >= $best_distance} continue
    if {![ungated_clk_net $net]} continue
    set leaf_buffer $driver
    set best_distance $distance
  }
  if {$leaf_buffer eq "NULL"} { error "cts: no ungated clk leaf" }
  return $leaf_buffer
}
store_clock_attach $store_clocks

spare_clock_attach $spare_flops

# The tree's buffers into their loads' regions, and legal places for them before the tree is balanced
clock_buffers_to_regions
detailed_placement

# Port budgets now count from the tree's mean arrival at the registers
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Every group of clk's sinks up to the latest, in buffers of 22 and 17 ps, to within 8 ps
balance_clock_tree slow 8.0 8 [list BUFx2$main_suffix 22.0 BUFx4f$main_suffix 17.0]
read_modes
store_clock_aim
read_modes
estimate_parasitics -placement

# Limits, then setup in every mode at both corners. Hold of the window port registers waits for the route
# stage: repaired here on the placement's wires, which came within 4 ps of extraction for them, their paths
# ended within a few ps of the margin, and the derivative's ECO then put 723 hold cells on those that the
# routed wires left short, against 370 with the repair on the global routes.
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Power recovery. Setup repair sizes up whole cones at once, and many cells end with more slack than the
# margin needs; these go back down, and to LVT where that meets timing.
repair_timing -recover_power 100
downsize_buffers
buffers_to_lvt

# Hold of the store's inputs
# The macros' data and address pins are repaired here, on placement estimates from the extraction rules,
# which came within 10 ps of extraction on 95% of them and never over 5 ps optimistic on both tops. The global
# routes read them up to 5.3 ps optimistic (runs/hold-estimate-1.6.rst). Every other endpoint waits for the
# route stage. The endpoints repaired here are written with their estimates after the repair, which the route
# stage sets against its extraction.
source $::env(FLOW_DIR)/cdeq_top/hold_kinds.tcl
if {[run_hook estimate_from_rules $platform_dir/rcx_patterns.rules] ne "done"} {
  error "cts: the layout tool gives no estimates from the extraction rules"
}
estimate_parasitics -placement
set kinds [endpoint_kinds]
set other_ends [concat [register_data_pins] [all_outputs] [ends_of_tiles]]
set modes [lmap sdc $mode_files { file rootname [file tail $sdc] }]
foreach mode $modes {
  set_mode $mode
  set_false_path -hold -to $other_ends
}
set_mode [lindex $modes 0]
set store_ends [hold_short_ends $kinds $hold_margin]
set before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 55
set_dont_use $hold_cells
puts "cts: [expr {[llength [$block getInsts]] - $before}] hold cells on the store's inputs, [dict size $store_ends] endpoints"
foreach mode $modes {
  set_mode $mode
  unset_path_exceptions -hold -to $other_ends
}
set_mode [lindex $modes 0]
read_modes
estimate_parasitics -placement
write_hold_ends [hold_end_slacks $store_ends] $report_dir/4_cts.hold_ends.tsv

# Legal placement
detailed_placement
check_placement

# Reports and database
estimate_parasitics -placement
stage_report 4_cts
report_clock_tree 4_cts
report_buffer_tree scan_en 4_cts
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
