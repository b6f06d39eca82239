# Timing of the base's SRAM paths and its clock pin against its registers on a routed database (STAGE_INPUT
# with its parasitics beside it). Where the SRAM has no clock gate yet, the SRAM's leaf buffer is then
# replaced in place by an ICGx4 and the paths are timed again; the new pins take the buffer's wires.

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/cdeq_top/clock_report.tcl
set spef [file rootname $::env(STAGE_INPUT)].spef
read_spef $spef
read_modes
read_spef $spef

set block [ord::get_db_block]
set ram [lindex [store_clock_macros] 0]
set ram_name [$ram getName]

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "store trial: no path for $args" }
  set path [lindex $paths 0]
  format "%.1f ps, %s to %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

proc store_trial_report {label} {
  global ram_name
  foreach scene {slow fast} {
    foreach {name figure} [store_clock_offsets $scene] {
      lassign $figure latency mean offset registers
      puts [format "%s, %s: clock pin %.1f ps, registers' mean %.1f ps, offset %+.1f ps" $label $scene $latency $mean $offset]
    }
  }
  foreach group {ce_in we_in addr_in* wd_in*} {
    puts "$label, setup at SS into $group: [worst_path -scene slow -path_delay max -to [get_pins $ram_name/$group]]"
    puts "$label, hold at FF into $group: [worst_path -scene fast -path_delay min -to [get_pins $ram_name/$group]]"
  }
  puts "$label, setup at SS from rd_out: [worst_path -scene slow -path_delay max -through [get_pins $ram_name/rd_out*]]"
  puts "$label, hold at FF from rd_out: [worst_path -scene fast -path_delay min -through [get_pins $ram_name/rd_out*]]"
}

store_trial_report "as routed"

set ram_driver NULL
foreach iterm [[[$ram findITerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set ram_driver [$iterm getInst] }
}
if {[string match ICG* [[$ram_driver getMaster] getName]]} {
  set gate_name [get_full_name [get_cells [$ram_driver getName]]]
  puts "as routed, setup at SS into the gate's enable: [worst_path -scene slow -path_delay max -to [get_pins $gate_name/ENA]]"
  puts "as routed, hold at FF into the gate's enable: [worst_path -scene fast -path_delay min -to [get_pins $gate_name/ENA]]"
  exit 0
}

# The gate in the leaf buffer's place
set ram_net [[$ram findITerm clk] getNet]
set leaf_buffer NULL
foreach iterm [$ram_net getITerms] {
  if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
}
set leaf_net [[$leaf_buffer findITerm A] getNet]
set enable_net [[$ram findITerm ce_in] getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx4$main_suffix] store_trial_gate]
lassign [$leaf_buffer getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
foreach item [list $leaf_buffer $ram_net $leaf_net $enable_net] {
  $item setDoNotTouch 0
}
[$leaf_buffer findITerm A] disconnect
[$leaf_buffer findITerm Y] disconnect
[$gate findITerm CLK] connect $leaf_net
[$gate findITerm GCLK] connect $ram_net
[$gate findITerm ENA] connect $enable_net
[$gate findITerm SE] connect [[$block findBTerm scan_en] getNet]
puts "store trial: [$leaf_buffer getName] ([[$leaf_buffer getMaster] getName]) replaced by an ICGx4"
odb::dbInst_destroy $leaf_buffer
read_modes

store_trial_report "gated"
puts "gated, setup at SS into the gate's enable: [worst_path -scene slow -path_delay max -to [get_pins store_trial_gate/ENA]]"
puts "gated, hold at FF into the gate's enable: [worst_path -scene fast -path_delay min -to [get_pins store_trial_gate/ENA]]"
