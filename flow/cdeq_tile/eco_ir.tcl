# cdeq_tile IR ECO on the routed database: VDD straps along the south and west core edges, and a clock
# buffer moved off a shared rail

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/eco.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set core [$block getCoreArea]

# The virus map puts the tile's worst VDD drop in the band of port buffers under the lowest VSS strap. VDD's
# lowest M6 strap stands 5.4 um above the core edge there, so that band is fed only down the M5 straps. We add
# the missing VDD strap just above the core edge, as a pin, so the top's M7 straps feed it too. It sits as
# low as the V5 cuts onto the M5 straps allow, since those straps start 0.25 um above the core edge.
set vdd [$block findNet VDD]
set vdd_wire [lindex [$vdd getSWires] 0]
set strap_width 288
set cut_height 288
set m5_straps {}
set m5_bottom {}
foreach box [$vdd_wire getWires] {
  if {[$box isVia] || [$box getTechLayer] ne $m5} continue
  lappend m5_straps [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend m5_bottom [$box yMin]
}
if {[llength $m5_straps] == 0} {
  error "eco: no VDD strap on M5"
}
set strap_center [expr {[tcl::mathfunc::max {*}$m5_bottom] + $cut_height / 2 + 24}]
set strap_box [list [$core xMin] [expr {$strap_center - $strap_width / 2}] \
  [$core xMax] [expr {$strap_center + $strap_width / 2}]]

# Signal wires on M6 within a spacing of the new strap are routed again around it
set keep_clear 160
set touched [eco_nets_on_layer $block M6 [lindex $strap_box 1] [lindex $strap_box 3] $keep_clear]
puts "eco: strap at y [expr {$strap_center / 1000.0}] um, [llength $touched] nets to route again: $touched"

# The fillers go in again once the routes are done
remove_fillers
global_route -start_incremental
odb::dbSBox_create $vdd_wire $m6 {*}$strap_box STRIPE
set via [$block findVia via5_6_120_288_1_2_58_322]
if {$via eq "NULL"} {
  error "eco: no M5 to M6 supply via in the grid"
}
foreach x [lsort -integer -unique $m5_straps] {
  odb::dbSBox_create $vdd_wire $via $x $strap_center STRIPE
}
set pin [lindex [[$block findBTerm VDD] getBPins] 0]
odb::dbBox_create $pin $m6 {*}$strap_box

# Round 2. The first VDD M5 strap stands 2.7 um inside the west core edge, where the grid generator leaves out
# the one that would lie on the edge, so we add it just inside, as the south strap was added, with a via to
# every VDD M6 strap that it crosses.
set m5_width 120
set m5_low [tcl::mathfunc::min {*}$m5_bottom]
set m5_high 0
foreach box [$vdd_wire getWires] {
  if {![$box isVia] && [$box getTechLayer] eq $m5} {
    set m5_high [expr {max($m5_high, [$box yMax])}]
  }
}
# The rail vias' M3 pads must sit on the M3 track grid (36 nm), as those of the first regular strap do
set first_strap [tcl::mathfunc::min {*}$m5_straps]
set m3_pitch 36
set west_center [expr {$first_strap - round(double($first_strap - [$core xMin] - 324) / $m3_pitch) * $m3_pitch}]
set west_box [list [expr {$west_center - $m5_width / 2}] $m5_low [expr {$west_center + $m5_width / 2}] $m5_high]
foreach name [eco_nets_on_layer $block M5 $m5_low $m5_high $keep_clear [lindex $west_box 0] [lindex $west_box 2]] {
  if {$name ni $touched} {
    lappend touched $name
  }
}
odb::dbSBox_create $vdd_wire $m5 {*}$west_box STRIPE
foreach box [eco_supply_boxes $block VDD M6] {
  if {[$box xMin] > $west_center - 41 || [$box xMax] < $west_center + 41} continue
  odb::dbSBox_create $vdd_wire $via $west_center [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
}

# The strap also needs the grid's stack of vias down to each VDD rail on M2, as at the first regular strap
set stacks 0
foreach box [$vdd_wire getWires] {
  if {![$box isVia]} continue
  set box_via [$box getBlockVia]
  if {$box_via eq "NULL" || ![string match VIA*_1_* [$box_via getName]]} continue
  lassign [$box getViaXY] x y
  if {$x != $first_strap} continue
  odb::dbSBox_create $vdd_wire $box_via $west_center $y STRIPE
  incr stacks
}

# The M3 pads of the stacked vias form a cross, which M3's rule of rectangles forbids, so the grid fills each
# to a rectangle; so do we
foreach box [$vdd_wire getWires] {
  if {[$box isVia] || [$box getTechLayer] ne [$tech findLayer M3] || [$box getWireShapeType] ne "DRCFILL"} continue
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$center_x != $first_strap} continue
  set half [expr {($first_strap - [$box xMin])}]
  odb::dbSBox_create $vdd_wire [$tech findLayer M3] [expr {$west_center - $half}] [$box yMin] \
    [expr {$west_center + $half}] [$box yMax] DRCFILL
}
if {$stacks == 0} {
  error "eco: no rail vias at the first VDD M5 strap"
}
foreach layer {M2 M3 M4} {
  foreach name [eco_nets_on_layer $block $layer $m5_low $m5_high $keep_clear \
      [expr {$west_center - 60}] [expr {$west_center + 60}]] {
    if {$name ni $touched} {
      lappend touched $name
    }
  }
}
puts "eco: west strap at x [expr {$west_center / 1000.0}] um with $stacks rail vias"

# On the release 1.0 layout the worst VDD pin was then a clock leaf buffer that shared its rail with another
# one in the next row. Any such pair is found here: leaf buffers in adjacent rows that overlap in x and meet
# on a VDD rail (the top edge of a row placed N). The upper one of each pair moves onto a rail of its own,
# and its nets are routed again.
set spread {}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [string match BUFx12f* [[$inst getMaster] getName]]} {
    lappend leaves $inst
  }
}
foreach lower $leaves {
  if {[$lower getOrient] ne "R0"} continue
  set low_box [$lower getBBox]
  foreach upper $leaves {
    set up_box [$upper getBBox]
    if {[$up_box yMin] != [$low_box yMax]} continue
    if {[$up_box xMin] >= [$low_box xMax] || [$up_box xMax] <= [$low_box xMin]} continue
    if {[$upper getName] ni $spread} {
      lappend spread [$upper getName]
    }
  }
}
puts "eco: clock leaf buffers on a VDD rail shared with another: [expr {[llength $spread] ? [join $spread { }] : {none}}]"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $spread} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name $spread {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set spot [eco_free_spot $block $inst {2 -2 4 -4 6 -6} 6000]
  if {$spot eq ""} {
    error "eco: no free place for $name within six rows and 6 um"
  }
  $inst setLocation {*}$spot
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $spread {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "eco: %s moved to (%.3f, %.3f) um" $name [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $touched} {
      lappend touched [$net getName]
    }
  }
  foreach layer {M1 M2} {
    foreach name [eco_nets_on_layer $block $layer [$box yMin] [$box yMax] $keep_clear [$box xMin] [$box xMax]] {
      if {$name ni $touched} {
        lappend touched $name
      }
    }
  }
}

puts "eco: [llength $touched] nets to route again in all"
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set fillers {}
foreach flavour $vt_flavours {
  set tag [dict get {LVT L RVT R SLVT SL} $flavour]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
eco_finish 6_eco $fillers
