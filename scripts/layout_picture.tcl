# Usage: PICTURE_DEF=... PICTURE_PNG=... openroad -no_init -exit scripts/layout_picture.tcl
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# FLOORPLAN VIEW
# Macros, pad ring and the placement density, with every wire and the power
# mesh left out, because at this scale the mesh hides the floorplan.
set options [list]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {{Heat Maps/Placement Density} true}
save_image -resolution 6 {*}$options $::env(PICTURE_PNG)
