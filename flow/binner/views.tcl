# Views of the binner top

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

# Read the kit, then the partition's abstract and slow-corner timing
source flow/common/physical.tcl
read_lef $::env(PART_LEF)
source flow/common/libraries.tcl
read_liberty $::env(PART_LIB_SS)
