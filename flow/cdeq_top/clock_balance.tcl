# Balance of the top's clk tree after it is built. The tree builder balances the branches behind the clock
# gates only coarsely against the rest: on the release 1.3 outline the gated column registers came 20 to 60 ps
# after the ungated ones. Each group of sinks that one cell drives (a leaf buffer, a clock gate that drives
# registers, or the leaf of a tile's clock pin) is brought up to the latest group by buffers put in ahead of
# that cell, judged at the slow corner on the placement's wires. A tile counts with its flops: its pin's
# arrival plus the insertion latency of its timing view.
# Needs clock_report.tcl (register_latencies, rising_arrival, tile_insertion_tables, table_at).

# Clock buffers into the region of their loads. The spine is divided into the placement regions of its
# register groups, and legal placement keeps a cell out of every region that it does not belong to, so the
# tree's buffers end in the gaps between the regions, up to 75 um from their registers. A buffer whose loads
# all belong to one region joins it, from the leaves upwards, before the tree is balanced.
proc clock_buffers_to_regions {} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {$inst eq "NULL" || [$inst getRegion] ne "NULL"} continue
      if {![regexp {^(clkbuf_|clock_balance|spare_clock_buffer)} [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set regions {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set region [[$iterm getInst] getRegion]
        dict set regions [expr {$region eq "NULL" ? "none" : [$region getName]}] $region
      }
      if {[dict size $regions] != 1 || [dict exists $regions none]} continue
      [lindex [dict values $regions] 0] addInst $inst
      incr joined
      set changed 1
    }
  }
  puts "clock balance: $joined clock buffers join the region of their loads"
}

# The cell that drives a net, or NULL
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Latencies of clk's sinks in one scene, grouped by the cell that drives their clock net: {driver {ps ...}}
proc clock_sink_groups {scene} {
  set block [ord::get_db_block]
  set groups {}
  dict for {name latency} [register_latencies clk $scene] {
    set driver [clock_net_driver [[[$block findInst $name] findITerm CLK] getNet]]
    if {$driver eq "NULL"} continue
    dict lappend groups [$driver getName] $latency
  }
  set view [lsearch -inline [macro_views ${scene}_libs] *cdeq_tile_${scene}.lib]
  if {$view eq ""} { error "clock balance: no $scene view of cdeq_tile" }
  set tables [tile_insertion_tables $view]
  for {set lane 0} {$lane < 8} {incr lane} {
    set pin [get_pins u_tile$lane/clk]
    lassign [rising_arrival $pin clk $scene] early late
    with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
    if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> slew_low slew_high]} {
      error "clock balance: no slew at u_tile$lane/clk in $scene"
    }
    set flops [expr {($early + [table_at [dict get $tables min] $slew_low] + $late \
      + [table_at [dict get $tables max] $slew_high]) / 2.0}]
    set driver [clock_net_driver [[[$block findInst u_tile$lane] findITerm clk] getNet]]
    dict lappend groups [$driver getName] $flops
  }
  return $groups
}

# Groups of clk's sinks before the balance, latest first, with each driver's depth below the root, its place
# and region, and where its sinks lie (report 4_cts.clock_groups.rpt)
proc report_clock_groups {scene} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  dict for {driver latencies} [clock_sink_groups $scene] {
    set inst [$block findInst $driver]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set depth 0
    set net [$input getNet]
    while {$net ne "NULL" && [set upper [clock_net_driver $net]] ne "NULL"} {
      incr depth
      set net [[$upper findITerm [expr {[string match ICG* [[$upper getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    set regions {}
    set x_low {}
    set x_high {}
    set y_low {}
    set y_high {}
    foreach iterm [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set region [$sink getRegion]
      dict incr regions [expr {$region eq "NULL" ? "none" : [$region getName]}]
      lassign [$sink getLocation] x y
      set x_low [expr {$x_low eq "" ? $x : min($x_low, $x)}]
      set x_high [expr {$x_high eq "" ? $x : max($x_high, $x)}]
      set y_low [expr {$y_low eq "" ? $y : min($y_low, $y)}]
      set y_high [expr {$y_high eq "" ? $y : max($y_high, $y)}]
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lassign [$inst getLocation] x y
    set driver_region [expr {[$inst getRegion] eq "NULL" ? "none" : [[$inst getRegion] getName]}]
    lappend rows [list $mean $driver [[$inst getMaster] getName] $depth [llength $latencies] \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $driver_region $regions \
      [expr {double($x_high - $x_low) / $dbu}] [expr {double($y_high - $y_low) / $dbu}]]
  }
  set report [open $::report_dir/4_cts.clock_groups.rpt w]
  puts $report "mean_ps\tdriver\tcell\tdepth\tsinks\tmin_ps\tmax_ps\tx_um\ty_um\tregion\tsink_regions\tspan_x_um\tspan_y_um"
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row mean driver cell depth sinks low high x y region regions span_x span_y
    puts $report [format "%.1f\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\t%.1f\t%.1f" $mean $driver $cell \
      $depth $sinks $low $high $x $y $region [join [lmap {name count} $regions { string cat $name=$count }] ,] \
      $span_x $span_y]
  }
  close $report
}

# The clock input pin of a tree cell, or "" for a cell that is no buffer, inverter or clock gate
proc clock_cell_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV)} $master]} { return A }
  if {[string match ICG* $master]} { return CLK }
  return ""
}

# For every tree cell above a group's driver, the groups below it (its own among them), in {cell {driver ...}}.
# A cell that drives anything but tree cells and its own group's sinks is left out, since delay ahead of it
# would move that too.
proc clock_cells_above {drivers} {
  set block [ord::get_db_block]
  set below {}
  foreach driver $drivers {
    set inst [$block findInst $driver]
    while {1} {
      set pin [clock_cell_input $inst]
      if {$pin eq ""} break
      set parent [clock_net_driver [[$inst findITerm $pin] getNet]]
      if {$parent eq "NULL" || [clock_cell_input $parent] eq ""} break
      dict lappend below [$parent getName] $driver
      set inst $parent
    }
  }
  foreach name [dict keys $below] {
    if {$name in $drivers} { dict lappend below $name $name }
  }
  set pure {}
  dict for {name groups} $below {
    set inst [$block findInst $name]
    set output [$inst findITerm [expr {[clock_cell_input $inst] eq "CLK" ? "GCLK" : "Y"}]]
    set clean 1
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[clock_cell_input $load] ne ""} continue
      set master [[$load getMaster] getName]
      if {($master eq "cdeq_tile" || [string match SDFH* $master]) && $name in $drivers} continue
      set clean 0
      break
    }
    if {$clean} { dict set pure $name [lsort -unique $groups] }
  }
  return $pure
}

