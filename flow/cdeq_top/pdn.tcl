# cdeq_top power grid: rails and M5/M6 straps as in the tile, M7 over the whole die and onto the tiles'
# M6 pins, M8 and M9 for the bumps

source $::env(FLOW_DIR)/cdeq_top/bumps.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, its supply pins on the M9 straps where the bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps in the spine and strips, as in the tile
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 2.7

# M7 across the spine, channels and strips
set m7_width 0.544
set m7_pitch 8.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset 2.0 -starts_with POWER

# M8 and M9
# Eight M9 pitches make one bump pitch, and the VDD straps stand a quarter pitch off the bump columns,
# so that every 16 um pad has three straps of its own net beneath it. Offsets count from the core's
# edge. The straps are as wide as the kit allows (2.0 um), since sign-off reads M8 and M9 at M7's
# 0.4 ohm a square. That leaves 1.125 um between a VDD and a VSS strap, where the kit asks 1.0 um
# beside wires over 1 um wide.
set m9_width 2.0
set m9_pitch [expr {$bump_pitch / 8}]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m9_offset [expr {fmod([bump_first_column] - $m9_pitch / 4 - $core_west, $m9_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset 2.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset -starts_with POWER

# Vias. Between M6 and M7 and between M8 and M9 the default via arrays break the spacing rules of the
# kit's cuts, so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# A tile's current runs along its M6 straps (0.288 um wide, one of each net every 5.4 um, 0.38 ohm a
# square) to the nearest M7 via, a drop that neither level's analysis sees and that must stay under
# 0.1% of the supply (0.7 mV). At 6 W/mm2 in the tile, the upper end of our estimate for its multipliers
# under the virus, a strap carries 46 uA per um. It then drops 0.49 mV midway between vias 8 um apart
# and 0.62 mV at an end that runs 4.5 um past its last via, so each tile gets its own M7 straps at
# most 8.5 um apart, laid over the span of its M6 pins: VDD 0.5 um inside their west end and VSS
# 0.5 um inside their east end. Every tile then sees the same vias, and no strap end runs more than
# half a pitch past its via.
set tile_master [[ord::get_db] findMaster cdeq_tile]
set pins_west [$tile_master getWidth]
set pins_east 0
foreach net {VDD VSS} {
  foreach mpin [[$tile_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      set pins_west [expr {min($pins_west, [$box xMin])}]
      set pins_east [expr {max($pins_east, [$box xMax])}]
    }
  }
}
set tile_m7_limit 8.5
set tile_m7_inset 0.5
set tile_m7_span [expr {double($pins_east - $pins_west) / $dbu - 2 * $tile_m7_inset}]
set tile_m7_straps [expr {int(ceil($tile_m7_span / $tile_m7_limit + 0.5))}]
set tile_m7_pitch [expr {floor($tile_m7_span / ($tile_m7_straps - 0.5) / 0.008) * 0.008}]
set tile_m7_offset [expr {double($pins_west) / $dbu + $tile_m7_inset}]
puts [format "pdn: %d M7 straps of each net over a tile, %.3f um apart from %.3f um" \
  $tile_m7_straps $tile_m7_pitch $tile_m7_offset]

# Centre pair
# The drop analysis feeds a tile's current in at the middle of each of its M6 pins, 2 um from the
# nearest regular strap of either net, and the pins lost 4.5 mV over those 2 um. A pair of straps,
# VDD just west and VSS just east of the pins' centre, takes the current up at once.
set tile_pair_gap 0.096
set tile_pair_offset [expr {double($pins_west + $pins_east) / 2 / $dbu - ($m7_width + $tile_pair_gap) / 2}]

define_pdn_grid -name tiles -macro -cells cdeq_tile -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -pitch $tile_m7_pitch \
  -spacing [expr {$tile_m7_pitch / 2 - $m7_width}] -offset $tile_m7_offset -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing $tile_pair_gap \
  -pitch [expr {4 * $m7_width}] -offset $tile_pair_offset -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# The store's macros: M5 straps of their own, laid from each macro's edge so that none ends up straddling
# the ends of its M4 rails, join the rails to the core's M6
set store_masters [lsort -unique [lmap inst [store_macros] { [$inst getMaster] getName }]]
define_pdn_grid -name ram -macro -cells $store_masters -voltage_domains CORE -grid_over_boundary \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -pitch 2.7 -offset 1.35
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen

# The kit gives M8 and M9 no resistance, and the flow's own drop analysis stops without one (the
# extraction rules' values). Like the rest of the wire values, this lasts only for the session.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every shape of each supply joined
check_power_grid -net VDD
check_power_grid -net VSS

# Sources for sign-off
write_power_sources $::report_dir/power_sources.toml
