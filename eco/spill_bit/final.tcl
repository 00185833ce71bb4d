# Spill bit ECO on release 1.1's routed top

source flow/binner/corner_views.tcl
read_db $build/7_finish.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Take the fill out of the rows, so that the new cells find free sites, and open an incremental
# global routing that follows every net that the ECO changes
remove_fillers
global_route -start_incremental

# Tap the inputs, add the cells, place, clock, stitch and repair them
source eco/spill_bit/taps.tcl
source eco/spill_bit/cells.tcl
source eco/spill_bit/place.tcl
source eco/spill_bit/clock.tcl
source eco/spill_bit/scan.tcl
source eco/spill_bit/repair.tcl
write_db $build/8_eco_edit.odb

# Route, extract, time and fill
source eco/spill_bit/route.tcl
source eco/spill_bit/finish.tcl
