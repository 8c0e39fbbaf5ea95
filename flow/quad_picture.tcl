# Quad top layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Draw cells, macros and pins; leave the rails and straps out, since they hide the cells of the bands
set options {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V1 V2 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1200 {*}$options $::env(PICTURE)
