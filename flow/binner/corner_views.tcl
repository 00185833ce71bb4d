# Views of the binner top at the slow and fast corners

set build $::env(BUILD_DIR)

# Read the kit, then the routed partition's abstract and its timing at each corner
source flow/common/physical.tcl
read_lef $::env(PART_LEF)
source flow/common/corners.tcl
read_liberty -corner SS $::env(PART_LIB_SS)
read_liberty -corner FF $::env(PART_LIB_FF)
