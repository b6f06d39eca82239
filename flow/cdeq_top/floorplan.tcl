# Floorplan of a top (cdeq_top, cdeq_top128): die from the tile's abstract, tiles and the coefficient
# store's macros, keep-out, rows, scan swap, taps, power grid and pins

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/store.tcl

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# Snap to a grid given in um, computed in database units so that steps stay exact
proc snap_up {value step} {
  set grid [dbu $step]
  um [expr {(([dbu $value] + $grid - 1) / $grid) * $grid}]
}
proc snap_down {value step} {
  set grid [dbu $step]
  um [expr {([dbu $value] / $grid) * $grid}]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  expr {$a / $x * $b}
}

# Tile
set tile_master [$db findMaster cdeq_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

set site_name asap7sc7p5t
foreach lib [$db getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} { set site $found }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Placement grid of a macro: the site, and the track pitch of every layer that carries its signal
# pins, so that mirrored copies keep their pins on the top's tracks.
proc macro_grid {master} {
  set x $::site_width
  set y $::row_height
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getDirection] eq "VERTICAL"} {
          set x [lcm $x [$layer getPitchX]]
        } else {
          set y [lcm $y [$layer getPitchY]]
        }
      }
    }
  }
  list [um $x] [um $y]
}
lassign [macro_grid $tile_master] tile_x_step tile_y_step

# Die
# Columns step by the tile plus a 10 um channel, rounded up to the tile's grid. The east strip holds
# the 60 um keep-out, a 10 um gap and the coefficient store above them.
set west_margin [snap_up 10.0 $tile_x_step]
set column_pitch [snap_up [expr {$tile_width + 10.0}] $tile_x_step]
set channel [expr {$column_pitch - $tile_width}]
if {$channel > 12.0} { error "channel of $channel um is over 12 um" }
set tiles_east [expr {$west_margin + 3 * $column_pitch + $tile_width}]
set die_width [snap_up [expr {$tiles_east + 70.0}] $tile_x_step]
set die_height [snap_up [expr {$die_width / 1.8}] $tile_y_step]

set south_row_y [snap_up 5.0 $tile_y_step]
set north_row_y [snap_down [expr {$die_height - 5.0 - $tile_height}] $tile_y_step]
set spine_low [expr {$south_row_y + $tile_height}]
set spine_high $north_row_y
set spine_height [expr {$spine_high - $spine_low}]

# The core stands four rows inside the die, so that rails and straps end short of the edge and only
# the M9 straps become supply pins
set core_margin [expr {4 * [um $row_height]}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site $site_name \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signals up to M7; M8 and M9 carry only the supply
set_routing_layers -signal M2-M7 -clock M2-M7

puts [format "die %.3f x %.3f um (%.3f:1), tile %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width / $die_height}] $tile_width $tile_height]
puts [format "west margin %.3f um, channels %.3f um, east strip %.3f um" $west_margin $channel \
  [expr {$die_width - $tiles_east}]]
puts [format "spine %.3f um from y %.3f to %.3f, margins %.3f south and %.3f north" $spine_height \
  $spine_low $spine_high $south_row_y [expr {$die_height - $north_row_y - $tile_height}]]

# Tiles
# Column c holds lane 2c in the north row (R0) and lane 2c+1 in the south row (MX), so that every
# tile's pin edge faces the spine.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_margin + $column * $column_pitch}]
  foreach {lane y orient} [list [expr {2 * $column}] $north_row_y R0 \
                                [expr {2 * $column + 1}] $south_row_y MX] {
    set inst [$block findInst u_tile$lane]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "cdeq_tile"} {
      error "no cdeq_tile instance u_tile$lane"
    }
    place_macro -macro_name u_tile$lane -location [list $x $y] -orientation $orient -exact
    puts [format "u_tile%d %s at (%.3f, %.3f)" $lane $orient $x $y]
  }
}

# Coefficient store in the north-east corner of the core
store_floorplan [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]

# Keep-out for the monitor
set keepout [list [expr {$die_width - 60.0}] 0 $die_width 60.0]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  create_obstruction -region $keepout -layer $layer
}

