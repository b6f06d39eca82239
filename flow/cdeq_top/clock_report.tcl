# Clock latency and skew of clk over the top's registers, the tiles' clock pins and the tiles' own flops, the
# port registers' offsets from the mean, and the store's macros against their registers. A tile's flops are its pin's arrival plus the insertion latency
# of its timing view (min and max_clock_tree_path at the pin's slew), which the top's own figures leave out.

# The rising insertion tables of the clk pin in one tile view: {min {slews values} max {slews values}}
proc tile_insertion_tables {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file

  set templates {}
  foreach {-> name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "clock report: no clk pin in $lib_file" }
  set tables {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path" $text $start]
    if {$at < 0} { error "clock report: no ${side}_clock_tree_path on clk in $lib_file" }
    if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "clock report: no rising ${side}_clock_tree_path table in $lib_file"
    }
    dict set tables $side [list [dict get $templates $template] [split $values ,]]
  }
  return $tables
}

# A table's value at one slew, linear between its points and held at its ends
proc table_at {table slew} {
  lassign $table slews values
  if {$slew <= [lindex $slews 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set high [lindex $slews $i]
    if {$slew <= $high} {
      set low [lindex $slews $i-1]
      set share [expr {double($slew - $low) / ($high - $low)}]
      return [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
    }
  }
  return [lindex $values end]
}

# Early and late rising arrival of a clock at a pin in one scene, in ps
proc rising_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock report: no rising $clock arrival at [get_full_name $pin] in $scene"
  }
  list $early $late
}

