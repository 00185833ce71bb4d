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
# Delay the AXI tree further until the paths into the core domain meet hold by 10 ps on the
# global routes too. The clock wires come out slower here than on the placement's estimate,
# most under the deep tree of the core's copy of the AXI settings, which moves that crossing
# by about 20 to 40 ps at the fast corner.
source flow/binner/clock_stages.tcl
set micron [$block getDbUnitsPerMicron]
set stage_count 0
while {[$block findInst clkbuf_axi_delay_$stage_count] ne "NULL"} { incr stage_count }
set last_stage [$block findInst clkbuf_axi_delay_[expr {$stage_count - 1}]]
set axi_net [[$last_stage findITerm Y] getNet]
lassign [$last_stage getLocation] axi_x axi_y
for {set round 0} {$round < 8} {incr round} {
  set into_core [worst_crossing_hold clk_axi clk_core]
  set into_axi [worst_crossing_hold clk_core clk_axi]
  puts [format "global route: hold from clk_axi into clk_core %.1f ps, from clk_core into clk_axi %.1f ps" \
    $into_core $into_axi]
  if {$into_core >= 10} break
  global_route -start_incremental
  set axi_net [delay_stage $axi_net [net_loads $axi_net] axi_delay_$stage_count $axi_x [expr {$axi_y + 2 * $micron}]]
  detailed_placement
  global_route -end_incremental -guide_file $build/6_route.guide
  estimate_parasitics -global_routing
  incr stage_count
}
puts [format "global route: %d delay buffers at the clk_axi root in all" $stage_count]

# Bring the port branches to their aim again on the global routes, which clock deep gated
# branches some 12 ps later at FF than the placement's estimate
foreach {name share gates} $port_branches {
  set aim [expr {$share * [mean_clock_arrival clk_core FF]}]
  for {set round 0} {$round < 12} {incr round} {
    global_route -start_incremental
    set changed [balance_port_branch $name $gates $aim FF 5]
    detailed_placement
    global_route -end_incremental -guide_file $build/6_route.guide
    estimate_parasitics -global_routing
    if {!$changed} break
  }
}

# Count the port budgets from these wires, as sign-off counts them from its own
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

global_route -start_incremental
repair_design

# Repair the scan_en and scan_mode trees on the global routes. Case analysis holds both at 0
# and hides them from the repair above, and their placement estimate read 90 ps less slew
# than the routed wires gave.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
widen_port_hold
repair_timing -setup -setup_margin 5

# Repair hold once, here, with a margin for detailed routing. The first full pass moved the
# fast corner's worst hold by 2 ps between these estimates and the extracted wires. Ends
# that already meet the margin get no padding.
repair_timing -hold -hold_margin 12 {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
global_route -end_incremental -guide_file $build/6_route.guide

# Route in detail on M1 to M7, with the vias onto M1 pins inside the pins. Vias beside a pin
# reach it by M1 stubs, whose patches widen the cell's M1 over its V0 (rule V0.M1.AUX.3 of the
# kit's deck, at one XOR2x2 input in run 16).
set pin_vias {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 {*}$pin_vias -output_drc $build/6_route.drc.rpt -verbose 1

# Mend the hold ends that detailed routing moved past the margin, on extracted wires
# A few scan hops between flops on different leaves lose up to 22 ps between the global
# routes and the extracted wires, where the rest move by a few ps. Their buffers are routed
# incrementally, and sign-off's extraction reads hold some 6 ps lower than this one.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_route.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
widen_port_hold
puts [format "routed: hold %.1f ps at SS, %.1f ps at FF" [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }
global_route -start_incremental
puts [format "routed: setup %.1f ps at SS" [worst_slack -max -corner SS]]

# Repair setup on the extracted wires too. The quantizer's long compare and multiply paths run
# between registers behind different gates, and the skew between those gated branches moved
# their slack by some 50 ps between two layouts of nearly the same netlist.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 16 {*}$::env(HOLD_REPAIR_OPTIONS)

# Legalize the new and resized cells alone, so that the rest keep their places
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters [$inst getName]]} continue
  if {[dict get $masters [$inst getName]] ne [$inst getMaster]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental -guide_file $build/6_route.guide

# Route every signal net again in detail from the guides. Routed around the old wires, the new
# buffers' pins met other nets' wires on M1, and some 2,500 violations stayed. The clock nets
# keep the wires that the repairs above were timed on: routed again, the return branch's root
# wire grew from 15 to 21 fF, its registers' clock came later, and the return bits lost up to
# 24 ps of hold at SS between the first routing and the final wires (run 17).
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 {*}$pin_vias -output_drc $build/6_route.drc.rpt -verbose 1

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
