# Worst setup paths of one level in the functional mode at SS, one path an endpoint, from a sign-off run's
# routed netlist and parasitics, with what each path is made of. Run in sta with STAGE_LEVEL (cdeq_tile,
# cdeq_top or cdeq_top128), STAGE_SIGNOFF_DIR (the run's folder), STAGE_PATHS (how many), STAGE_OUT (a TSV
# file) and CDEQ_CLK_PERIOD_PS (the grade to time at) set; a top also needs STAGE_MACRO_LIBS, its store
# macro's and the tile's slow Liberty, and STAGE_SDC_DIR where its constraints are not under its own name.
# flow/checks/stage_paths.py sorts the rows by pipeline stage.

set level $::env(STAGE_LEVEL)
set run $::env(STAGE_SIGNOFF_DIR)
source flow/common/platform.tcl

foreach lib [cell_libs SS] {
  read_liberty $lib
}
if {[info exists ::env(STAGE_MACRO_LIBS)]} {
  foreach lib $::env(STAGE_MACRO_LIBS) {
    read_liberty $lib
  }
}
foreach file [list $run/layout/final.v $run/parasitics/SS.spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
read_verilog $run/layout/final.v
link_design $level
read_spef $run/parasitics/SS.spef

set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(STAGE_SDC_DIR)] ? $::env(STAGE_SDC_DIR) : "constraints/$level"}]
foreach sdc {func.sdc func_mode.sdc} {
  read_sdc $sdc_dir/$sdc
}
set_propagated_clock [all_clocks]

# Clock arrival at a register's clock pin, or 0 at a port
proc clock_arrival {name} {
  if {[llength [get_ports -quiet $name]]} {
    return 0.0
  }
  set pin [get_pins $name]
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach clock_pin [concat [get_pins -quiet $cell/CLK] [get_pins -quiet $cell/clk]] {
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      return $arrival
    }
  }
  return 0.0
}

# Times as the Tcl commands give them, in the Liberty's unit (ps for this kit)
set scale 1.0
set out [open $::env(STAGE_OUT) w]
puts $out [join {startpoint endpoint slack_ps arrival_ps cells cell_ps wire_ps max_fanout slvt_cells launch_ps capture_ps} \t]
set paths [find_timing_paths -path_delay max -group_path_count $::env(STAGE_PATHS) -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "no setup path"
}
set rows {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set fanout 0
  set slvt 0
  set last_arrival ""
  set last_is_output 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$last_arrival ne ""} {
      set step [expr {$arrival - $last_arrival}]
      # A step into an input pin is wire; a step into an output pin is the cell's
      if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
        set wire_delay [expr {$wire_delay + $step}]
      } else {
        set cell_delay [expr {$cell_delay + $step}]
      }
    }
    set last_arrival $arrival
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr cells
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match *_SL $ref]} {
        incr slvt
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {$loads > $fanout} {
          set fanout $loads
        }
      }
    }
  }
  lappend rows [list [get_full_name $start] [get_full_name $end] \
    [format %.1f [expr {[get_property $path slack] * $scale}]] \
    [format %.1f [expr {$last_arrival * $scale}]] \
    $cells [format %.1f [expr {$cell_delay * $scale}]] [format %.1f [expr {$wire_delay * $scale}]] $fanout $slvt]
}

# Clock arrivals last: a query of an arrival may update the timing, which frees the paths found above
foreach row $rows {
  lassign $row start end
  lappend row [format %.1f [expr {[clock_arrival $start] * $scale}]] \
    [format %.1f [expr {[clock_arrival $end] * $scale}]]
  puts $out [join $row \t]
}
close $out
puts "wrote [llength $paths] paths to $::env(STAGE_OUT)"
