# ============================================================================
# layout_picture.tcl  Picture of a routed level, wires and cells
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps above M6 hide the rest, so only M1 to M7 are drawn.
foreach layer {M8 V8 M9 V7} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false

# Without an area the picture of a large die is not written.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
