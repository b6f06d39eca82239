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

# Each macro's clock gate to the free row place nearest its clock pin, then legal placement around them. The
# gates stay where they are from here on. A macro's clock pin loads its gate with 25 fF, which gave the
# wrapper's ICGx1 an edge of 143 ps and 82 ps of delay at FF, so each gate becomes an ICGx4.
set store_gate_cell ICGx4
proc store_gates_to_pins {} {
  set block [ord::get_db_block]
  foreach macro [store_macros] {
    set clock_pin [$macro findITerm clk]
    set gate NULL
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "store: [$macro getName]/clk is not driven by a clock gate"
    }
    replace_cell [get_full_name [get_cells [$gate getName]]] $::store_gate_cell$::main_suffix
    set box [$clock_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$gate getMaster] getWidth]
    set best {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set step [[$row getSite] getWidth]
      set x [expr {min(max($pin_x - $width / 2, [$row_box xMin]), [$row_box xMax] - $width)}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $step) * $step}]
      set y [$row_box yMin]
      set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $x $y [$row getOrient]]
      }
    }
    lassign $best distance x y orient
    $gate setLocation $x $y
    $gate setOrient $orient
    puts [format "store: %s at (%.3f, %.3f), %.1f um from %s/clk" [$gate getName] [um $x] [um $y] [um $distance] \
      [$macro getName]]
  }
  detailed_placement
  foreach macro [store_macros] {
    foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getInst] setPlacementStatus LOCKED }
    }
  }
}

# Macros off the tree
# Left on the tree as the sinks of their gates, the macros made the tree builder give the gates an early tap
# and build the whole tree deeper for it: the registers' mean arrival rose from 287 to 344 ps at SS, and the
# macros came 40 to 58 ps before their registers. We take each macro's clock pin off its gate while the
# trees are built, so that the gates are plain sinks of the register tree.
proc store_clock_detach {} {
  set detached {}
  foreach macro [store_macros] {
    set macro_clock [$macro findITerm clk]
    set gated_net [$macro_clock getNet]
    $macro_clock disconnect
    lappend detached [list $macro_clock $gated_net]
  }
  return $detached
}

# Each gate then moves from its leaf net to the input of the leaf buffer that drives it, so that the gate's
# own delay takes the place of the leaf's and the macro sees clk with its registers, and the macro goes back
# on its gate
proc store_clock_attach {detached} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach entry $detached {
    lassign $entry macro_clock gated_net
    set gate NULL
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    set gate_clock [$gate findITerm CLK]
    set leaf_buffer NULL
    foreach iterm [[$gate_clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      error "store: the clock of [$gate getName] does not come from a leaf buffer"
    }
    $gate_clock disconnect
    $gate_clock connect [[$leaf_buffer findITerm A] getNet]
    $macro_clock connect $gated_net
    lassign [$gate getLocation] x y
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    puts [format "cts: %s beside %s, %.1f um away, for %s" [$gate getName] [$leaf_buffer getName] \
      [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}] [[$macro_clock getInst] getName]]
  }
}
