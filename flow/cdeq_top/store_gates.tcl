# Clock gates of a top's coefficient store, one for each macro, with the macros off the tree while it is
# built. Needs the level's store_macros.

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

# Gates and macros off the tree
# Left on the tree as the sinks of their gates, the macros made the tree builder give the gates an early tap
# and build the whole tree deeper for it: the registers' mean arrival rose from 287 to 344 ps at SS, and the
# macros came 40 to 58 ps before their registers. Kept on as plain sinks, the gates in the north-east corner
# still turned the tree's first branch into one 144 um wire from the root, which reached the tiles' pins some
# 36 ps later and the balance then brought every register up to them. We take both the macros' and the
# gates' clock pins off while the trees are built.
proc store_clock_detach {} {
  set detached {}
  foreach macro [store_macros] {
    set macro_clock [$macro findITerm clk]
    set gated_net [$macro_clock getNet]
    set gate NULL
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    $macro_clock disconnect
    [$gate findITerm CLK] disconnect
    lappend detached [list $macro_clock $gated_net $gate]
  }
  return $detached
}

# Each gate then goes on the input of the ungated clk leaf buffer nearest to it, so that the gate's own delay
# takes the place of the leaf's, and the macro goes back on its gate. Needs nearest_clk_leaf.
proc store_clock_attach {detached} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach entry $detached {
    lassign $entry macro_clock gated_net gate
    lassign [$gate getLocation] x y
    set leaf_buffer [nearest_clk_leaf $x $y]
    [$gate findITerm CLK] connect [[$leaf_buffer findITerm A] getNet]
    $macro_clock connect $gated_net
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    puts [format "cts: %s beside %s, %.1f um away, for %s" [$gate getName] [$leaf_buffer getName] \
      [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}] [[$macro_clock getInst] getName]]
  }
}

# Each gate's tap aimed into its window at the slow corner once the tree is balanced, or into the narrower
# store_clock_aim_window where a top sets one. A gate late of its window moves one level up the tree, onto
# the input of the buffer that drives it, and one early of it gets a balance buffer ahead of its clock pin:
# a BUFx4f (17 ps at SS) or a BUFx2 (22 ps), whichever brings it nearer the aim's centre. With the BUFx2
# alone, the base's SRAM went from -4.2 to +17.7 ps, over an aim of +8 to +18 ps, and back to -3.1 ps.
# Needs clock_report.tcl.
proc store_clock_aim {} {
  set block [ord::get_db_block]
  lassign [expr {[info exists ::store_clock_aim_window] ? $::store_clock_aim_window \
    : [dict get $::store_clock_window slow]}] early late
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach {name figure} [store_clock_offsets slow] {
      set offset [lindex $figure 2]
      if {$offset >= $early && $offset <= $late} continue
      set gate NULL
      foreach iterm [[[[$block findInst $name] findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
      }
      set gate_clock [$gate findITerm CLK]
      $gate setDoNotTouch 0
      if {$offset > $late} {
        set driver NULL
        foreach iterm [[$gate_clock getNet] getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
          error "store: [$gate getName] is $offset ps late and has no buffer above it"
        }
        $gate_clock disconnect
        $gate_clock connect [[$driver findITerm A] getNet]
        puts [format "store: %s %+.1f ps from its registers, one level up beside %s" $name $offset [$driver getName]]
      } else {
        set cell {}
        foreach {candidate delay} [list BUFx4f$::main_suffix 17.0 BUFx2$::main_suffix 22.0] {
          set miss [expr {abs($offset + $delay - ($early + $late) / 2.0)}]
          if {$cell eq {} || $miss < $best_miss} {
            set cell $candidate
            set best_miss $miss
          }
        }
        lassign [$gate getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $cell -load_pins [get_pins [get_full_name [get_cells [$gate getName]]]/CLK] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clock_balance -net_name clock_balance
        puts [format "store: %s %+.1f ps from its registers, a balance buffer (%s) ahead of its gate" $name $offset $cell]
      }
      $gate setDoNotTouch 1
      incr moved
    }
    if {$moved == 0} break
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if {[string match clock_balance* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
    }
  }
  foreach {name figure} [store_clock_offsets slow] {
    puts [format "store: %s clock pin %+.1f ps from its registers at the slow corner, window %+.0f to %+.0f ps" \
      $name [lindex $figure 2] $early $late]
  }
}
