# cdeq_tile IR ECO on the routed database: a VDD strap and supply pin on M6 along the south core edge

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
foreach name $touched {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental

eco_finish 6_eco
