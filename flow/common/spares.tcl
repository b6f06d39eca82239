# Spare cells for metal-only changes, put in after global placement (Kahoolawe-CDEQ specification, Spare
# cells).
#
# A cluster holds the gate mix below once (normal) or twice (large), two or four scan flops, and one tie cell
# (spare_NAME_tie, on the net spare_NAME_low) that holds every spare input low. The kit has no two-input mux, so AO22 with an inverter of the cluster
# stands in for one. The kit's scan flops have no reset, and the design's registers reset synchronously: a
# register with reset is a spare flop with a spare AND2 ahead of its D.
#
# Every cell is placed legally and LOCKED, in rows near the cluster's anchor, clear of taps, macros, their
# halos, blockages and other spares, so that no later placement moves it. Gates and ties are don't-touch, so
# that no repair resizes or removes them. Flops stay free for the tree builder: D on the tie, SE on scan_en,
# SI tied low until the chains are stitched by location, CLK on the clock port's net, so that the tree makes
# them leaves of the domain's ungated tree.

set spare_gate_mix {
  INVx1 3 BUFx2 2 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1
  XOR2x1 1 XNOR2x1 1 AO22x1 1
}
set spare_flop SDFHx1
set spare_tie TIELOx1
# How far from its anchor a cluster may look for free sites, in um
set spare_reach 12.0

# Free stretches of each row: {row {x1 x2 ...}} in dbu, sorted, with the obstacles cut out
proc spare_row_space {} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set master [$inst getMaster]
    if {![$master isBlock] && $status ni {FIXED LOCKED FIRM COVER}} continue
    set box [$inst getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    if {[$master isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set x1 [expr {$x1 - [$halo xMin]}]; set y1 [expr {$y1 - [$halo yMin]}]
        set x2 [expr {$x2 + [$halo xMax]}]; set y2 [expr {$y2 + [$halo yMax]}]
      }
    }
    lappend obstacles [list $x1 $y1 $x2 $y2]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set space {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ry1 [$box yMin]; set ry2 [$box yMax]
    set cuts {}
    foreach obstacle $obstacles {
      lassign $obstacle x1 y1 x2 y2
      if {$y1 < $ry2 && $y2 > $ry1 && $x2 > [$box xMin] && $x1 < [$box xMax]} { lappend cuts [list $x1 $x2] }
    }
    set free {}
    set at [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x1 x2
      if {$x1 > $at} { lappend free $at $x1 }
      set at [expr {max($at, $x2)}]
    }
    if {$at < [$box xMax]} { lappend free $at [$box xMax] }
    dict set space $row $free
  }
  return $space
}

# Takes [x1, x2) out of a row's free stretches
proc spare_take {row x1 x2} {
  set free {}
  foreach {a b} [dict get $::spare_space $row] {
    if {$b <= $x1 || $a >= $x2} {
      lappend free $a $b
      continue
    }
    if {$a < $x1} { lappend free $a $x1 }
    if {$b > $x2} { lappend free $x2 $b }
  }
  dict set ::spare_space $row $free
}

# Places cells, a list of insts, in runs of at most a third of their width in the rows nearest (x, y), each
# run in the free stretch nearest x; errors if they do not fit within reach
proc spare_place {cells x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($::spare_reach * $dbu)}]
  set total 0
  foreach inst $cells { incr total [[$inst getMaster] getWidth] }
  set run [expr {$total / 3 + 1}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $reach} { lappend rows [list $row $distance] }
  }
  set queue $cells
  foreach entry [lsort -integer -index 1 $rows] {
    if {![llength $queue]} break
    set row [lindex $entry 0]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set need [[[lindex $queue 0] getMaster] getWidth]
    # The free stretch nearest x that holds at least the next cell, and where in it the run starts
    set best {}
    foreach {a b} [dict get $::spare_space $row] {
      set a [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
      if {$b - $a < $need || $a > $x + $reach || $b < $x - $reach} continue
      set width [expr {min($run, $b - $a)}]
      set start [expr {min(max($a, $x - $width / 2), $b - $width)}]
      set start [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
      if {$start + $need > $b} { set start [expr {$origin + (($b - $need - $origin) / $site) * $site}] }
      set distance [expr {abs($start + $width / 2 - $x)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $start $b] }
    }
    if {![llength $best]} continue
    lassign $best - at end
    set used 0
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      if {$at + $width > $end || ($used > 0 && $used + $width > $run)} break
      $inst setOrient [$row getOrient]
      $inst setLocation $at [lindex [$row getOrigin] 1]
      $inst setPlacementStatus LOCKED
      spare_take $row $at [expr {$at + $width}]
      incr at $width
      incr used $width
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue]} {
    error "spares: [llength $queue] cells find no free sites within $::spare_reach um of the anchor"
  }
}

# Builds and places one cluster: name, anchor (x y in um), scale of the gate mix, and the clock port of each
# flop. Returns its cells.
proc spare_cluster {name x y scale clocks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set cells {}
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie$::main_suffix] spare_${name}_tie]
  set tie_net [odb::dbNet_create $block spare_${name}_low]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  lappend cells $tie
  set count 0
  foreach {cell number} $::spare_gate_mix {
    for {set k 0} {$k < $number * $scale} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster $cell$::main_suffix] spare_${name}_g[incr count]_$cell]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      $inst setDoNotTouch 1
      lappend cells $inst
    }
  }
  set scan_enable [$block findNet scan_en]
  set scan_tie [$block findNet scan_tie_low]
  set k 0
  foreach clock $clocks {
    set inst [odb::dbInst_create $block [$db findMaster $::spare_flop$::main_suffix] spare_${name}_f[incr k]_$clock]
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $scan_tie
    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    lappend cells $inst
  }
  spare_place $cells [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]

  # A cell that lands inside a placement region joins it, since legal placement keeps others out
  foreach inst $cells {
    lassign [$inst getLocation] cx cy
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$cx >= [$box xMin] && $cx < [$box xMax] && $cy >= [$box yMin] && $cy < [$box yMax]} {
          $region addInst $inst
          break
        }
      }
    }
  }
  return $cells
}

