# cdeq_top128's coefficient store: four 128 by 64 macros in a 2 by 2 cluster in the north-east corner, each
# clocked through its own clock gate in the rows nearest its clock pin

# The macros by index k, the last digit of the instance's name (u_coef_ram.g_macro[k].u_ram)
proc store_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    if {![regexp {([0-9])[^0-9]*$} [$inst getName] -> index]} {
      error "store: no index in [$inst getName]"
    }
    dict set found $index $inst
  }
  if {[lsort [dict keys $found]] ne {0 1 2 3}} {
    error "store: expected fakeram7_128x64 macros 0 to 3, found [lsort [dict keys $found]]"
  }
  lmap index {0 1 2 3} { dict get $found $index }
}

# Cluster
# Two columns of two against the core's north-east corner (east, north), all R0. The west column's pin edge
# faces west into the control pocket, where the loader, the command engine and the BIST stand, and the east
# column's faces the channel between the columns, a routing channel without rows. Facing both columns into
# the channel (MY and R0) would bring all 292 signal pins of the four macros into one 14 um channel, which the
# pocket's wires then reach only over the west column. Macros 0 and 1 (beats 0 and 1) form the west column,
# 0 to the south, and 2 and 3 the east one. The stacked macros stand one halo apart.
set store_channel 14.0
set store_gap 2.16

proc store_floorplan {east north} {
  set macros [store_macros]
  set master [[lindex $macros 0] getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  lassign [macro_grid $master] x_step y_step
  set east_x [snap_down [expr {$east - $width}] $x_step]
  set west_x [snap_down [expr {$east_x - $::store_channel - $width}] $x_step]
  set north_y [snap_down [expr {$north - $height}] $y_step]
  set south_y [snap_down [expr {$north_y - $::store_gap - $height}] $y_step]
  foreach inst $macros {x y} [list $west_x $south_y $west_x $north_y $east_x $south_y $east_x $north_y] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    puts [format "%s R0 at (%.3f, %.3f)" [$inst getName] $x $y]
  }
  puts [format "store: cluster %.3f x %.3f um, channel %.3f um" [expr {$east_x + $width - $west_x}] \
    [expr {$north_y + $height - $south_y}] [expr {$east_x - $west_x - $width}]]
}

# The macros' gates are aimed at -20 to 0 ps of their registers' mean at SS on the placement's wires. Each ps
# that a macro comes late costs a ps of hold on each of its 73 inputs: at +14 to +24 ps after routing the
# store's inputs took 488 hold cells, against 174 at -7 to +9 ps in release 1.5, and with an aim up to +10 ps
# macro 0 stood at +7.8 ps and the store's inputs took 184.
set store_clock_aim_window {-20.0 0.0}

source $::env(FLOW_DIR)/cdeq_top/store_gates.tcl
