# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Draw cells, macros and pins; leave out the rails and straps, which hide the cells
set options {}
foreach layer {M1 M2 M5 M6 V1 V2 V4 V5} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1900 {*}$options $::env(PICTURE)
