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
  write_abstract_lef -bloat_occupied_layers $views/binner.lef
}
