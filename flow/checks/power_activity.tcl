# Power of a routed level at the typical corner from one window's activity, for power_compare.py and
# glitch_estimate.py. Run in sta with POWER_DESIGN, POWER_NETLISTS, POWER_SPEF, POWER_SDC, POWER_VCD and
# POWER_SCOPE set; for the top also POWER_TILE_SPEF and POWER_RAM_LIB, and the tiles are read as their
# netlists. POWER_INSTANCES names a table of each instance's power to write beside the totals.

source flow/common/platform.tcl
if {[catch {

  foreach lib [cell_libs TT] {
    read_liberty $lib
  }
  if {[info exists ::env(POWER_RAM_LIB)]} {
    read_liberty $::env(POWER_RAM_LIB)
  }
  foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(POWER_DESIGN)

  # Each tile copy's parasitics, then the level's own
  if {[info exists ::env(POWER_TILE_SPEF)]} {
    foreach tile [get_cells u_tile*] {
      read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
    }
  }
  read_spef $::env(POWER_SPEF)

  # Loads, drivers and the clock as the functional mode sets them, on the built tree
  set ::clock_tree_built 1
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]

  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
  report_activity_annotation
  report_power -digits 6

  # Totals in watts: internal, switching, leakage, total
  set totals [sta::design_power [sta::cmd_scene]]
  puts "POWER [lrange $totals 0 3]"

  # Per instance, in the columns of sign-off's table that power_units.py reads
  if {[info exists ::env(POWER_INSTANCES)]} {
    set table [open $::env(POWER_INSTANCES) w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [get_cells *] {
      set power [sta::instance_power $inst [sta::cmd_scene]]
      puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[lrange $power 0 3]] "\t"]
    }
    close $table
  }

} message]} {
  puts "ERROR $message"
  exit 1
}
