# Each tile's clk pin, and the clock pin of each cell in CLOCK_TRACE_CELLS, traced back to the root at SS, with
# every clock cell's output arrival, place, fanout and net extent, on a clock stage's database (STAGE_INPUT) in
# the layout stage's environment

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/cdeq_top/clock_report.tcl
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set starts {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend starts u_tile$lane clk
}
if {[info exists ::env(CLOCK_TRACE_CELLS)]} {
  foreach name $::env(CLOCK_TRACE_CELLS) {
    set inst [$block findInst $name]
    lappend starts $name [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  }
}
foreach {name pin} $starts {
  puts [format "%s/%s at %.1f ps" $name $pin [lindex [rising_arrival [get_pins [get_full_name [get_cells $name]]/$pin] clk slow] 1]]
  set net [[[$block findInst $name] findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    lassign [$driver getLocation] x y
    set box [$net getTermBBox]
    set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
    set arrival [lindex [rising_arrival [get_pins [get_full_name [get_cells [$driver getName]]]/$output] clk slow] 1]
    puts [format "  %-28s %-22s %.1f ps at (%.1f, %.1f), fanout %d, net %.0f x %.0f um" [$driver getName] \
      [[$driver getMaster] getName] $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {[llength [$net getITerms]] - 1}] [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
    set net [[$driver findITerm [expr {$output eq "GCLK" ? "CLK" : "A"}]] getNet]
  }
}
