# Routing of the changed nets

source eco/route_checks.tcl

# Destroy the wires of every net that a new cell joins, and of the scan hop that the flop cut
set rewired [list $scan_in]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend rewired $net }
  }
}
set rewired [lsort -unique $rewired]
foreach net $rewired {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "spill bit: [llength $rewired] nets routed again"
global_route -end_incremental -guide_file $build/final.guide

# Route in detail with the route stage's layers and its vias inside M1 pins
set pin_vias {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
lassign [route_in_detail $build/final.drc.rpt M7 $pin_vias "spill bit"] violations notch
if {$violations > 0} { error "spill bit: routing left $violations violations" }
