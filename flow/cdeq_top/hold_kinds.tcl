# Kinds of a top's hold endpoints: window port registers, scan-in first flops, scan hops, store inputs and
# the rest

proc endpoint_kinds {} {
  set kinds [dict create]
  foreach pin [window_ends] {
    dict set kinds [get_full_name $pin] window
  }
  foreach pin [get_fanout -from [get_ports -quiet scan_in*] -endpoints_only] {
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "SI"} continue
    dict set kinds [get_full_name $pin] scan_in
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
    foreach pin [get_pins -quiet [$inst getName]/*] {
      if {[get_property $pin direction] eq "input"} {
        dict set kinds [get_full_name $pin] store
      }
    }
  }
  return $kinds
}

# Data pins of the window port registers, the first registers behind win_valid, win_i and win_q, as objects
proc window_ends {} {
  set pins {}
  foreach pin [get_fanout -from [get_ports -quiet {win_valid win_i* win_q*}] -endpoints_only] {
    if {![get_property $pin is_port]} { lappend pins $pin }
  }
  return $pins
}

# The window ports' buffers whose output wire spans more than LIMIT um (the box around the buffer and its
# loads, half its perimeter), which are not dont_touch
proc long_window_port_buffers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^win_(valid|i|q)} [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isDoNotTouch]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lassign [$inst getLocation] x_low y_low
      set x_high $x_low
      set y_high $y_low
      foreach load [[$output getNet] getITerms] {
        lassign [[$load getInst] getLocation] x y
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
      }
      if {double($x_high - $x_low + $y_high - $y_low) / $dbu > $limit} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Pins of the kinds left to the ECO, the store's inputs and the scan-in first flops, as objects: names of
# the derivative's macros hold brackets, which a pattern would read as a class
proc ends_left_to_eco {} {
  set pins {}
  foreach pin [get_fanout -from [get_ports -quiet scan_in*] -endpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "SI"} { lappend pins $pin }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] { lappend pins $pin }
  }
  return $pins
}

# Data pins of the registers, the store's macros aside, which timing counts among the registers
proc register_data_pins {} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {![string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
  }
  return $pins
}

# Input pins of the tiles
proc ends_of_tiles {} {
  get_pins -of_objects [get_cells -hierarchical -filter "ref_name == cdeq_tile"] -filter "direction == input"
}

proc kind_of {kinds pin} {
  if {[dict exists $kinds $pin]} {
    return [dict get $kinds $pin]
  }
  if {[string match */SI $pin]} {
    return scan_hop
  }
  return rest
}


# Endpoints short of MARGIN ps of hold in any scene, with their kinds: {pin kind}
proc hold_short_ends {kinds margin} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    dict set ends $pin [kind_of $kinds $pin]
  }
  return $ends
}

# The same endpoints with their worst hold slack as timed now: {pin {kind ps}}
proc hold_end_slacks {ends} {
  set slacks [dict create]
  dict for {pin kind} $ends {
    dict set slacks $pin [list $kind [get_property [get_pins $pin] slack_min]]
  }
  return $slacks
}

# A stage's repaired endpoints with their estimates, as hold_end_slacks gives them, to FILE, and back
proc write_hold_ends {ends file} {
  set table [open $file w]
  puts $table "endpoint\tkind\testimated_ps"
  dict for {pin figure} $ends {
    lassign $figure kind estimate
    puts $table [format "%s\t%s\t%.3f" $pin $kind $estimate]
  }
  close $table
}
proc read_hold_ends {file} {
  set table [open $file]
  set lines [split [string trim [read $table]] \n]
  close $table
  if {[lindex $lines 0] ne "endpoint\tkind\testimated_ps"} { error "hold ends: unexpected header in $file" }
  set ends [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
      error "hold ends: unparsed line in $file: $line"
    }
    dict set ends [lindex $fields 0] [lrange $fields 1 2]
  }
  return $ends
}

# The endpoints repaired on the estimates against their extracted hold slack: the table in FILE, and the
# share within 10 ps and the most optimistic estimate by kind and in all. STAGES is {stage ends ...}, each
# ends as hold_end_slacks gives them.
proc hold_estimate_report {stages file} {
  set table [open $file w]
  puts $table "endpoint\tkind\tstage\testimated_ps\textracted_ps\terror_ps"
  set errors [dict create]
  foreach {stage estimated} $stages {
    dict for {pin figure} $estimated {
      lassign $figure kind estimate
      set extracted [get_property [get_pins $pin] slack_min]
      set error [expr {$estimate - $extracted}]
      puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%+.1f" $pin $kind $stage $estimate $extracted $error]
      dict lappend errors "$stage $kind" $error
      dict lappend errors all $error
    }
  }
  close $table
  if {![dict size $errors]} {
    puts "hold estimate: no endpoint repaired before routing"
    return
  }
  foreach kind [lsort [dict keys $errors]] {
    set values [dict get $errors $kind]
    set within [llength [lmap value $values { if {abs($value) <= 10.0} { set value } else continue }]]
    puts [format "hold estimate, %s: %d endpoints repaired before routing, %.1f%% within 10 ps of extraction, most optimistic %+.1f ps" \
      $kind [llength $values] [expr {100.0 * $within / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}
