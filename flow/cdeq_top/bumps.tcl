# Bump array of cdeq_top and the power sources that sign-off reads from it

# Bumps as {net x y} in um: a 50 um array centred on the die, as many rows and columns as keep a whole
# pad inside it, VDD and VSS in a checkerboard, and none whose pad touches the monitor's keep-out in the
# south-east corner. The pads are taken as 16 um squares.
set bump_pitch 50.0
set bump_pad 16.0
set bump_keepout 60.0

proc bump_array {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set pitch $::bump_pitch
  set pad $::bump_pad

  set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
  set rows [expr {int(floor(($height - $pad) / $pitch)) + 1}]
  set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]
  set bumps {}
  set ::bump_grid [list $columns $rows]
  set ::bumps_left_out 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      if {$x + $pad / 2 > $width - $::bump_keepout && $y - $pad / 2 < $::bump_keepout} {
        incr ::bumps_left_out
        continue
      }
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net $x $y]
    }
  }
  return $bumps
}

# x of the first bump column, which the M9 straps line up with
proc bump_first_column {} {
  set block [ord::get_db_block]
  set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
  set columns [expr {int(floor(($width - $::bump_pad) / $::bump_pitch)) + 1}]
  expr {($width - ($columns - 1) * $::bump_pitch) / 2}
}

# Sources for sign-off: every bump feeds its net at points on each M9 strap of that net under its pad,
# at the pad's centre and a third of the pad above and below, since a pad joins the strap over its
# whole height. Written as a TOML file with a [power] table, for the configuration to include.
proc write_power_sources {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {$::bump_pad / 2}]
  set points {VDD {} VSS {}}
  set counts {VDD 0 VSS 0}
  foreach bump [bump_array] {
    lassign $bump net x y
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set left [expr {double([$box xMin]) / $dbu}]
        set right [expr {double([$box xMax]) / $dbu}]
        set bottom [expr {double([$box yMin]) / $dbu}]
        set top [expr {double([$box yMax]) / $dbu}]
        set centre [expr {($left + $right) / 2}]
        if {abs($centre - $x) >= $half || $top <= $y - $half || $bottom >= $y + $half} continue
        foreach dy [list [expr {-$::bump_pad / 3}] 0 [expr {$::bump_pad / 3}]] {
          set at [expr {$y + $dy}]
          if {$at > $bottom && $at < $top} {
            dict lappend points $net [format {["M9", %.3f, %.3f]} $centre $at]
            incr found
          }
        }
      }
    }
    if {!$found} { error "bump $net at ($x, $y) has no $net strap on M9 under its pad" }
    dict incr counts $net
  }

  set out [open $file w]
  puts $out "# Written by flow/cdeq_top/bumps.tcl from the power grid of [file tail $::env(STAGE_OUTPUT)]."
  puts $out [format "# %d VDD and %d VSS bumps of a %d x %d array at %.0f um, %d left out under the keep-out, %.0f um pads," \
    [dict get $counts VDD] [dict get $counts VSS] {*}$::bump_grid $::bump_pitch $::bumps_left_out $::bump_pad]
  puts $out "# points on the M9 straps under each pad."
  puts $out "\[power\]"
  foreach net {VDD VSS} {
    puts $out "sources.$net = \["
    puts $out "  [join [dict get $points $net] ",\n  "],"
    puts $out "\]"
  }
  close $out
  puts [format "bumps: %d VDD, %d VSS of a %d x %d array, %d left out under the keep-out, written to %s" \
    [dict get $counts VDD] [dict get $counts VSS] {*}$::bump_grid $::bumps_left_out $file]
}
