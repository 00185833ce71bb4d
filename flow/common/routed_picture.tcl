# Routed layout picture

# Read the kit LEF, a partition's abstract where the top needs one, and the final DEF
source flow/common/physical.tcl
if {[info exists ::env(PICTURE_LEF)]} {
  read_lef $::env(PICTURE_LEF)
}
read_def $::env(PICTURE_DEF)

# Draw cells and signal wires, leaving out the supply grid
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_OUT)
