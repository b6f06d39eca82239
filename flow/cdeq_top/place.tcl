# Placement of a top (cdeq_top, cdeq_top128): spine registers by their columns, control logic in the pocket
# by the coefficient store, the top's scan chains, port buffers, timing-driven placement, repair and legal
# placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/store.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }

# Floorplan as placed: tiles by lane, the spine between the rows, the store's macros and their bounding box
set spine_low 0.0
set spine_high [um [[$block getDieArea] yMax]]
set tiles_east 0.0
for {set lane 0} {$lane < 8} {incr lane} {
  set box [[$block findInst u_tile$lane] getBBox]
  if {$lane % 2} {
    set spine_low [expr {max($spine_low, [um [$box yMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [um [$box yMin]])}]
  }
  set tiles_east [expr {max($tiles_east, [um [$box xMax]])}]
}
set store_box {}
foreach inst [store_macros] {
  set box [$inst getBBox]
  if {![llength $store_box]} {
    set store_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $store_box x1 y1 x2 y2
  set store_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
lassign [lmap value $store_box { um $value }] store_west store_south store_east store_north

# Register groups by what they connect to: the registers reached from a set of nets through at most a
# few gates, forwards to their data inputs or backwards to their outputs. Clock pins and clock gates
# end the search, so that a gated clock does not pull in every register behind its gate.
proc is_register {inst} {
  regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
}
proc registers_from {nets direction} {
  set found {}
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inward [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$inward || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $seen $inst] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        dict set seen $inst 1
        if {[is_register $inst]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
          set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$onward} { lappend next $other_net }
        }
      }
    }
    set nets $next
  }
  return $found
}
proc port_nets {patterns} {
  set nets {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
  }
  return $nets
}
proc tile_nets {lanes patterns} {
  set nets {}
  foreach lane $lanes {
    foreach iterm [[$::block findInst u_tile$lane] getITerms] {
      foreach pattern $patterns {
        if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }
  }
  return $nets
}

# Each region is a strip of the spine's rows, or the pocket. A strip is sized to hold its group at about
# a third of the rows' area, since the port buffers of the window and samples out land beside their
# registers.
set fill 0.35
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set band_low $spine_high
set band_high $spine_low
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $spine_low && [um [$box yMax]] <= $spine_high} {
    set band_low [expr {min($band_low, [um [$box yMin]])}]
    set band_high [expr {max($band_high, [um [$box yMax]])}]
  }
}
proc group_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
proc strip_width {insts} {
  expr {max(4.0, [group_area $insts] / ($::fill * ($::band_high - $::band_low)))}
}

set placed {}
proc make_region {name insts boxes} {
  set members {}
  foreach inst $insts {
    if {![dict exists $::placed $inst]} { lappend members $inst }
  }
  set insts $members
  if {![llength $insts]} { error "place: the region $name finds no registers" }
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {int(round($value * $::dbu))} }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  foreach inst $insts {
    $region addInst $inst
    dict set ::placed $inst 1
  }
  puts [format "place: region %s holds %d registers, %.1f um2" $name [llength $insts] [group_area $insts]]
}

# Window input register at the west edge
set window [registers_from [port_nets {win_valid win_i* win_q*}] forward]
make_region window_input $window [list [list $core_west $spine_low [expr {$core_west + [strip_width $window]}] $spine_high]]

# Output port register at the east edge
set outputs [registers_from [port_nets {out_valid out_i* out_q*}] backward]
make_region output_port $outputs [list [list [expr {$core_east - [strip_width $outputs]}] $spine_low $core_east $spine_high]]

# Column registers (samples and coefficients) under their two tiles, and each column output register
# halfway from its tiles' east end to the east edge
for {set column 0} {$column < 4} {incr column} {
  set lanes [list [expr {2 * $column}] [expr {2 * $column + 1}]]
  set box [[$block findInst u_tile[lindex $lanes 0]] getBBox]
  set column_registers [registers_from [tile_nets $lanes {in_* coef_*}] backward]
  make_region column_$column $column_registers [list [list [um [$box xMin]] $spine_low [um [$box xMax]] $spine_high]]

  set column_outputs [registers_from [tile_nets $lanes {out_*}] forward]
  set middle [expr {([um [$box xMax]] + $core_east) / 2}]
  set half [expr {[strip_width $column_outputs] / 2}]
  make_region column_output_$column $column_outputs \
    [list [list [expr {$middle - $half}] $spine_low [expr {min($core_east, $middle + $half)}] $spine_high]]
}

