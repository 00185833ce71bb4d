# Layout picture

# Read the kit LEF and the stage's DEF
source flow/common/physical.tcl
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins without the grid
save_image -width 1200 -display_option {Layers/* false} -display_option {Nets/* false} $::env(PICTURE_OUT)
