# cdeq_top register port revision 1 as a metal-only ECO on the base's final database (Kahoolawe-CDEQ
# specification, Spare cells and metal-only changes).
#
# The patch (REV1_PATCH, written by flow/cdeq_top/rev1_patch.py) names the gates of the spare mix that build
# SWAP_DONE and the two changed read-data bits, and the base's nets that they read. Each gate takes the free
# spare of its cell nearest to the register port's registers, each term the net of its candidates whose
# driver is nearest to that spare, and the register the nearest free spare flop on reg_clk, which already
# stands on the reg_clk tree and on a scan chain and keeps its name, its clock and its chain. Nothing is
# added, removed, moved or resized: the spares' inputs leave their tie nets, their outputs get nets, and the
# nets whose pins changed are routed again. Fillers stay as they are.

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(REV1_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of the register port's registers, which the spares are chosen near
set sx 0.0
set sy 0.0
set n 0
foreach inst [$block getInsts] {
  if {[string match {u_reg_port.*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr n
  }
}
if {!$n} { error "eco: no register port registers" }
set port_x [expr {$sx / $n}]
set port_y [expr {$sy / $n}]
puts [format "eco: register port registers centred at (%.2f, %.2f) um" [expr {$port_x / $dbu}] [expr {$port_y / $dbu}]]

# A spare is free while every input sits on a spare tie net (spare_*_low) and no output has a net
proc rev1_is_spare_tie {net} {
  expr {$net ne "NULL" && [string match spare_*_low [$net getName]]}
}
proc rev1_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![rev1_is_spare_tie [$iterm getNet]]} { return 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}
proc rev1_distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

# Reach: a spare counts only within one pitch of the top's regular clusters (60 um, Manhattan) of the port's
# registers. With none of a cell in reach the patch can't be built, which is a finding about the spare mix or
# pitch of the base and stops the stage. REV1_REACH_UM overrides it to show that stop.
set reach [expr {([info exists ::env(REV1_REACH_UM)] ? $::env(REV1_REACH_UM) : 60.0) * $dbu}]

# The nearest free spare gate of a cell to (x, y), within reach
proc rev1_take_gate {cell x y} {
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "$cell$::main_suffix"} continue
    if {![rev1_free $inst] || [dict exists $::taken $inst]} continue
    set distance [rev1_distance $inst $x $y]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "eco: no free spare $cell left" }
  if {$best_distance > $::reach} {
    error [format "eco: no free spare %s within %.1f um of the register port; the nearest, %s, is %.1f um away" \
      $cell [expr {$::reach / $::dbu}] [$best getName] [expr {$best_distance / double($::dbu)}]]
  }
  dict set ::taken $best 1
  return $best
}

# The driver of a net, an instance or NULL
proc rev1_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Of a term's candidate nets, the one whose driver is nearest to (x, y)
proc rev1_term_net {term x y} {
  set best NULL
  set best_distance 0
  foreach name [dict get $::rev1_terms $term] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name for $term" }
    set driver [rev1_driver $net]
    set distance [expr {$driver eq "NULL" ? 1e12 : [rev1_distance $driver $x $y]}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set taken {}
set touched {}
proc rev1_touch {net} {
  if {[$net getName] ni $::touched} { lappend ::touched [$net getName] }
}

global_route -start_incremental

# The register: the nearest free spare flop on reg_clk
set flop NULL
set best_distance 0
foreach inst [$block getInsts] {
  if {![string match "spare_*_$rev1_flop_clock" [$inst getName]]} continue
  if {![rev1_is_spare_tie [[$inst findITerm D] getNet]]} continue
  set distance [rev1_distance $inst $port_x $port_y]
  if {$flop eq "NULL" || $distance < $best_distance} {
    set flop $inst
    set best_distance $distance
  }
}
if {$flop eq "NULL"} { error "eco: no free spare flop on $rev1_flop_clock" }
if {$best_distance > $reach} {
  error [format "eco: no free spare flop on %s within %.1f um of the register port; the nearest is %.1f um away" \
    $rev1_flop_clock [expr {$reach / $dbu}] [expr {$best_distance / double($dbu)}]]
}
set flop_qn [[$flop findITerm QN] getNet]
puts "eco: [$flop getName] holds $rev1_register; its QN, [$flop_qn getName], stays on its chain"

# Gates, in the patch's order: each output gets a net of its own first
set outputs [dict create @flop_qn $flop_qn]
set used {}
foreach gate $rev1_gates {
  lassign $gate name cell inputs
  dict set outputs @$name [odb::dbNet_create $block eco_rev1_$name]
}
foreach gate $rev1_gates {
  lassign $gate name cell inputs
  set inst [rev1_take_gate $cell $port_x $port_y]
  lassign [$inst getLocation] gx gy
  # Don't-touch kept the spare whole through repair; it is lifted to rewire it and set again after
  $inst setDoNotTouch 0
  set words {}
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $cell has no pin $pin" }
    rev1_touch [$iterm getNet]
    $iterm disconnect
    if {[string index $source 0] eq "@"} {
      set net [dict get $outputs $source]
    } else {
      set net [rev1_term_net $source $gx $gy]
    }
    $iterm connect $net
    rev1_touch $net
    lappend words "$pin=[$net getName]"
  }
  set output [dict get $outputs @$name]
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  rev1_touch $output
  lappend used [list $name [$inst getName] $words]
  puts [format "eco: %-13s %-24s at (%.2f, %.2f) um, %.1f um from the port: %s" $name [$inst getName] \
    [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] \
    [expr {[rev1_distance $inst $port_x $port_y] / double($dbu)}] [join $words " "]]
}

# The register's D, and the changed read-data bits
set d [$flop findITerm D]
rev1_touch [$d getNet]
$d disconnect
$d connect [dict get $outputs $rev1_flop_d]
rev1_touch $flop_qn
foreach entry $rev1_rewire {
  lassign $entry name pin source
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  set iterm [$inst findITerm $pin]
  rev1_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $outputs $source]
  puts "eco: $name/$pin now on [[dict get $outputs $source] getName]"
}

# Every net whose pins changed is routed again
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $rev1_gates] spare gates and one spare flop used, [llength $touched] nets to route: [join $touched { }]"
global_route -end_incremental

# The patch for the records
set record [open $report_dir/7_rev1.patch.txt w]
puts $record "register $rev1_register on [$flop getName]"
foreach entry $used {
  puts $record [join $entry "\t"]
}
puts $record "routed [join $touched { }]"
close $record

eco_finish 7_rev1