# Centre of the registers whose names match a pattern, in um
proc spare_centre {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set n 0
  set sx 0.0
  set sy 0.0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    incr n
  }
  if {!$n} { error "spares: no register matches $pattern" }
  return [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
}

# Puts in every cluster of a list, {name x y scale clocks ...}, and writes them to file: a line per cluster
# with its anchor and cells, and the totals by cell
proc spare_insert {clusters file} {
  set ::spare_space [spare_row_space]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set report [open $file w]
  set by_cell {}
  set all 0
  foreach {name x y scale clocks} $clusters {
    set cells [spare_cluster $name $x $y $scale $clocks]
    set xs {}
    set ys {}
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      dict incr by_cell $master
      lassign [$inst getLocation] cx cy
      lappend xs $cx
      lappend ys $cy
    }
    puts $report [format "cluster %s anchor %.2f %.2f cells %d scale %d flops %s box %.2f %.2f %.2f %.2f" \
      $name $x $y [llength $cells] $scale [join $clocks ,] [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] \
      [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
      [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
    incr all [llength $cells]
  }
  dict for {master number} $by_cell {
    puts $report "cell $master $number"
  }
  puts $report "total [expr {[llength $clusters] / 5}] clusters $all cells"
  close $report
  puts "spares: [expr {[llength $clusters] / 5}] clusters, $all cells"
}

# Whether a cluster at (x, y) in um finds any free row space within reach
proc spare_room {x y} {
  if {![info exists ::spare_space]} { set ::spare_space [spare_row_space] }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($::spare_reach * $dbu)}]
  set x [expr {int($x * $dbu)}]
  set y [expr {int($y * $dbu)}]
  set room 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $y) > $reach} continue
    foreach {a b} [dict get $::spare_space $row] {
      if {$b > $x - $reach && $a < $x + $reach} { incr room [expr {min($b, $x + $reach) - max($a, $x - $reach)}] }
    }
  }
  # A cluster of the normal size is some 12 um of row
  expr {$room > 30 * $dbu}
}

# Anchors of a regular grid over the core at a pitch in um, those with room for a cluster: {x y ...}
proc spare_grid {pitch_x pitch_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set anchors {}
  for {set y [expr {[$core yMin] / double($dbu) + $pitch_y / 2.0}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {[$core xMin] / double($dbu) + $pitch_x / 2.0}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $pitch_x}]} {
      if {[spare_room $x $y]} { lappend anchors $x $y }
    }
  }
  return $anchors
}

# The spare flops, taken off their clock nets while the tree is built: {inst clock_port ...}. A level whose
# tree they would disturb hangs them on its leaves afterwards with spare_clock_attach.
proc spare_clock_detach {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_.*_f[0-9]+_(.+)$} [$inst getName] -> clock]} continue
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    lappend detached $inst $clock
  }
  puts "spares: [expr {[llength $detached] / 2}] spare flops off the clock nets while the tree is built"
  return $detached
}

# Whether a net is reached from the clock port through buffers and inverters alone, with no clock gate
proc spare_ungated {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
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

# Hangs the detached spare flops of each cluster on a leaf of their own: a twin of the ungated leaf buffer of
# their clock nearest the cluster, on that buffer's input net and placed at the cluster, a leaf being a
# buffer's net that clocks registers. Hung on the nearest leaf itself, a cluster far from it stretched that
# leaf's wire over up to 60 um and its registers came 20 to 40 ps late.
proc spare_clock_attach {detached} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "NULL" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
    lappend leaves [list $net $driver {*}[$driver getLocation]]
  }

  # Clusters by name: spare_CLUSTER_fK_CLOCK
  set clusters {}
  foreach {inst clock} $detached {
    if {![regexp {^spare_(.+)_f[0-9]+_} [$inst getName] -> cluster]} {
      error "spares: cannot read the cluster of [$inst getName]"
    }
    dict lappend clusters [list $cluster $clock] $inst
  }

  set ungated {}
  dict for {key insts} $clusters {
    lassign $key cluster clock
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + double($ix) / [llength $insts]}]
      set y [expr {$y + double($iy) / [llength $insts]}]
    }
    set best NULL
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net driver lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best ne "NULL" && $distance >= $best_distance} continue
      set net_key [list $net $clock]
      if {![dict exists $ungated $net_key]} { dict set ungated $net_key [spare_ungated $net $clock] }
      if {![dict get $ungated $net_key]} continue
      set best $driver
      set best_distance $distance
    }
    if {$best eq "NULL"} { error "spares: no ungated leaf of $clock for cluster $cluster" }
    set input [[$best findITerm A] getNet]
    set pins {}
    foreach inst $insts {
      [$inst findITerm CLK] connect $input
      lappend pins [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
    }
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $pins \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name spare_clock_buffer_$cluster -net_name spare_clock_$cluster
    # Legal placement keeps a cell out of a region that it does not belong to, so the twin joins the
    # cluster's region where it has one
    set region [[lindex $insts 0] getRegion]
    if {$region ne "NULL"} {
      set twin [$block findInst [get_full_name [get_cells spare_clock_buffer_${cluster}*]]]
      $region addInst $twin
    }
  }
  puts "spares: [expr {[llength $detached] / 2}] spare flops on [dict size $clusters] leaves of their own, twins of\
    the nearest ungated leaves of their clocks"
}
