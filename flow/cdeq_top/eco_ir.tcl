# cdeq_top ECO on the routed database: M7 straps between the grid's own over the spine, and hold on the
# routed wires

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/store.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]

# The spine lies between the two rows of tiles, and the first column's east edge is that of u_tile0
proc eco_spine_box {block} {
  set north [[$block findInst u_tile0] getBBox]
  set south [[$block findInst u_tile1] getBBox]
  list [$north xMin] [expr {[$south yMax] + 200}] [$north xMax] [expr {[$north yMin] - 200}]
}

proc eco_columns_east {block} {
  set east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cdeq_tile"} {
      set east [expr {max($east, [[$inst getBBox] xMax])}]
    }
  }
  return $east
}

# Region of the added straps: the spine from the west core edge to the east edge of the last tile column.
# The window's input and column registers sit there, with the root of the clock tree and the column output
# registers, and the map before the ECO puts the highest drop outside the tiles' feed points at the spine's
# west end and over the channels between the columns. The spine's M7 straps of each net stand 8 um apart.
set spine [eco_spine_box $block]
set region [list [[$block getCoreArea] xMin] [lindex $spine 1] [eco_columns_east $block] [lindex $spine 3]]

# The tiles' M7 straps reach out of each row of tiles into the spine, up to the M8 strap nearest its edge,
# and a new strap between two regular ones can fall beside one of them. The region starts 0.2 um past the
# farthest of these ends, so that no new strap or via meets them. Straps that end farther than 5 um into the
# spine are the spine's own.
set reach [expr {5 * $dbu}]
foreach net {VDD VSS} {
  foreach box [eco_supply_boxes $block $net M7] {
    if {[$box yMin] < [lindex $region 1] && [$box yMax] > [lindex $region 1] && [$box yMax] < [lindex $region 1] + $reach} {
      lset region 1 [expr {max([lindex $region 1], [$box yMax] + 200)}]
    }
    if {[$box yMax] > [lindex $region 3] && [$box yMin] < [lindex $region 3] && [$box yMin] > [lindex $region 3] - $reach} {
      lset region 3 [expr {min([lindex $region 3], [$box yMin] - 200)}]
    }
  }
}
puts [format "eco: region %.2f %.2f %.2f %.2f um" {*}[lmap value $region {expr {double($value) / $dbu}}]]

# Each new strap goes midway between two regular M7 straps of the two nets, takes the net of the strap 4 um
# to its west, and has the regular straps' width, vias and spacing.
set straps {}
foreach net {VDD VSS} {
  foreach box [eco_supply_boxes $block $net M7] {
    set overlap [expr {min([$box yMax], [lindex $region 3]) - max([$box yMin], [lindex $region 1])}]
    if {$overlap < ([lindex $region 3] - [lindex $region 1]) / 2} continue
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$center < [lindex $region 0] || $center > [lindex $region 2]} continue
    lappend straps [list $center $net [$box dx]]
  }
}
set straps [lsort -integer -index 0 $straps]
set added {}
foreach west [lrange $straps 0 end-1] east [lrange $straps 1 end] {
  set gap [expr {[lindex $east 0] - [lindex $west 0]}]
  if {$gap < 3 * [lindex $west 2]} continue
  set center [expr {([lindex $west 0] + [lindex $east 0]) / 2 / 2 * 2}]
  lappend added [list $center [lindex $west 1] [lindex $west 2]]
}
if {[llength $added] == 0} {
  error "eco: no room for an M7 strap in the region"
}

# Signal wires on M7 near the new straps are routed again around them
set keep_clear 160
set touched {}
foreach strap $added {
  lassign $strap center net width
  set half [expr {$width / 2}]
  foreach name [eco_nets_on_layer $block M7 [lindex $region 1] [lindex $region 3] $keep_clear \
      [expr {$center - $half}] [expr {$center + $half}]] {
    if {$name ni $touched} {
      lappend touched $name
    }
  }
}
puts "eco: [llength $added] straps, [llength $touched] nets to route again"

global_route -start_incremental
set vias 0
foreach strap $added {
  lassign $strap center net width
  set half [expr {$width / 2}]
  set wire [lindex [[$block findNet $net] getSWires] 0]
  odb::dbSBox_create $wire $m7 [expr {$center - $half}] [lindex $region 1] [expr {$center + $half}] \
    [lindex $region 3] STRIPE
  incr vias [eco_strap_vias $block $wire $net $center $width $region]
}
puts "eco: $vias via arrays to the M6 and M8 straps"

# Straps over the store where its level has them
set store_eco $::env(FLOW_DIR)/$::env(LEVEL)/eco_store.tcl
if {[file exists $store_eco]} {
  source $store_eco
  foreach name [store_supply_straps $block] {
    if {$name ni $touched} {
      lappend touched $name
    }
  }
}
foreach name $touched {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}

# Hold on the routed wires, repaired here alone: estimates of the clock arrivals before extraction padded the
# window ports' paths past their setup at 625 ps, and repair on the global routes left the first flop of a
# shift chain 8 ps short of hold at sign-off. Only the new buffers are placed, around cells that stay where
# they are.
read_spef [file rootname $::env(STAGE_INPUT)].spef
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
# The cells stand locked through the repair too, which may otherwise move a neighbour of a new buffer (one
# hold buffer moved by a site on the release 1.3 outline, which the frozen placement does not allow)
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
set before [llength [$block getInsts]]
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
repair_hold
puts "eco: [expr {[llength [$block getInsts]] - $before}] hold buffers on the routed wires"

# A hold delay cell drives no long wire. One on an SRAM data pin, 33 um from it, came to a 340 ps edge against
# the slow corner's 320 ps limit; a new hold cell whose output net spans over 20 um, counted between the pins
# themselves, or reaches a macro's pin, gets a BUFx4f beside it that drives the net.
set drivers 0
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    # The pin's own place: an SRAM's data pins lie up to 30 um from its origin
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  # A macro's pin counts as a long wire too: an HB1xp67 on an SRAM data pin 28 um from the SRAM's origin, but
  # under 20 um from the pin itself, came to 320.5 ps on the 1.6 GHz grade's first layout
  set on_macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_macro 1
    }
  }
  if {$span <= 20.0 && !$on_macro} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx4f$main_suffix -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_driver -net_name hold_driver
  incr drivers
}
puts "eco: $drivers hold cells with a long output wire get a driver"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

set fillers {}
foreach flavour $vt_flavours {
  set tag [dict get {LVT L RVT R SLVT SL} $flavour]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
eco_finish 6_eco $fillers
