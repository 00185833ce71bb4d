# Partition global and detailed route

set build $::env(BUILD_DIR)
read_db $build/6_cts.odb
source flow/common/corners.tcl
# Leave scan_en free, so the shift paths keep their hold repair
set SCAN_FREE 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Route on the grid, signals from M2 and the tree from M4, both up to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
file delete $build/7_route.congestion.rpt
global_route -guide_file $build/7_route.guide -congestion_report_file $build/7_route.congestion.rpt -verbose

# Repair what the global routes cost, inside an incremental session so the touched nets are routed again
estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts [format "global route, corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -guide_file $build/7_route.guide

# Route in detail on M1 to M6
detailed_route -bottom_routing_layer M1 -top_routing_layer M6 -output_drc $build/7_route.drc.rpt -verbose 1

# Count the violations left, from the router's own report
set violations 0
set report [open $build/7_route.drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $report
puts "route: $violations violations left"

write_db $build/7_route.odb
write_def $build/7_route.def
