source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(PICTURE_TILE_LEF)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The supply grid would cover the cells and wires at this scale.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The display controls need the window, which gives save_image no default area.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $picture_width $::env(PICTURE_PNG)
exit
