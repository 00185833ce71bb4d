# Layout picture

# Read the kit LEF and the stage's DEF, then draw it
source flow/common/physical.tcl
read_def $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE_OUT)
