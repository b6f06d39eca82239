# cdeq_tile floorplan: die, rows and tracks, scan swap, taps, power grid and the pins on the south edge

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

# Die. The outline is sized around the netlist of the power respin's RTL freeze, counted with its scan
# twins (2,251.1 um2), at 68% starting utilization: 1066 sites by 213 rows, 57.564 by 57.510 um, a near
# square, inside a margin of 1.08 um (four rows, thirty M1 tracks), which keeps rows and tracks in step with
# the die's corner. The top steps its columns by this outline, so it stays fixed while the netlist changes,
# and the fill of the core is reported instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set margin 1.08
set sites 1066
set rows 213

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_twin $master] ne "NULL"} {
    set master [scan_twin $master]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: %.1f um2 of cells, %.1f%% of the core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}] $core_width $core_height \
  $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signals up to M6, with M1 left to the cells' pins and rails
set_routing_layers -signal M2-M6

# Scan flops
scan_replace_flops

# Taps and end caps. At 20 um between the taps of a row, in a checkerboard, every cell lies well within
# the kit's 30 um of a tap on both of its wells.
tapcell -distance 20 \
  -tapcell_master TAPCELL$main_suffix \
  -endcap_master TAPCELL$main_suffix

# Power grid
source $::env(FLOW_DIR)/$::env(LEVEL)/pdn.tcl

# Pins, all on M5 along the south edge that faces the spine. From west to east they are samples 0 to 7, the
# coefficient bus, then clock, reset, valid and scan in the middle, samples 8 to 15, and the outputs at the
# east end towards the column output register. Each sample keeps its I and Q bytes together, since one
# multiplier reads both.
proc port_bits {name} {
  lsort -dictionary [lmap port [get_ports $name] {get_name $port}]
}

proc sample_pins {first last} {
  set pins {}
  for {set m $first} {$m <= $last} {incr m} {
    foreach part {in_i in_q} {
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend pins "$part\[[expr {8 * $m + $bit}]\]"
      }
    }
  }
  return $pins
}

set coefficient_pins [concat coef_write coef_swap [port_bits coef_beat*] [port_bits coef_data*]]
set control_pins {}
foreach k {0 1} {
  lappend control_pins "scan_in\[$k\]" "scan_out\[$k\]"
}
lappend control_pins rst_n in_valid clk scan_en
foreach k {2 3} {
  lappend control_pins "scan_in\[$k\]" "scan_out\[$k\]"
}
set output_pins [concat out_valid [port_bits out_i*] [port_bits out_q*]]
set pin_groups [list [sample_pins 0 7] $coefficient_pins $control_pins [sample_pins 8 15] $output_pins]

# Every signal port in exactly one group
set planned [lsort [concat {*}$pin_groups]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
if {$planned ne $ports} {
  error "floorplan: the pin plan has [llength $planned] ports and the tile [llength $ports]"
}

# Free M5 tracks along the edge, clear of the M5 straps that start at the core's edge, so that no pin's wire
# runs into a strap
set track_pitch 0.048
set track_offset 0.012
set clearance 0.1
set corner_gap 2.0
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend straps [expr {double([$wire xMin]) / $dbu - $clearance}] \
          [expr {double([$wire xMax]) / $dbu + $clearance}]
      }
    }
  }
}
set tracks {}
for {set x $track_offset} {$x < $die_width - $corner_gap} {set x [expr {$x + $track_pitch}]} {
  if {$x < $corner_gap} continue
  set free 1
  foreach {low high} $straps {
    if {$x > $low && $x < $high} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

# Each group gets a run of the free tracks in proportion to its pins, less a gap of eight tracks to the next
# group, and spreads its pins evenly over that run in the planned order
set gap 8
set share [expr {double([llength $tracks] - $gap * ([llength $pin_groups] - 1)) / [llength $planned]}]
set first 0
foreach pins $pin_groups {
  set count [llength $pins]
  set run [expr {int($count * $share)}]
  for {set k 0} {$k < $count} {incr k} {
    set x [lindex $tracks [expr {$first + int(($k + 0.5) * $run / $count)}]]
    place_pin -pin_name [lindex $pins $k] -layer M5 -location [list $x 0] -force_to_die_boundary
  }
  set first [expr {$first + $run + $gap}]
}

# Pin places, for the top's spine
set pin_file [open $report_dir/2_floorplan_pins.txt w]
foreach pins $pin_groups {
  foreach pin $pins {
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    puts $pin_file [format "%-14s %8.3f" $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  }
}
close $pin_file

# Reports and database
report_design_area
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
