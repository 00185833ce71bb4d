# Partition global placement and scan stitch

set build $::env(BUILD_DIR)
read_db $build/2_power.odb
source flow/common/libraries.tcl
# Leave scan_en free, so the shift paths are timed and repaired too
set SCAN_FREE 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M6 -clock M4-M6

# Place for timing. The target density stays near the platform's usual 0.6, so logic
# gathers by the pins and memories it serves
global_placement -timing_driven -density 0.6

# Stitch eight chains by location
set scan_chains 8
set scan_max_length 600
set scan_in_port scan_in
set scan_out_port scan_out
source flow/common/scan_stitch.tcl

# Time the placed partition at the slow corner
estimate_parasitics -placement
set stage place
source flow/common/figures.tcl

write_db $build/3_place.odb
write_def $build/3_place.def
source flow/common/checks.tcl