# Rows
# Rows stay only in the spine and the east strip. Each piece is cut back from the tiles (a halo for
# their pin access on the spine side), the store's macros and the keep-out, and pieces under 14 um go, since
# such rows get no taps. Channels and margins are narrower than that and lose their rows entirely.
set halo 2.16
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
                        [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
lappend blocked [list [expr {[lindex $keepout 0] - $halo}] 0 $die_width [expr {[lindex $keepout 3] + $halo}]]
lappend blocked [list 0 0 $die_width $south_row_y]
lappend blocked [list 0 [expr {$north_row_y + $tile_height}] [expr {$tiles_east + $halo}] $die_height]
lappend blocked [list 0 0 $west_margin $spine_low]
lappend blocked [list 0 $spine_high $west_margin $die_height]

proc trim_rows {blocked min_width} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y_low [$box yMin]
    set y_high [$box yMax]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach area $blocked {
      lassign [lmap value $area { dbu $value }] x1 y1 x2 y2
      if {$y2 <= $y_low || $y1 >= $y_high} continue
      set pieces {}
      foreach piece $free {
        lassign $piece left right
        if {$x1 > $left} { lappend pieces [list $left [expr {min($right, $x1)}]] }
        if {$x2 < $right} { lappend pieces [list [expr {max($left, $x2)}] $right] }
      }
      set free $pieces
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $free {
      lassign $piece left right
      set left [expr {(($left + $step - 1) / $step) * $step}]
      set sites [expr {($right - $left) / $step}]
      if {$sites * $step < [dbu $min_width]} continue
      odb::dbRow_create $block ${name}_$index $site $left $y_low $orient HORIZONTAL $sites $step
      incr index
    }
  }
}
trim_rows $blocked 14.0

# Scan flops
scan_replace_flops

# Taps and end caps, 20 um apart along a row as in the tile
tapcell -distance 20 -tapcell_master TAPCELL$main_suffix -endcap_master TAPCELL$main_suffix

# Power grid
source $::env(FLOW_DIR)/cdeq_top/pdn.tcl

# Pins
# Each group is spread evenly over its stretch of edge, in order, on free tracks: those with no supply
# strap within two pitches of the pin. A layer takes a pin at most every second track, and a group
# uses the fewest of its layers, in the order given, that hold it.
set pin_length 0.240

