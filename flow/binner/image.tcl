# Binner top picture

source flow/common/physical.tcl
read_lef $::env(PART_LEF)
read_def $::env(BUILD_DIR)/3_place.def

# Draw cells and pins without the grid
save_image -width 900 -display_option {Layers/* false} -display_option {Nets/* false} \
  $::env(BUILD_DIR)/placed.png
