# ============================================================================
# picture.tcl  Placement picture of the top, units in colour
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only, with the grid and wires hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# Registers of each unit in one colour. Gates lost their unit's name in
# synthesis and stay grey.
set units {
  u_walker.u_entries    0
  u_walker.u_fill_bus   1
  u_walker.u_fabric     1
  u_walker              2
  u_regfile             3
  u_bist_ctrl           3
  u_apb_bridge          3
  u_tap                 3
  u_reset_ctrl          3
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {prefix colour} $units {
    if {[string match $prefix.* $name]} {
      gui::highlight_inst $name $colour
      break
    }
  }
}

# The whole die needs -area, without which the image is not written
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1600 $::env(PICTURE_PNG)
