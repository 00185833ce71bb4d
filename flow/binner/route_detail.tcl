# Binner top global and detailed route

source flow/binner/corner_views.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Route on the grid, signals from M2 and the trees from M4, both up to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file delete $build/6_route.congestion.rpt
global_route -guide_file $build/6_route.guide -congestion_report_file $build/6_route.congestion.rpt -verbose

# Repair what the global routes cost, inside an incremental session so the touched nets are routed again
estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts [format "global route, corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
global_route -start_incremental
repair_design

# Repair the scan_en and scan_mode trees on the global routes. Case analysis holds both at 0
# and hides them from the repair above, and their placement estimate read 90 ps less slew
# than the routed wires gave.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -guide_file $build/6_route.guide

# Route in detail on M1 to M7
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build/6_route.drc.rpt -verbose 1

# Count the violations left, from the router's own report
set violations 0
set report [open $build/6_route.drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $report
puts "route: $violations violations left"

write_db $build/6_route.odb
write_def $build/6_route.def
