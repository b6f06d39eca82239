# Picture of a layout from its DEF (PICTURE_DEF to PICTURE_PNG), in the open layout tool's offscreen mode

source [file join [file dirname [info script]] platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_views lefs]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The whole die, or PICTURE_AREA (x1 y1 x2 y2 in um), at about 1,200 pixels across. The window has no size
# offscreen, so the area is given.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 1200.0}]

# Cells and nets to pick out (PICTURE_CELLS, PICTURE_NETS: name patterns)
if {[info exists ::env(PICTURE_CELLS)]} {
  foreach pattern $::env(PICTURE_CELLS) {
    select -type Inst -name $pattern -highlight 1
  }
}
if {[info exists ::env(PICTURE_NETS)]} {
  foreach pattern $::env(PICTURE_NETS) {
    select -type Net -name $pattern -highlight 0
  }
}
# Cells and signal wires; the grid's straps would hide them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# A heat map over the layout (PICTURE_HEATMAP: the viewer's name of it, as RUDY for the placement's estimate of
# routing demand), with its values written as CSV beside the picture
if {[info exists ::env(PICTURE_HEATMAP)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_heatmap $::env(PICTURE_HEATMAP) rebuild
  gui::set_heatmap $::env(PICTURE_HEATMAP) ShowLegend 1
  gui::set_display_controls "Heat Maps/*$::env(PICTURE_HEATMAP)*" visible true
  gui::dump_heatmap $::env(PICTURE_HEATMAP) [file rootname $::env(PICTURE_PNG)].csv
}
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
exit
