# Stand-alone constraints of one level and mode for chip integration, and their check. Run in sta.
# SDC_STEP=write: read the mode's SDC files on the final netlist and parasitics of one corner
# (SDC_WRITE_CORNERS), so that the port budgets resolve against this layout's clock tree at that corner, and
# write them out as plain SDC. No one register sits at the mean arrival at both corners, so each corner gets
# its own file.
# SDC_STEP=check: read the written SDC alone in a fresh session of one corner (SDC_CORNER) and hold its worst
# setup and hold slack to the sign-off run's (SDC_REPORT, report.json) within SDC_TOLERANCE_PS.

source flow/common/platform.tcl
set level $::env(SDC_LEVEL)
set step $::env(SDC_STEP)
set corners [expr {$step eq "write" ? $::env(SDC_WRITE_CORNERS) : [list $::env(SDC_CORNER)]}]

# Cells and macros of each corner
define_corners {*}$corners
foreach corner $corners {
  set macros [dict get {SS SDC_MACRO_SLOW_LIBS FF SDC_MACRO_FAST_LIBS} $corner]
  foreach lib [concat [cell_libs $corner] $::env($macros)] {
    read_liberty -corner $corner $lib
  }
}

# Final netlist and its parasitics
read_verilog $::env(SDC_NETLIST)
link_design $level
foreach corner $corners {
  read_spef -corner $corner $::env(SDC_SPEF_$corner)
}
set ::clock_tree_built 1

# The flops' own SE pins and the tiles' scan_en pins, which stand in for the scan_en port (below)
proc scan_enable_pins {} {
  concat [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"] \
    [get_pins -quiet */scan_en]
}

if {$step eq "write"} {
  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1 (see the check below), so with
  # shift mode's case on the scan_en port the port budgets would resolve against the mean arrival of the
  # ungated registers alone, and pick another reference register than sign-off's, up to 4.7 ps apart at the
  # top. While the mode's files are read, a case of 1 on the scan_en port goes to the SE pins instead; the
  # written file holds it on the port again.
  set scan_en_moved 0
  rename set_case_analysis sdc_port_case_analysis
  proc set_case_analysis {value objects} {
    set port [get_ports -quiet scan_en]
    if {$value eq "1" && $port ne "" && [llength $objects] == 1 && [lindex $objects 0] eq [lindex $port 0]} {
      set ::scan_en_moved 1
      return [sdc_port_case_analysis 1 [scan_enable_pins]]
    }
    sdc_port_case_analysis $value $objects
  }
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  rename set_case_analysis {}
  rename sdc_port_case_analysis set_case_analysis
  if {$scan_en_moved} {
    unset_case_analysis [scan_enable_pins]
    set_case_analysis 1 [get_ports scan_en]
    puts "note: scan_en held at the SE pins while the budgets were resolved, on the port in the file"
  }
  write_sdc -no_timestamp -digits 3 $::env(SDC_OUT)
  puts "wrote $::env(SDC_OUT)"
  exit 0
}

read_sdc $::env(SDC_OUT)

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so with shift mode's case
# analysis the gated flops would go untimed. We then hold the flops' own SE pins at 1 in place of the port,
# so every flop takes SI and each clock gate passes the clock as an ordinary gate.
set clocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && ![string match -nocase *inf* $arrival]} {
    incr clocked
  }
}
set total [llength [all_registers -edge_triggered -clock_pins]]
if {$clocked < $total && [get_ports -quiet scan_en] ne ""} {
  set scan_enables [scan_enable_pins]
  puts "note: $clocked of $total register clock pins have an arrival; scan_en held at the\
    [llength $scan_enables] flops' SE pins instead"
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
}

# Sign-off figures of this mode and corner, in ns
package require json
set report [open $::env(SDC_REPORT)]
set figures [dict get [json::json2dict [read $report]] figures]
close $report
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set failed 0
foreach {check delay} {setup max hold min} {
  set key ${check}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    puts "FAIL $level/$mode/$corner/$check: the sign-off report has no $key"
    incr failed
    continue
  }
  set signoff [expr {[dict get $figures $key] * 1000.0}]
  set slack [worst_slack -$delay]
  if {[info exists ::env(SDC_REPORT_PATHS)]} {
    report_checks -path_delay $delay -format full_clock_expanded -digits 1
  }
  if {![string is double -strict $slack]} {
    puts "FAIL $level/$mode/$corner/$check: no slack"
    incr failed
    continue
  }
  set gap [expr {$slack - $signoff}]
  set verdict [expr {abs($gap) <= $::env(SDC_TOLERANCE_PS) ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr failed
  }
  puts [format "%s %s/%s/%s/%s: %.1f ps with the hand-off SDC, %.1f ps at sign-off, %+.1f ps" \
    $verdict $level $mode $corner $check $slack $signoff $gap]
}
exit [expr {$failed > 0}]
