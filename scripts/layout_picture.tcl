# Usage: PICTURE_DEF=... PICTURE_PNG=... openroad -no_init -exit scripts/layout_picture.tcl
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 6 $::env(PICTURE_PNG)
