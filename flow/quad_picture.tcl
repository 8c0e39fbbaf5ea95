# Quad top layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Draw cells, macros and pins; leave the straps above M5 out, since they hide the bands
set options {}
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1200 {*}$options $::env(PICTURE)
