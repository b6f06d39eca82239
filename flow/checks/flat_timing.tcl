# Flat timing of a top with all eight tiles, from the sign-off's routed netlists and parasitics.
# Run in sta. Without FLAT_MODE and FLAT_CORNER set, it times every mode and corner, one child session
# each, and sums up.

set modes {func shift}
set corners {SS FF}
set tiles 8
set signoff_dir $::env(FLAT_SIGNOFF_DIR)
# Top of the tiles, cdeq_top or cdeq_top128
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "cdeq_top"}]
# The grade's runs are LEVEL and LEVEL-1600; the SDCs read the grade's clk period from CDEQ_CLK_PERIOD_PS
set run_suffix [expr {[info exists ::env(FLAT_RUN_SUFFIX)] ? $::env(FLAT_RUN_SUFFIX) : ""}]
set out_dir $::env(FLAT_OUT_DIR)
set script [info script]
file mkdir $out_dir
source flow/common/platform.tcl

# Late clk arrival at the top's registers and at the tiles' flops, and the count of flops that the clock
# does not reach. Macros and clock gates are left out.
proc clock_arrivals {} {
  set found [dict create top {} tile {} unclocked 0]
  foreach pin [all_registers -edge_triggered -rise_clock [get_clocks clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *ICG* [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
      dict incr found unclocked
      continue
    }
    dict lappend found [expr {[string match u_tile* [get_full_name $pin]] ? "tile" : "top"}] $arrival
  }
  foreach group {top tile} {
    if {[llength [dict get $found $group]] == 0} {
      error "no clock arrival at the $group registers"
    }
  }
  return $found
}

# Whether a driver pin reaches an input pin or a top-level port, across one level of hierarchy
proc drives_a_load {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 0
  }
  set nets [list $net]
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other is_hierarchical]} {
      set outer [get_nets -quiet -of_objects $other]
      if {$outer ni {"" NULL}} {
        lappend nets $outer
      }
    }
  }
  foreach net $nets {
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      return 1
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
        return 1
      }
    }
  }
  return 0
}

