# SDF of a routed tile at the typical corner from its extracted parasitics, for glitch_estimate.py, and the
# mean clock arrival at its registers. Run in sta with GLITCH_NETLIST, GLITCH_SPEF, GLITCH_SDC and GLITCH_SDF
# set.

source flow/common/platform.tcl
if {[catch {

  foreach lib [cell_libs TT] {
    read_liberty $lib
  }
  read_verilog $::env(GLITCH_NETLIST)
  link_design cdeq_tile
  read_spef $::env(GLITCH_SPEF)

  # The functional mode on the built tree
  set ::clock_tree_built 1
  read_sdc $::env(GLITCH_SDC)
  set_propagated_clock [all_clocks]

  # Typical values are the midpoint of the early and late delays
  write_sdf -include_typ -no_timestamp -no_version $::env(GLITCH_SDF)

  # The constraints' input delays count from the mean arrival at the registers. Its derates are sign-off
  # margins, which the SDF does not carry either, so they come off first.
  unset_timing_derate
  set registers [all_registers -clock_pins]
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  puts "CLOCK_ARRIVAL_PS [format %.3f [expr {$sum / [llength $registers]}]] registers [llength $registers]"

} message]} {
  puts "ERROR $message"
  exit 1
}
