# Hold slack at FF by endpoint: estimates before detailed routing against the route stage's extraction

source $::env(FLOW_DIR)/common/setup.tcl

set out_dir $::env(HOLD_OUT_DIR)
file mkdir $out_dir
set block [ord::get_db_block]
set scenes {fast func shift_fast shift}

source $::env(FLOW_DIR)/cdeq_top/hold_kinds.tcl

# Worst hold path of each endpoint in one scene: slack, launch clock, data path and capture clock, in ps.
# An endpoint can end paths of both clocks, so the worst of its groups is kept.
proc hold_ends {scene} {
  set ends [dict create]
  set paths [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $paths {
    if {[$end check_role] ne "hold"} continue
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {[dict exists $ends $pin] && [lindex [dict get $ends $pin] 0] <= $slack} continue
    set launch [expr {[[[$end path] start_path] arrival] * 1e12}]
    set data [expr {[$end data_arrival_time] * 1e12 - $launch}]
    set capture [expr {[$end target_clk_arrival] * 1e12}]
    set rest [expr {([$end margin] - [$end check_crpr]) * 1e12}]
    dict set ends $pin [list $slack $launch $data $capture $rest]
  }
  if {[dict size $ends] == 0} {
    error "hold estimate: no hold endpoints in $scene"
  }
  return $ends
}

proc time_scenes {} {
  set timed [dict create]
  foreach {scene mode} $::scenes {
    dict set timed $mode [hold_ends $scene]
  }
  return $timed
}

# One TSV a stage and mode. Columns after the kind go in pairs, estimate then extraction.
proc write_stage {stage estimated extracted kinds} {
  foreach {scene mode} $::scenes {
    set file [open $::out_dir/${stage}_$mode.tsv w]
    puts $file [join {endpoint kind slack_est slack_ext launch_est launch_ext data_est data_ext \
      capture_est capture_ext check_est check_ext} \t]
    set est [dict get $estimated $mode]
    set ext [dict get $extracted $mode]
    set missing 0
    dict for {pin figures} $ext {
      if {![dict exists $est $pin]} {
        incr missing
        continue
      }
      set row [list $pin [kind_of $kinds $pin]]
      foreach value_est [dict get $est $pin] value_ext $figures {
        lappend row [format %.2f $value_est] [format %.2f $value_ext]
      }
      puts $file [join $row \t]
    }
    close $file
    puts "hold estimate: $stage $mode, [dict size $ext] extracted endpoints, $missing without an estimate"
    if {$missing > 0} {
      error "hold estimate: $missing endpoints of $mode have no hold path at $stage"
    }
  }
}

if {$::env(HOLD_PART) eq "hold_cells"} {
  # Hold cells of the ECO: cells that the routed database lacks, by the kinds of the endpoints they feed
  set kinds [endpoint_kinds]
  set names [open $::env(HOLD_ROUTE_CELLS)]
  set before [dict create]
  foreach name [split [read $names] \n] {
    dict set before $name 1
  }
  close $names
  set counts [dict create]
  set file [open $out_dir/hold_cells.tsv w]
  puts $file [join {cell master kinds} \t]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] || [string match FILLER* $master] || [string match TAPCELL* $master]} continue
    if {![regexp {^HB[1-4]xp67_} $master] && ![string match hold* $name]} continue
    set fed {}
    foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {
      if {[get_property $pin is_port]} {
        set kind rest
      } else {
        set kind [kind_of $kinds [get_full_name $pin]]
      }
      if {$kind ni $fed} {
        lappend fed $kind
      }
    }
    puts $file [join [list $name $master [join [lsort $fed] ,]] \t]
  }
  close $file
  exit
}

if {$::env(HOLD_PART) eq "clock_nets"} {
  # Clock nets of the route stage's own extraction, written alone, and the cells before the ECO. This runs
  # in a session of its own: estimates made after extraction rules have been read take their values from
  # the rules, which the flow's estimates before routing never see.
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [$net getName]
    }
  }
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef -nets [get_nets $clock_nets] $out_dir/clock_nets.spef
  puts "hold estimate: [llength $clock_nets] clock nets written to $out_dir/clock_nets.spef"

  set cells [open $out_dir/route_cells.txt w]
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
      puts $cells [$inst getName]
    }
  }
  close $cells
  exit
}

set kinds [endpoint_kinds]

# Extracted reference: the constraints are read again on the extracted clock arrivals, as the route stage
# reads them, and the parasitics after them
set route_spef $::env(HOLD_SPEF)
read_spef $route_spef
read_modes
read_spef $route_spef
set extracted [time_scenes]
puts [format "hold estimate: extracted worst hold %.2f ps (fast), %.2f ps (shift_fast)" \
  [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]

# Placement estimates, with the wire values of setup.tcl
estimate_parasitics -placement
read_modes
estimate_parasitics -placement
write_stage placement [time_scenes] $extracted $kinds

# Global-route estimates, on the route stage's layers
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_iterations 100
estimate_parasitics -global_routing
read_modes
estimate_parasitics -global_routing
write_stage global_route [time_scenes] $extracted $kinds

# Clock nets extracted from their detailed routes, signal nets on global routes. The router routes every
# net in detail even where global routing was limited to the clock nets, so the clock routes are those of
# the finished route.
set clock_spef $out_dir/clock_nets.spef
read_spef $clock_spef
read_modes
estimate_parasitics -global_routing
read_spef $clock_spef
write_stage clock_extracted [time_scenes] $extracted $kinds

# Both estimates again with the extraction rules read. The estimates above take the layer values of
# setRC.tcl, as the flow's do; with the rules file read they foretell the extraction instead. This must
# come last, because a session cannot drop the rules once read.
if {[run_hook estimate_from_rules $platform_dir/rcx_patterns.rules] ne "done"} {
  error "hold estimate: the layout tool gives no estimates from the extraction rules"
}
estimate_parasitics -placement
read_modes
estimate_parasitics -placement
write_stage placement_rules [time_scenes] $extracted $kinds

estimate_parasitics -global_routing
read_modes
estimate_parasitics -global_routing
write_stage global_route_rules [time_scenes] $extracted $kinds

# The extraction once more, which must give the reference again after the estimates
read_spef $route_spef
read_modes
read_spef $route_spef
set again [time_scenes]
set worst 0.0
foreach {scene mode} $scenes {
  dict for {pin figures} [dict get $extracted $mode] {
    set worst [expr {max($worst, abs([lindex $figures 0] - [lindex [dict get $again $mode $pin] 0]))}]
  }
}
puts [format "hold estimate: extraction timed again differs by %.3f ps at most" $worst]
if {$worst > 0.01} {
  error "hold estimate: the extraction does not time the same twice"
}
