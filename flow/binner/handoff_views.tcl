# Binner views for the accelerator top, one corner a session

set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set views $build/views

# Read the kit and the routed partition's views of this corner alone
source flow/common/physical.tcl
read_lef $::env(PART_LEF)
source flow/common/libraries.tcl
read_liberty $::env(PART_VIEWS)/bin_engine_$corner.lib
read_db $build/final.odb
read_spef $build/final.spef

# Copy the functional SDC without its driving cells, which the model would count into every arc
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
file mkdir $views
set copy [open $views/binner.$corner.sdc w]
puts $copy [join $lines \n]
close $copy

# Time the routed top with its built trees, then write its timing view
set ::clock_tree_built 1
read_sdc $views/binner.$corner.sdc
set_propagated_clock [all_clocks]
puts [format "views, corner %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name binner_$corner -cell_name binner $views/binner_$corner.lib

# Write the LEF once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/binner.abstract.lef

  # Cut the abstract to the L
  # The abstract blocks the whole bounding box, notch included, and every layer up to Pad.
  # The notch is left to the projection unit, and the chip's grid reaches the M7 straps from
  # M8, so obstructions are kept only inside the die polygon and on M7 and below.
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set outline {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend outline [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }
  set top_layer [[ord::get_db_tech] findLayer M7]
  set dropped {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getNumber] > [$top_layer getNumber]} {
      lappend dropped --drop-layer [$layer getName]
    }
  }
  puts [exec python3 flow/common/lef_outline.py $views/binner.abstract.lef $views/binner.lef \
    --macro binner --outline $outline {*}$dropped]
}
