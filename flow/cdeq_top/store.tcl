# cdeq_top's coefficient store: one 64 by 256 SRAM in the north-east corner, clocked from a leaf of clk's
# register tree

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

# The cells that serve the SRAM need no place of their own: its address and data come from the command
# engine and the BIST in the control pocket
proc store_gates_to_pins {} {}

# SRAM off the tree
# Left on clk, the SRAM's clock pin is reached some 35 ps after the registers that write and read it, with
# an edge of 130 ps. We take the pin off clk while the trees are built and put it on the register tree
# afterwards.
proc store_clock_detach {} {
  set ram_clock [[store_macros] findITerm clk]
  $ram_clock disconnect
  return $ram_clock
}

# SRAM on a leaf of its own: a twin of the ungated clk leaf buffer nearest its clock pin, on the same net and
# placed at the pin. The pin stands at the north end of the SRAM's pin edge, some 75 um from the nearest
# leaf, so the twin takes that wire on its input, where the tree's strong driver carries it.
proc store_clock_attach {ram_clock} {
  set block [ord::get_db_block]
  set ram [$ram_clock getInst]
  set ram_box [$ram_clock getBBox]
  set ram_x [expr {([$ram_box xMin] + [$ram_box xMax]) / 2}]
  set ram_y [expr {([$ram_box yMin] + [$ram_box yMax]) / 2}]
  set leaf_buffer [nearest_clk_leaf $ram_x $ram_y]
  set best_distance [expr {abs([lindex [$leaf_buffer getLocation] 0] - $ram_x) \
    + abs([lindex [$leaf_buffer getLocation] 1] - $ram_y)}]
  $ram_clock connect [[$leaf_buffer findITerm A] getNet]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins [$ram getName]/clk] \
    -location [list [expr {double($ram_x) / $dbu - 3.0}] [expr {double($ram_y) / $dbu}]] \
    -buffer_name ram_clock_buffer -net_name ram_clock
  set_dont_touch [get_cells ram_clock_buffer*]

  # Legal placement keeps cells that belong to no region out of the control pocket's region, so the twin
  # joins it to stay at the pin
  set ram_buffer [$block findInst [get_full_name [get_cells ram_clock_buffer*]]]
  [$block findRegion control] addInst $ram_buffer
  puts [format "cts: SRAM on its own leaf beside %s, %.1f um from its clock pin" [$leaf_buffer getName] \
    [expr {double($best_distance) / $dbu}]]
}