# Registers of a clock by instance name, with their latency midway between early and late; clock gates and
# macros are no sinks
proc register_latencies {clock scene} {
  set block [ord::get_db_block]
  set latencies {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set master [[$block findInst $name] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lassign [rising_arrival $pin $clock $scene] early late
    dict set latencies $name [expr {($early + $late) / 2.0}]
  }
  return $latencies
}

# Registers on the paths of ports that have an outside budget
proc port_register_names {inputs outputs} {
  set names {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  dict keys $names
}

# The store's macros must see clk within a window around the mean arrival at the registers that launch their
# inputs and capture their outputs, in ps at each corner (Kahoolawe-CDEQ specification, Clocks of the
# coefficient store). A late macro takes setup from the read path, and each of its inputs needs a ps of hold
# more for each ps that it is late. This is the general bound; a top's store script may narrow it.
set store_clock_window {slow {-100.0 40.0} fast {-100.0 40.0}}

# The coefficient store's macros, any block but the tiles
proc store_clock_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "cdeq_tile"} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc store_macro_label {name} {
  if {[regexp {([0-9])[^0-9]*$} $name -> index]} { return "macro$index" }
  return "macro"
}

# For each store macro in one scene: {name {clock pin latency, registers' mean, offset, registers}}
proc store_clock_offsets {scene} {
  set latencies [register_latencies clk $scene]
  set figures {}
  foreach macro [store_clock_macros] {
    set name [$macro getName]
    set inputs {}
    set outputs {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal]} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set registers {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      if {![get_property $pin is_port]} { dict set registers [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      if {![get_property $pin is_port]} { dict set registers [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    set values {}
    foreach register [dict keys $registers] {
      if {[dict exists $latencies $register]} { lappend values [dict get $latencies $register] }
    }
    if {![llength $values]} { error "clock report: no clk registers serve $name in $scene" }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [rising_arrival [get_pins $name/clk] clk $scene] early late
    set latency [expr {($early + $late) / 2.0}]
    lappend figures $name [list $latency $mean [expr {$latency - $mean}] [llength $values]]
  }
  return $figures
}

proc report_clock_tree {stage} {
  set report [open $::report_dir/$stage.clock_tree.rpt w]
  set figures {}
  set ::store_clock_over 0

  # Ports with an outside budget, by clock. Chains 32 to 35 end at output ports that carry a delay, so their
  # last flops count too.
  set ports [dict create \
    clk [list {win_valid win_i[*] win_q[*]} {out_valid out_i[*] out_q[*] scan_out[32] scan_out[33] scan_out[34] scan_out[35]}] \
    reg_clk [list {reg_req reg_write reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}]]
  foreach corner {slow fast} {
    # Top registers, and those on port paths against the mean
    dict for {clock groups} $ports {
      set latencies [register_latencies $clock $corner]
      set values [dict values $latencies]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $report [format "%s %s: %d top registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $corner $clock [llength $values] $low $high $mean [expr {$high - $low}]]
      set worst 0.0
      set worst_name ""
      set port_names [port_register_names {*}$groups]
      foreach name $port_names {
        if {![dict exists $latencies $name]} continue
        set offset [expr {abs([dict get $latencies $name] - $mean)}]
        if {$offset > $worst} {
          set worst $offset
          set worst_name $name
        }
      }
      puts $report [format "%s %s: %d port registers, at most %.1f ps from the mean (%s)" \
        $corner $clock [llength $port_names] $worst $worst_name]
      lappend figures ${clock}_latency_${corner}_ps [format %.1f $mean] \
        ${clock}_skew_${corner}_ps [format %.1f [expr {$high - $low}]] \
        ${clock}_port_offset_${corner}_ps [format %.1f $worst]
      if {$clock eq "clk"} {
        set clk_low $low
        set clk_high $high
        set clk_mean $mean
      }
    }

    # The store's macros against the registers that launch their inputs and capture their outputs
    foreach scene [list $corner shift_$corner] {
      foreach {name figure} [store_clock_offsets $scene] {
        lassign $figure latency mean offset registers
        lassign [dict get $::store_clock_window $corner] early late
        set verdict [expr {$offset < $early || $offset > $late ? "over" : "within"}]
        puts $report [format "%s clk: %s clock pin %.1f ps, %+.1f ps from the mean of its %d registers, %s %+.0f to %+.0f ps" \
          $scene $name $latency $offset $registers $verdict $early $late]
        if {$verdict eq "over"} {
          incr ::store_clock_over
        }
        if {$scene eq $corner} {
          lappend figures store_clock_offset_${corner}_[store_macro_label $name]_ps [format %.1f $offset]
        }
      }
    }

    # Tiles: pin arrival, view latency at the pin's slew, and their flops' span
    set view [lsearch -inline [macro_views ${corner}_libs] *cdeq_tile_${corner}.lib]
    if {$view eq ""} { error "clock report: no $corner view of cdeq_tile" }
    set tables [tile_insertion_tables $view]
    set pins {}
    set flops_low {}
    set flops_high {}
    for {set lane 0} {$lane < 8} {incr lane} {
      set pin [get_pins u_tile$lane/clk]
      lassign [rising_arrival $pin clk $corner] early late
      with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
      if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> slew_low slew_high]} {
        error "clock report: no slew at u_tile$lane/clk in $corner"
      }
      set inside_min [table_at [dict get $tables min] $slew_low]
      set inside_max [table_at [dict get $tables max] $slew_high]
      lappend pins [expr {($early + $late) / 2.0}]
      lappend flops_low [expr {$early + $inside_min}]
      lappend flops_high [expr {$late + $inside_max}]
      puts $report [format "%s clk: u_tile%d pin %.1f ps (slew %.1f ps), inside %.1f to %.1f ps, flops %.1f to %.1f ps" \
        $corner $lane [lindex $pins end] $slew_high $inside_min $inside_max [lindex $flops_low end] \
        [lindex $flops_high end]]
    }
    set pin_low [tcl::mathfunc::min {*}$pins]
    set pin_high [tcl::mathfunc::max {*}$pins]
    set flop_low [tcl::mathfunc::min {*}$flops_low]
    set flop_high [tcl::mathfunc::max {*}$flops_high]
    set all_low [expr {min($clk_low, $flop_low)}]
    set all_high [expr {max($clk_high, $flop_high)}]
    puts $report [format "%s clk: tile pins %.1f to %.1f ps, skew %.1f ps" $corner $pin_low $pin_high \
      [expr {$pin_high - $pin_low}]]
    puts $report [format "%s clk: tile flops %.1f to %.1f ps, skew %.1f ps" $corner $flop_low $flop_high \
      [expr {$flop_high - $flop_low}]]
    puts $report [format "%s clk: top registers and tile flops %.1f to %.1f ps, skew %.1f ps" $corner \
      $all_low $all_high [expr {$all_high - $all_low}]]
    puts $report ""
    lappend figures tile_pin_latency_${corner}_ps [format %.1f [expr {($pin_low + $pin_high) / 2}]] \
      tile_pin_skew_${corner}_ps [format %.1f [expr {$pin_high - $pin_low}]] \
      tile_flop_latency_${corner}_ps [format %.1f [expr {($flop_low + $flop_high) / 2}]] \
      tile_flop_skew_${corner}_ps [format %.1f [expr {$flop_high - $flop_low}]] \
      clk_skew_with_tiles_${corner}_ps [format %.1f [expr {$all_high - $all_low}]]
  }

  # The timer's own figures with the views' latency, for comparison
  foreach corner {slow fast} {
    with_output_to_variable text {report_clock_latency -clocks clk -scenes $corner -include_internal_latency}
    puts $report $text
  }
  lappend figures store_clock_over $::store_clock_over
  close $report

  set summary [open $::report_dir/$stage.summary a]
  foreach {name value} $figures {
    puts $summary "$name $value"
  }
  close $summary
  puts "$stage: [join $figures {, }]"
}
