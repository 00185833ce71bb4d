# Constraints of one mode, resolved for hand-off

source flow/common/physical.tcl
if {[info exists ::env(PART_LEF)]} {
  read_lef $::env(PART_LEF)
}
set corner SS
source flow/common/libraries.tcl
if {[info exists ::env(PART_LIB)]} {
  read_liberty $::env(PART_LIB)
}
read_db $::env(STAGE_DB)

# Read the mode's constraints at the built tree, then write them out in plain SDC
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 4 $::env(SDC_OUT)
puts "sdc: wrote $::env(SDC_OUT) from $::env(MODE_SDC) at period $::env(PERIOD)"