# Rounds of delay: in each, every group that lies more than TOLERANCE ps before the latest group's mean of
# the first round gets one buffer, the slowest of CELLS ({cell ps ...}, the delay that each adds, slowest
# first) that does not pass the target. The buffer goes ahead of the highest tree cell whose groups all lie
# at least that far before the target, so that groups that are early together share it: one buffer per
# group put in 258 on the base with the tree builder's skew bound at 33 ps. The inserted buffers and the
# tree's cells are then kept from later repairs, which would undo the balance.
proc balance_clock_tree {scene tolerance max_rounds cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target ""
  set inserted 0
  estimate_parasitics -placement
  report_clock_groups $scene
  for {set round 1} {$round <= $max_rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {driver latencies} [clock_sink_groups $scene] {
      dict set means $driver [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    }
    set values [dict values $means]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$target eq ""} {
      set target $high
    }
    set above [clock_cells_above [dict keys $means]]
    set done {}
    set added 0
    dict for {driver mean} [lsort -stride 2 -index 1 -real $means] {
      if {[dict exists $done $driver]} continue
      set deficit [expr {$target - $mean}]
      if {$deficit <= $tolerance} continue
      set inst [$block findInst $driver]
      if {[clock_cell_input $inst] eq ""} continue
      set cell ""
      foreach {candidate delay} $cells {
        if {$delay <= $deficit + $tolerance / 2.0} {
          set cell $candidate
          break
        }
      }
      if {$cell eq ""} continue

      # The highest cell above whose groups all take this delay
      set groups [list $driver]
      set current $inst
      while {1} {
        set parent [clock_net_driver [[$current findITerm [clock_cell_input $current]] getNet]]
        if {$parent eq "NULL" || ![dict exists $above [$parent getName]]} break
        set under [dict get $above [$parent getName]]
        set fits 1
        foreach group $under {
          if {[dict exists $done $group] || $target - [dict get $means $group] < $delay - $tolerance / 2.0} {
            set fits 0
            break
          }
        }
        if {!$fits} break
        set current $parent
        set groups $under
      }
      foreach group $groups {
        dict set done $group 1
      }

      set pin [clock_cell_input $current]
      lassign [$current getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins [get_full_name [get_cells [$current getName]]]/$pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_balance -net_name clock_balance
      # The new buffer joins its driving cell's region
      if {[$current getRegion] ne "NULL"} {
        set buffer [clock_net_driver [[$current findITerm $pin] getNet]]
        [$current getRegion] addInst $buffer
      }
      incr added
    }
    detailed_placement
    puts [format "clock balance, round %d: %d groups from %.1f to %.1f ps, target %.1f ps, %d buffers put in" \
      $round [dict size $means] $low $high $target $added]
    incr inserted $added
    if {$added == 0} break
  }

  # Keep the tree as balanced: its buffers, the inserted ones and the clock gates are neither resized nor
  # moved. Setup repair otherwise places the crowded control pocket again, tree buffers included, and moved
  # its leaves 29 ps later.
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(clkbuf_|clock_balance|spare_clock_buffer)} $name]
        || [string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
      incr kept
    }
  }
  puts "clock balance: $inserted buffers in all, $kept clock cells kept from repairs and held in place"
}
