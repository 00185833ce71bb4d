# Partition repair and detailed placement

set build $::env(BUILD_DIR)
read_db $build/3_place.odb
source flow/common/libraries.tcl
# Leave scan_en free, so the shift paths are timed and repaired too
set SCAN_FREE 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M6 -clock M4-M6

# Repair slew, load, fanout and setup, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Time the placed partition at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/4_placed.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/4_placed.hold.rpt
set stage placed
source flow/common/figures.tcl

write_db $build/4_placed.odb
write_def $build/4_placed.def