# One session: one mode at one corner
proc time_one {mode corner} {
  global signoff_dir out_dir tiles run_suffix top
  set report [open $out_dir/$mode.$corner.rpt w]
  set path_report $out_dir/$mode.$corner.paths.rpt
  file delete $path_report

  # Cells and the store's macro at this corner; the tile comes as its netlist, not as its view
  foreach lib [cell_libs $corner] {
    read_liberty $lib
  }
  read_liberty $::env(FLAT_RAM_LIB)

  foreach level [list cdeq_tile $top] {
    set netlist $signoff_dir/$level$run_suffix/layout/final.v
    if {![file readable $netlist]} {
      error "cannot read $netlist"
    }
    read_verilog $netlist
  }
  link_design $top

  # Parasitics of each tile copy without its port nets, then the top's, joined across every tile pin
  set joined $out_dir/spef/$corner
  foreach spef {tile_inner top_joined} {
    if {![file readable $joined/$spef.spef]} {
      error "cannot read $joined/$spef.spef"
    }
  }
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile$tile $joined/tile_inner.spef
  }
  read_spef $joined/top_joined.spef

  # Every driver of a net must be fully annotated. A driver pin that has no net (an unused output such as
  # a full adder's CON) is listed but drives nothing.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  puts $report $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the count of unannotated drivers"
  }
  set unconnected 0
  set listed 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {Found \d+ (partially )?unannotated drivers} $line -> part]} {
      set section [expr {$part eq "" ? "none" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "cannot find the unannotated driver $name"
    }
    incr listed
    if {$section eq "none" && ![drives_a_load $pin]} {
      incr unconnected
    }
  }
  if {$listed != $unannotated + $partial} {
    error "read $listed unannotated drivers of [expr {$unannotated + $partial}]"
  }

  # Port budgets follow the built tree, as at sign-off. Both tops have the base's constraints.
  set ::clock_tree_built 1
  foreach sdc [dict get {func {func.sdc func_mode.sdc} shift {shift.sdc}} $mode] {
    read_sdc constraints/cdeq_top/$sdc
  }
  set_propagated_clock [all_clocks]

  # OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so shift mode as written
  # leaves the gated flops untimed. We then free scan_en: every flop is timed on both D and SI, a superset
  # of shift mode's checks.
  set arrivals [clock_arrivals]
  set gated_off [dict get $arrivals unclocked]
  set scan_en_free 0
  if {$gated_off > 0 && $mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_en_free 1
    set arrivals [clock_arrivals]
  }
  puts $report "flops without a clk arrival as the constraints give it $gated_off, scan_en freed $scan_en_free"

  # Setup and hold over the whole design
  set figures [dict create mode $mode corner $corner]
  foreach {check delay} {setup max hold min} {
    dict set figures ${check}_wns [worst_slack -$delay]
    dict set figures ${check}_tns [total_negative_slack -$delay]
    report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $path_report
  }

  # Paths across a tile's edge, in either direction
  set patterns {}
  for {set tile 0} {$tile < $tiles} {incr tile} {
    lappend patterns u_tile$tile/*
  }
  set boundary [get_pins $patterns]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $check path crosses a tile's edge"
    }
    set worst [lindex $paths 0]
    dict set figures ${check}_boundary [get_property $worst slack]
    dict set figures ${check}_boundary_from [get_full_name [get_property $worst startpoint]]
    dict set figures ${check}_boundary_to [get_full_name [get_property $worst endpoint]]
    report_checks -through $boundary -path_delay $delay -group_path_count 5 -fields {slew cap fanout} \
      -digits 1 >> $path_report
  }

  dict set figures scan_en_free $scan_en_free
  dict with arrivals {
    foreach group {top tile} {
      set values [set $group]
      dict set figures ${group}_count [llength $values]
      dict set figures ${group}_min [tcl::mathfunc::min {*}$values]
      dict set figures ${group}_max [tcl::mathfunc::max {*}$values]
      dict set figures ${group}_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  dict set figures unclocked [dict get $arrivals unclocked]
  dict set figures gated_off $gated_off
  dict set figures unannotated $unannotated
  dict set figures unconnected $unconnected
  dict set figures partial $partial
  close $report
  puts "FIGURES $figures"
}

if {[info exists ::env(FLAT_MODE)]} {
  if {[catch {time_one $::env(FLAT_MODE) $::env(FLAT_CORNER)} message]} {
    puts "ERROR $message"
    exit 1
  }
  exit 0
}

# Verdicts and figures of one session, counted only once every figure has been read
proc report_session {mode corner figures seconds} {
  global passed failed
  set lines {}
  set good 0
  set bad 0
  dict with figures {
    foreach check {setup hold} {
      set wns [set ${check}_wns]
      set tns [set ${check}_tns]
      if {$wns >= 0} {
        set verdict pass
        incr good
      } else {
        set verdict FAIL
        incr bad
      }
      lappend lines [format "%s flat/%s/%s/%s: WNS %.1f ps, TNS %.1f ps" $verdict $mode $corner $check $wns $tns]
      lappend lines [format "  across a tile's edge: %.1f ps, %s -> %s" [set ${check}_boundary] \
        [set ${check}_boundary_from] [set ${check}_boundary_to]]
    }
    lappend lines [format "  clk arrival at top registers: %d, %.1f to %.1f ps, mean %.1f" \
      $top_count $top_min $top_max $top_mean]
    lappend lines [format "  clk arrival at tile flops: %d, %.1f to %.1f ps, mean %.1f; tile mean minus top mean %.1f ps" \
      $tile_count $tile_min $tile_max $tile_mean [expr {$tile_mean - $top_mean}]]
    if {$unclocked == 0} {
      set verdict pass
      incr good
    } else {
      set verdict FAIL
      incr bad
    }
    set freed [expr {$scan_en_free ? ", timed with scan_en free" : ""}]
    lappend lines "$verdict flat/$mode/$corner/clocked: $unclocked flops without a clk arrival ($gated_off as the constraints give it$freed)"
    set missing [expr {$unannotated - $unconnected + $partial}]
    if {$missing == 0} {
      set verdict pass
      incr good
    } else {
      set verdict FAIL
      incr bad
    }
    lappend lines "$verdict flat/$mode/$corner/annotated: $missing drivers of a net without full parasitics\
      ($unannotated without any, $unconnected of them driving no load; $partial partly); $seconds s"
  }
  puts [join $lines \n]
  incr passed $good
  incr failed $bad
}

# The parasitics of each corner, joined across the tile pins
foreach corner $corners {
  set joined $out_dir/spef/$corner
  file mkdir $joined
  if {[catch {exec python3 flow/checks/join_spef.py $signoff_dir/$top$run_suffix/parasitics/$corner.spef \
      $signoff_dir/cdeq_tile$run_suffix/parasitics/$corner.spef {u_tile[0-7]} $joined 2>@1} message]} {
    puts "FAIL flat/$corner/join: $message"
    exit 1
  }
  puts "$corner: $message"
}

# Every mode and corner at once, each in a session of its own with one thread
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    set env(FLAT_MODE) $mode
    set env(FLAT_CORNER) $corner
    set channel [open "|sta -no_init -no_splash -threads 1 -exit $script 2>@1" r]
    lappend sessions [list $mode $corner $channel [clock seconds]]
  }
}
unset env(FLAT_MODE) env(FLAT_CORNER)

set passed 0
set failed 0
foreach session $sessions {
  lassign $session mode corner channel start
  set text [read $channel]
  set status [catch {close $channel}]
  set seconds [expr {[clock seconds] - $start}]
  set log [open $out_dir/$mode.$corner.log w]
  puts -nonewline $log $text
  close $log
  if {$status || ![regexp -line {^FIGURES (.*)$} $text -> figures]} {
    set reason [expr {[regexp -line {^ERROR (.*)$} $text -> error] ? $error : "session ended without figures"}]
    puts "FAIL flat/$mode/$corner: $reason (see $out_dir/$mode.$corner.log)"
    incr failed 4
    continue
  }
  if {[catch {report_session $mode $corner $figures $seconds} message]} {
    puts "FAIL flat/$mode/$corner: cannot read its figures: $message"
    incr failed 4
  }
}
puts "flat timing: $passed passed, $failed failed"
exit [expr {$failed > 0}]
