# a picture of a layout, from its DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}
read_def $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE_PNG)
