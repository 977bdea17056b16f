# ============================================================================
# picture.tcl  Placement picture of a level from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -web -width 1600 $::env(PICTURE_PNG)
