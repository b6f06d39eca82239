# Loads a level for one stage: libraries of both corners, the design, its constraints and wire values.
# The build sets LEVEL, STAGE_INPUT (netlist or database), SDC_FILE (the main mode) and MODE_SDC_FILES (the
# other modes, if any).

source [file join [file dirname [info script]] platform.tcl]

# Corners
define_corners slow fast
foreach lib [concat [cell_libs SS] [macro_views slow_libs]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libs FF] [macro_views fast_libs]] {
  read_liberty -corner fast $lib
}

# Design: a netlist starts from the LEFs, a database holds them
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [macro_views lefs]] {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $::env(LEVEL)
}

# Constraints and wires. Behind the clock tree the port budgets count from its mean arrival at the registers.
if {[regexp {^[4-9]_} [file tail $stage_input]]} {
  set ::clock_tree_built 1
}

# Every mode is timed at both corners, as sign-off times it: the main mode in the corners' own scenes slow and
# fast, another such as shift in shift_slow and shift_fast. Each mode is named after its file. A stage reads
# them all again once the tree or the routes change the mean arrival that the port budgets count from.
set mode_files [concat $::env(SDC_FILE) [expr {[info exists ::env(MODE_SDC_FILES)] ? $::env(MODE_SDC_FILES) : {}}]]

proc read_modes {} {
  foreach sdc $::mode_files {
    read_sdc -mode [file rootname [file tail $sdc]] $sdc
  }
  flow_scan_enable_gates
}

# The functional SDC leaves scan_en free so that the flow repairs the shift paths through SI, which shift
# mode leaves untimed behind its forced clock gates. Its setup into the clock gates' SE pins then counts
# against the functional period from the 400 ps input delay, and the gates' clock pins lie 70 to 120 ps
# ahead of the mean arrival. Sign-off times these paths in neither mode: its functional mode holds scan_en
# at 0, and its shift mode gives scan_en 4 ns of a 10 ns cycle. The flow does not repair their setup; their
# hold stays in.
proc flow_scan_enable_gates {} {
  set pins {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/SE]
  }
  if {[llength $pins] > 0} {
    set_false_path -setup -from [get_ports -quiet scan_en] -to $pins
  }
}

read_modes
foreach sdc [lrange $mode_files 1 end] {
  set mode [file rootname [file tail $sdc]]
  define_scene ${mode}_slow -mode $mode -liberty [concat [cell_libs SS] [macro_views slow_libs]]
  define_scene ${mode}_fast -mode $mode -liberty [concat [cell_libs FF] [macro_views fast_libs]]
}
source $platform_dir/setRC.tcl

# Clock wires are routed on M5 and M6, with under half the resistance that the platform gives clock nets
set_wire_rc -clock -layer M5

# Cells that layout may add or resize to. SDFH stays free, since the scan swap puts it in.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL*}

run_hook setup

# Margins of timing repair, in ps. Sign-off extracts the routed wires afresh, and timing the tile flat in the
# top can read hold a few ps worse than the tile alone, so we keep a little of each in hand.
set setup_margin 10
set hold_margin 12

# Hold repair, with the delay cells HB1xp67 to HB4xp67 freed for it alone. A BUFx2 or BUFx4 padding a hold
# path spends three to five times their energy for each ps of delay, and every hold cell on a data path
# toggles with the data.
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
proc repair_hold {} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $::hold_cells
}

# Buffers that repair left larger than their paths need, taken down one size at a time while every path
# through the buffer keeps 40 ps of setup slack and its output edge stays within 60 ps. Repair's own power
# recovery leaves them, and a spine repeater of BUFx16f with 300 ps to spare drew four times what a BUFx4
# would. The clock tree's buffers and cells under dont_touch stay as they are.
proc downsize_buffers {} {
  set sizes {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
  set buffers 0
  set steps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_S?L)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match ram_clock* $name] || [$inst isDoNotTouch]} continue
    set index [lsearch $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    set pin [get_pins $name/Y]
    if {[get_property $pin slack_max] < 40} continue
    incr buffers
    while {$index < [llength $sizes] - 1} {
      set before [[$inst getMaster] getName]
      replace_cell $name "[lindex $sizes [expr {$index + 1}]]_$flavour"
      if {[get_property $pin slack_max] < 40 || [get_property $pin slew_max] > 60} {
        replace_cell $name $before
        break
      }
      incr index
      incr steps
    }
  }
  puts "downsize: $buffers buffers with slack to spare, $steps steps down"
}

# Reports of each stage go under the level's build folder
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
