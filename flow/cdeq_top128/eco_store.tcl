# IR ECO over the store. Each macro draws its current, a BIST's above all, at one point, and the macro grid's
# M5 straps every 2.7 um and the core's M6 straps every 5.4 um left about 8 mV between that point and the grid
# around the cluster (macro 3: 15.8 mV against 7.7 mV at the cells beside it, at release 1.7's virus). Over
# each macro three new M5 straps go between each two neighbouring ones and three new M6 straps between each
# two neighbouring M6 straps, a quarter of the gap apart, each with the net of the nearer neighbour, and every
# crossing of the same net gets the grid's own via: M5 to the macro's M4 pins, M5 to M6, and M6 to M7. M7
# straps go between the grid's own over the whole cluster alike. Returns the signal nets whose wires the new
# straps displace.
set store_strap_split 4

proc store_strap_steps {} {
  global store_strap_split
  set steps {}
  for {set step 1} {$step < $store_strap_split} {incr step} {
    lappend steps $step
  }
  return $steps
}

# Signal nets with a wire on a box's layer that overlaps the box; BOXES holds {layer x_low y_low x_high y_high}
proc store_nets_in_boxes {block boxes} {
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    set hit 0
    while {!$hit && [$shapes next $shape]} {
      if {[$shape xMin] > $x_high || [$shape xMax] < $x_low || [$shape yMin] > $y_high || [$shape yMax] < $y_low} continue
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} continue
      set name [$layer getName]
      foreach box $boxes {
        lassign $box box_layer left bottom right top
        if {$name ne $box_layer} continue
        if {[$shape xMin] < $right && [$shape xMax] > $left && [$shape yMin] < $top && [$shape yMax] > $bottom} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

proc store_supply_straps {block} {
  global store_strap_split
  set tech [ord::get_db_tech]
  set vias {}
  foreach {name via_name} {m4 VIA45_1_2_58_58 m5 via5_6_120_288_1_2_58_322 m6 via6_7_544_288_4_7_78_78} {
    set via [$block findVia $via_name]
    if {$via eq "NULL"} {
      error "store eco: the grid has no via $via_name"
    }
    dict set vias $name $via
  }
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set new_m5 {}
  set new_m6 {}

  foreach inst [store_macros] {
    set box [$inst getBBox]
    set x_low [$box xMin]
    set y_low [$box yMin]
    set x_high [$box xMax]
    set y_high [$box yMax]

    # Vertical M5 straps standing over the macro
    set straps {}
    foreach net {VDD VSS} {
      foreach strap [eco_supply_boxes $block $net M5] {
        set center [expr {([$strap xMin] + [$strap xMax]) / 2}]
        if {$center <= $x_low || $center >= $x_high || [$strap dy] < ($y_high - $y_low) / 2} continue
        if {[$strap yMin] > $y_high || [$strap yMax] < $y_low} continue
        lappend straps [list $center $net [$strap dx] [$strap yMin] [$strap yMax]]
      }
    }
    set straps [lsort -integer -index 0 $straps]
    foreach west [lrange $straps 0 end-1] east [lrange $straps 1 end] {
      lassign $west west_x net width bottom top
      foreach step [store_strap_steps] {
        set center [expr {($west_x + ([lindex $east 0] - $west_x) * $step / $store_strap_split) / 2 * 2}]
        set strap_net [expr {2 * $step <= $store_strap_split ? $net : [lindex $east 1]}]
        lappend new_m5 [list $center $strap_net $width $bottom $top]
      }
    }

    # Horizontal M6 straps crossing the macro's middle; the new ones span the macro as far as both neighbours do
    set middle [expr {($x_low + $x_high) / 2}]
    set straps {}
    foreach net {VDD VSS} {
      foreach strap [eco_supply_boxes $block $net M6] {
        set center [expr {([$strap yMin] + [$strap yMax]) / 2}]
        if {$center <= $y_low || $center >= $y_high || [$strap xMin] > $middle || [$strap xMax] < $middle} continue
        lappend straps [list $center $net [$strap dy] [$strap xMin] [$strap xMax]]
      }
    }
    set straps [lsort -integer -index 0 $straps]
    foreach south [lrange $straps 0 end-1] north [lrange $straps 1 end] {
      lassign $south south_y net width south_left south_right
      set left [expr {max($x_low, $south_left, [lindex $north 3])}]
      set right [expr {min($x_high, $south_right, [lindex $north 4])}]
      foreach step [store_strap_steps] {
        set center [expr {($south_y + ([lindex $north 0] - $south_y) * $step / $store_strap_split) / 2 * 2}]
        set strap_net [expr {2 * $step <= $store_strap_split ? $net : [lindex $north 1]}]
        lappend new_m6 [list $center $strap_net $width $left $right $inst]
      }
    }
  }
  if {[llength $new_m5] == 0 || [llength $new_m6] == 0} {
    error "store eco: no room for straps over the macros"
  }

  # Signal wires that the new straps would meet, found in one pass over the nets
  set clear 160
  set boxes {}
  foreach strap $new_m5 {
    lassign $strap center net width bottom top
    lappend boxes [list M5 [expr {$center - $width / 2 - $clear}] [expr {$bottom - $clear}] \
      [expr {$center + $width / 2 + $clear}] [expr {$top + $clear}]]
  }
  foreach strap $new_m6 {
    lassign $strap center net width left right
    lappend boxes [list M6 [expr {$left - $clear}] [expr {$center - $width / 2 - $clear}] \
      [expr {$right + $clear}] [expr {$center + $width / 2 + $clear}]]
  }
  # The straps
  foreach strap $new_m5 {
    lassign $strap center net width bottom top
    set half [expr {$width / 2}]
    set wire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $wire $m5 [expr {$center - $half}] $bottom [expr {$center + $half}] $top STRIPE
  }
  foreach strap $new_m6 {
    lassign $strap center net width left right
    set half [expr {$width / 2}]
    set wire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $wire $m6 $left [expr {$center - $half}] $right [expr {$center + $half}] STRIPE
  }

  # Vias at every crossing of the same net: new M5 straps to the macros' M4 pins and to all M6 straps over the
  # macros, the old M5 straps to the new M6 straps, and the new M6 straps to the M7 straps
  set count 0
  foreach inst [store_macros] {
    set box [$inst getBBox]
    lassign [$inst getOrigin] origin_x origin_y
    foreach net {VDD VSS} {
      set wire [lindex [[$block findNet $net] getSWires] 0]
      set pins {}
      foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "M4"} continue
          lappend pins [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_x + [$shape xMax]}] \
            [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2}]]
        }
      }
      if {[llength $pins] == 0} {
        error "store eco: [$inst getName] has no M4 pin of $net"
      }
      set m6_rows {}
      foreach strap [eco_supply_boxes $block $net M6] {
        set center [expr {([$strap yMin] + [$strap yMax]) / 2}]
        if {$center > [$box yMin] && $center < [$box yMax]} {
          lappend m6_rows [list $center [$strap xMin] [$strap xMax]]
        }
      }
      set new_centers {}
      foreach strap $new_m5 {
        lassign $strap center strap_net width bottom top
        if {$strap_net ne $net || $center <= [$box xMin] || $center >= [$box xMax]} continue
        lappend new_centers $center
        foreach pin $pins {
          lassign $pin left right y
          if {$center > $left && $center < $right && $y > $bottom && $y < $top} {
            odb::dbSBox_create $wire [dict get $vias m4] $center $y STRIPE
            incr count
          }
        }
        foreach row $m6_rows {
          lassign $row y left right
          if {$y > $bottom && $y < $top && $center - $width / 2 > $left && $center + $width / 2 < $right} {
            odb::dbSBox_create $wire [dict get $vias m5] $center $y STRIPE
            incr count
          }
        }
      }
      foreach strap $new_m6 {
        lassign $strap y strap_net width left right owner
        if {$strap_net ne $net || $owner ne $inst} continue
        foreach m5_strap [eco_supply_boxes $block $net M5] {
          set x [expr {([$m5_strap xMin] + [$m5_strap xMax]) / 2}]
          if {$x in $new_centers} continue
          if {$x - [$m5_strap dx] / 2 <= $left || $x + [$m5_strap dx] / 2 >= $right} continue
          if {[$m5_strap yMin] > $y || [$m5_strap yMax] < $y} continue
          odb::dbSBox_create $wire [dict get $vias m5] $x $y STRIPE
          incr count
        }
        foreach m7_strap [eco_supply_boxes $block $net M7] {
          set x [expr {([$m7_strap xMin] + [$m7_strap xMax]) / 2}]
          if {$x - [$m7_strap dx] / 2 <= $left || $x + [$m7_strap dx] / 2 >= $right} continue
          if {[$m7_strap yMin] > $y || [$m7_strap yMax] < $y} continue
          odb::dbSBox_create $wire [dict get $vias m6] $x $y STRIPE
          incr count
        }
      }
    }
  }
  # M7 straps over the cluster midway between the grid's own, with the grid's vias to the M6 and M8 straps
  set cluster {}
  foreach inst [store_macros] {
    set box [$inst getBBox]
    if {$cluster eq ""} {
      set cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set cluster [list [expr {min([lindex $cluster 0], [$box xMin])}] [expr {min([lindex $cluster 1], [$box yMin])}] \
      [expr {max([lindex $cluster 2], [$box xMax])}] [expr {max([lindex $cluster 3], [$box yMax])}]]
  }
  set m7 [$tech findLayer M7]
  set middle [expr {([lindex $cluster 1] + [lindex $cluster 3]) / 2}]
  set straps {}
  foreach net {VDD VSS} {
    foreach strap [eco_supply_boxes $block $net M7] {
      set center [expr {([$strap xMin] + [$strap xMax]) / 2}]
      if {$center < [lindex $cluster 0] || $center > [lindex $cluster 2]} continue
      if {[$strap yMin] > $middle || [$strap yMax] < $middle} continue
      lappend straps [list $center $net [$strap dx] [$strap yMin] [$strap yMax]]
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set new_m7 {}
  foreach west [lrange $straps 0 end-1] east [lrange $straps 1 end] {
    lassign $west west_x net width west_bottom west_top
    if {[lindex $east 0] - $west_x < $store_strap_split * 1.5 * $width} continue
    set bottom [expr {max([lindex $cluster 1], $west_bottom, [lindex $east 3])}]
    set top [expr {min([lindex $cluster 3], $west_top, [lindex $east 4])}]
    foreach step [store_strap_steps] {
      set center [expr {($west_x + ([lindex $east 0] - $west_x) * $step / $store_strap_split) / 2 * 2}]
      set strap_net [expr {2 * $step <= $store_strap_split ? $net : [lindex $east 1]}]
      lappend new_m7 [list $center $strap_net $width $bottom $top]
    }
  }
  foreach strap $new_m7 {
    lassign $strap center net width bottom top
    lappend boxes [list M7 [expr {$center - $width / 2 - $clear}] [expr {$bottom - $clear}] \
      [expr {$center + $width / 2 + $clear}] [expr {$top + $clear}]]
  }
  set touched [store_nets_in_boxes $block $boxes]
  set m7_vias 0
  foreach strap $new_m7 {
    lassign $strap center net width bottom top
    set half [expr {$width / 2}]
    set wire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $wire $m7 [expr {$center - $half}] $bottom [expr {$center + $half}] $top STRIPE
    incr m7_vias [eco_strap_vias $block $wire $net $center $width [list [lindex $cluster 0] $bottom \
      [lindex $cluster 2] $top]]
  }

  puts "store eco: [llength $new_m5] M5, [llength $new_m6] M6 and [llength $new_m7] M7 straps over the macros,\
    $count vias to M4 to M7 and $m7_vias via arrays from the new M7 straps, [llength $touched] nets to route again"
  return $touched
}