proc free_tracks {edge layer low high} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  set half [expr {[$tech_layer getWidth] / 2 + 2 * [$tech_layer getPitch]}]
  set reach [expr {[dbu $::pin_length] + [$tech_layer getSpacing]}]
  switch $edge {
    west  { set tracks [$grid getGridY]; set strip [list [$die xMin] [expr {[$die xMin] + $reach}]] }
    east  { set tracks [$grid getGridY]; set strip [list [expr {[$die xMax] - $reach}] [$die xMax]] }
    south { set tracks [$grid getGridX]; set strip [list [$die yMin] [expr {[$die yMin] + $reach}]] }
  }

  # Supply shapes on the layer that reach into the edge strip, as spans across the edge
  set taken {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tech_layer} continue
        if {$edge eq "south"} {
          if {[$box yMin] > [lindex $strip 1]} continue
          lappend taken [list [$box xMin] [$box xMax]]
        } else {
          if {[$box xMax] < [lindex $strip 0] || [$box xMin] > [lindex $strip 1]} continue
          lappend taken [list [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set free {}
  foreach track [lsort -integer -unique $tracks] {
    if {$track < [dbu $low] || $track > [dbu $high]} continue
    set clear 1
    foreach span $taken {
      if {$track + $half > [lindex $span 0] && $track - $half < [lindex $span 1]} { set clear 0; break }
    }
    if {$clear} { lappend free $track }
  }
  return $free
}

proc place_edge_pins {names edge layers low high} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set slots {}
  foreach layer $layers {
    set pitch [expr {$edge eq "south" ? [[$tech findLayer $layer] getPitchX] : [[$tech findLayer $layer] getPitchY]}]
    foreach track [free_tracks $edge $layer $low $high] { lappend slots [list $track $layer $pitch] }
    if {[llength $slots] >= 2 * [llength $names]} break
  }
  set slots [lsort -integer -index 0 $slots]

  # Each pin takes the first slot at or past its even share of the stretch, two tracks clear of the
  # last pin on the same layer
  set share [expr {double([dbu $high] - [dbu $low]) / [llength $names]}]
  set last_on {}
  set at 0
  set die [$block getDieArea]
  set length $::pin_length
  set index 0
  foreach name $names {
    set target [expr {[dbu $low] + int($index * $share)}]
    set chosen {}
    while {$at < [llength $slots]} {
      lassign [lindex $slots $at] track layer pitch
      incr at
      if {$track < $target} continue
      if {[dict exists $last_on $layer] && $track - [dict get $last_on $layer] < 2 * $pitch} continue
      set chosen $track
      break
    }
    if {$chosen eq ""} {
      error "[llength $names] pins do not fit on the $edge edge between $low and $high um on $layers"
    }
    dict set last_on $layer $track
    set width [um [[$tech findLayer $layer] getWidth]]
    set position [um $track]
    switch $edge {
      west  { set location [list [expr {[um [$die xMin]] + $length / 2}] $position]; set size [list $length $width] }
      east  { set location [list [expr {[um [$die xMax]] - $length / 2}] $position]; set size [list $length $width] }
      south { set location [list $position [expr {[um [$die yMin]] + $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# Window, west over the spine, in sample order from the south
set window [list win_valid]
for {set sample 0} {$sample < 23} {incr sample} {
  lappend window {*}[bits win_i [expr {8 * $sample}] [expr {8 * $sample + 7}]]
  lappend window {*}[bits win_q [expr {8 * $sample}] [expr {8 * $sample + 7}]]
}
place_edge_pins $window west {M4 M6} [expr {$spine_low + 1.0}] [expr {$spine_high - 1.0}]

# Samples out, east over the spine, in lane order from the south
set samples [list out_valid]
for {set lane 0} {$lane < 8} {incr lane} {
  lappend samples {*}[bits out_i [expr {10 * $lane}] [expr {10 * $lane + 9}]]
  lappend samples {*}[bits out_q [expr {10 * $lane}] [expr {10 * $lane + 9}]]
}
place_edge_pins $samples east {M4 M6} [expr {$spine_low + 1.0}] [expr {$spine_high - 1.0}]

# South edge
# Every south pin sits at the foot of a channel or of the gap beside the keep-out, so that its wire
# runs straight north to the spine. Columns 0 and 1 (tiles 0 to 3, chains 0 to 15) bring their chains
# down the channel between them, columns 2 and 3 (chains 16 to 31) down theirs, and clk takes the
# middle channel.
proc channel_span {index} {
  set left [expr {$::west_margin + $index * $::column_pitch + $::tile_width}]
  list [expr {$left + 0.5}] [expr {$left + $::channel - 0.5}]
}
proc chains {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} { lappend names "scan_in\[$chain\]" "scan_out\[$chain\]" }
  return $names
}
lassign [channel_span 0] low high
set middle [expr {($low + $high) / 2}]
place_edge_pins [chains 0 7] south M3 $low [expr {$middle - 0.25}]
place_edge_pins [chains 8 15] south M3 [expr {$middle + 0.25}] $high
lassign [channel_span 2] low high
set middle [expr {($low + $high) / 2}]
place_edge_pins [chains 16 23] south M3 $low [expr {$middle - 0.25}]
place_edge_pins [chains 24 31] south M3 [expr {$middle + 0.25}] $high

# clk at the middle channel's centre, with its own reset and the test controls beside it
lassign [channel_span 1] low high
set middle [expr {($low + $high) / 2}]
place_edge_pins {clk} south M3 [expr {$middle - 0.1}] [expr {$middle + 0.1}]
place_edge_pins [list rst_n scan_en {*}[chains 32 33]] south M3 $low [expr {$middle - 1.0}]
place_edge_pins [list test_mode {*}[chains 34 35]] south M3 [expr {$middle + 1.0}] $high

# Register port, its clock and reset, and its chain in the gap west of the keep-out
set register_port [list reg_clk reg_rst_n reg_req reg_write {*}[bits reg_addr 0 15] \
  {*}[bits reg_wdata 0 31] reg_ack {*}[bits reg_rdata 0 31] {*}[chains 36 36]]
place_edge_pins $register_port south M3 [expr {$tiles_east + 0.5}] [expr {[lindex $keepout 0] - 0.5}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins without a place: $unplaced" }

# Reports and database
report_design_area
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
