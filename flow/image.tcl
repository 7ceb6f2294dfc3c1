# -----------------------------------------------------------------------------
# image.tcl : layout picture of a stage from its DEF
# -----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(IMAGE_DEF)

# Cells, macros, pins and the M7 bands, without the supply mesh
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(IMAGE_PNG)
