# cdeq_top's coefficient store: one 64 by 256 SRAM in the north-east corner, clocked through its own clock gate
# in the rows nearest its clock pin

proc store_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "store: expected one fakeram7_64x256, found [llength $found]" }
  return $found
}

# R0 against the core's north-east corner (east, north), so that its M4 pin edge faces west into the
# control pocket
proc store_floorplan {east north} {
  set ram [store_macros]
  set master [$ram getMaster]
  lassign [macro_grid $master] x_step y_step
  set x [snap_down [expr {$east - [um [$master getWidth]]}] $x_step]
  set y [snap_down [expr {$north - [um [$master getHeight]]}] $y_step]
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation R0 -exact
  puts [format "%s R0 at (%.3f, %.3f)" [$ram getName] $x $y]
}

# Window of the SRAM's clock pin against its registers' mean, in ps (Kahoolawe-CDEQ specification, Clocks of
# the coefficient store). At the slow corner the BIST's write data into the SRAM keeps its setup from +2 ps
# on, and from +25 ps the fast corner's offset passes +10 ps, beyond which the SRAM's inputs need hold cells.
set store_clock_window {slow {2.0 25.0} fast {-100.0 10.0}}

# The gate is aimed at +8 to +18 ps on the placement's wires, the early part of the window. Every ps that the
# SRAM comes late costs hold on each of its 256 write-data inputs, whose registers' clocks lead the mean of the
# SRAM's registers: aimed at the whole window, the SRAM stood at +22.6 ps, 31 ps after its write-data
# registers at FF, and 553 hold cells reached its write data. The routed wires put the SRAM about 5 ps earlier
# than the placement's, which the aim's early bound leaves above the window's +2 ps.
set store_clock_aim_window {8.0 18.0}

source $::env(FLOW_DIR)/cdeq_top/store_gates.tcl
