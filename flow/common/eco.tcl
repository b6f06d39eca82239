# Steps that the IR ECOs of both levels share

# Signal nets with a wire or via on LAYER (or a cut layer next to it) that comes within CLEAR of the band
# from Y_LOW to Y_HIGH, or of the box X_LOW Y_LOW X_HIGH Y_HIGH where the X bounds are given
proc eco_nets_on_layer {block layer y_low y_high clear {x_low ""} {x_high ""}} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      set shape_layer [$shape getTechLayer]
      if {$shape_layer eq "NULL" || [$shape_layer getName] ne $layer} continue
      if {[$shape yMin] >= $y_high + $clear || [$shape yMax] <= $y_low - $clear} continue
      if {$x_low ne "" && ([$shape xMin] >= $x_high + $clear || [$shape xMax] <= $x_low - $clear)} continue
      lappend found [$net getName]
      break
    }
  }
  return $found
}

# Wires (not vias) of a supply net on one layer, over all of its special wiring
proc eco_supply_boxes {block net layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set boxes {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tech_layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Vias from a new vertical strap on M7 (CENTER, WIDTH) down to each M6 strap and up to each M8 strap of the
# same net that it crosses wholly inside REGION, with the vias that the grid uses at such crossings
proc eco_strap_vias {block wire net center width region} {
  set tech [ord::get_db_tech]
  set count 0
  foreach {layer via_name} {M6 via6_7_544_288_4_7_78_78 M8 via7_8_544_2000_26_7_78_78} {
    set via [$block findVia $via_name]
    if {$via eq "NULL"} {
      error "eco: the grid has no via $via_name"
    }
    foreach box [eco_supply_boxes $block $net $layer] {
      if {[$box xMin] > $center || [$box xMax] < $center} continue
      # The via array spans the crossing strap's width, so the crossing lies wholly on the new strap
      if {[$box yMin] < [lindex $region 1] || [$box yMax] > [lindex $region 3]} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbSBox_create $wire $via $center $y STRIPE
      incr count
    }
  }
  return $count
}

# The free place nearest to INST, ROWS rows away (an even count keeps the orientation) and at most MAX_DX
# from it, on the site grid. Fillers must be out.
proc eco_free_spot {block inst rows max_dx} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  foreach offset $rows {
    set row_y [expr {$y + $offset * $height}]
    set row ""
    foreach candidate [$block getRows] {
      if {[lindex [$candidate getOrigin] 1] == $row_y} {
        set row $candidate
      }
    }
    if {$row eq ""} continue
    set row_x [lindex [$row getOrigin] 0]
    set row_end [[$row getBBox] xMax]
    set taken {}
    foreach other [$block getInsts] {
      set box [$other getBBox]
      if {[$box yMin] >= $row_y + $height || [$box yMax] <= $row_y} continue
      if {[$box xMax] < $x - $max_dx - $width || [$box xMin] > $x + $max_dx + $width} continue
      lappend taken [list [$box xMin] [$box xMax]]
    }
    set best ""
    for {set shift 0} {$shift <= $max_dx} {incr shift $step} {
      foreach candidate_x [list [expr {$x + $shift}] [expr {$x - $shift}]] {
        set candidate_x [expr {$row_x + (($candidate_x - $row_x) / $step) * $step}]
        if {$candidate_x < $row_x || $candidate_x + $width > $row_end} continue
        set free 1
        foreach span $taken {
          if {[lindex $span 0] < $candidate_x + $width && [lindex $span 1] > $candidate_x} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $candidate_x $row_y]
        }
      }
    }
  }
  return ""
}

# Route the nets whose wires the ECO took away, check the router's work, fill the rows again where the ECO took
# the fillers out, and write the stage's database, DEF, netlist, parasitics and reports
proc eco_finish {stage {fillers {}}} {
  global report_dir platform_dir
  detailed_route -output_drc $report_dir/$stage.drc.rpt -droute_end_iter 64 -verbose 1
  detailed_route -check_only -output_drc $report_dir/$stage.check.rpt
  if {[file size $report_dir/$stage.check.rpt] != 0} {
    error "eco: the router's check reports violations in $report_dir/$stage.check.rpt"
  }
  if {[llength $fillers] > 0} {
    filler_placement $fillers
  }
  global_connect
  check_placement
  set faults [run_hook check_wiring]
  if {$faults ne "" && $faults > 0} {
    error "eco: $faults wiring faults"
  }

  write_db $::env(STAGE_OUTPUT)
  write_def [file rootname $::env(STAGE_OUTPUT)].def
  write_verilog -remove_cells [list TAPCELL* FILLER*] [file rootname $::env(STAGE_OUTPUT)].v

  extract_routed $platform_dir/rcx_patterns.rules
  write_spef [file rootname $::env(STAGE_OUTPUT)].spef
  stage_report $stage
}