# Loader, command engine, BIST, register port and its reset synchronizer, and the store's own clock gates,
# in the pocket west of the store and the band south of it to the spine. Synthesis keeps the unit in a
# register's name, so they are found by it.
set control {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(loader|engine|bist|reg_port|reg_reset_sync)[./]} [$inst getName]]
      && [is_register $inst]} {
    lappend control $inst
  } elseif {[regexp {^u_coef_ram[./]} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend control $inst
  }
}
make_region control $control [list \
  [list $tiles_east $spine_high $core_east $store_south] \
  [list $tiles_east $store_south $store_west [um [$core yMax]]]]

# Placement density well above the top's own utilization, which the wide spine keeps low, so that each
# group stays close to its pins
set density 0.6

# First placement, which only orders the chains
global_placement -density $density

# Spare cells: clusters on a 60 um grid over the core where rows are free of tiles and the SRAM (the spine and
# the pocket), with flops on clk, and a cluster of twice the size at the register port (flops on reg_clk), the
# command engine, the loader and the BIST (flops on clk). Their flops join the chains below, by clock.
# An anchor that falls on a tile or the SRAM gets no cluster: its room lies only at the edge of its reach,
# where the pocket's own large clusters already stand. On the release 1.3 outline two such anchors, on
# u_tile6 and on the SRAM, put 332 spares into 16,505 routed cells (2.01%).
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set clusters {}
set k 0
foreach {x y} [spare_grid 60.0 60.0] {
  set on_macro 0
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set on_macro 1 }
  }
  if {$on_macro} {
    puts [format "place: no spare cluster at (%.2f, %.2f), which lies on a macro" $x $y]
    continue
  }
  lappend clusters g[incr k] $x $y 1 {clk clk}
}
foreach {name pattern clock} {
  reg    {^u_reg_port[.]}  reg_clk
  engine {^u_engine[.]}    clk
  loader {^u_loader[.]}    clk
  bist   {^u_bist[.]}      clk
} {
  lassign [spare_centre $pattern] x y
  lappend clusters $name $x $y 2 [lrepeat 4 $clock]
}
spare_insert $clusters $report_dir/spares.txt

# Top chains: four on clk, scan_in[35:32] to scan_out[35:32], and one on reg_clk, scan_in[36] to
# scan_out[36]
scan_stitch_chains {clk {32 33 34 35} reg_clk {36}} $report_dir/scan_chains.txt

# Port buffers first, so that placement puts them in rows; the south pins have none nearby
buffer_ports

# Placement for timing, from the start, with the chains and port buffers in
global_placement -timing_driven -density $density

# Clock gates at the centre of the registers that they gate, once placement for timing has put them near
# their enables: there they stood in the gaps between the regions, up to 167 um from their registers. The
# tree builder taps a gate where it stands, so the tree ran out to the gate and back: in release 1.8's
# derivative the branch to the control region's leaves ran east to x = 281 um, back west to a column's output
# gate at x = 219 um and east again, and those leaves, 332 ps late at the clock stage, set the balance's
# target for every other group. A gate stays free of the region, and legal placement puts it in the nearest
# free rows beside it.
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend found $inst
        }
      }
    }
    set nets $next
  }
  return $found
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getRegion] ne "NULL"} continue
  set registers [gated_registers $inst]
  set regions {}
  set xs {}
  set ys {}
  foreach register $registers {
    set region [$register getRegion]
    dict set regions [expr {$region eq "NULL" ? "none" : [$region getName]}] 1
    lassign [$register getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[dict size $regions] != 1 || [dict exists $regions none]} continue
  lassign [$inst getLocation] x0 y0
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  puts [format "place: %s from %.1f um to its %d registers' centre in %s" [$inst getName] \
    [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}] [llength $registers] [lindex [dict keys $regions] 0]]
}

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement, with the store's clock gates beside their macros' clock pins
detailed_placement
improve_placement
store_gates_to_pins
check_placement

# Reports and database, with the placed utilization of the control pocket and band: the cells that stand in
# the control region's boxes against the rows there
estimate_parasitics -placement
stage_report 3_place
set pocket_rows 0.0
set pocket_cells 0.0
foreach box [[$block findRegion control] getBoundaries] {
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
    set height [expr {min([$row_box yMax], [$box yMax]) - max([$row_box yMin], [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set pocket_rows [expr {$pocket_rows + double($width) * $height}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set pocket_cells [expr {$pocket_cells + double([$cell dx]) * [$cell dy]}]
    }
  }
}
set summary [open $report_dir/3_place.summary a]
puts $summary [format "pocket_utilization_pct %.1f" [expr {100.0 * $pocket_cells / $pocket_rows}]]
puts $summary [format "pocket_rows_um2 %.1f" [expr {$pocket_rows / ($dbu * $dbu)}]]
close $summary
puts [format "place: control pocket and band %.1f%% placed, %.1f um2 of rows" \
  [expr {100.0 * $pocket_cells / $pocket_rows}] [expr {$pocket_rows / ($dbu * $dbu)}]]
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
