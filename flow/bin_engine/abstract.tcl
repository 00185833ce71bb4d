# Partition abstract, one corner a session

set build $::env(BUILD_DIR)
set corner $::env(CORNER)
read_db $build/$::env(ABSTRACT_SOURCE).odb
source flow/common/libraries.tcl

# Copy the functional SDC without its driving cells, which the model would count into every arc
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
file mkdir $build/abstract
set copy [open $build/abstract/bin_engine.$corner.sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $build/abstract/bin_engine.$corner.sdc

# Write the timing view of this corner
estimate_parasitics -placement
write_timing_model -library_name bin_engine_$corner -cell_name bin_engine $build/abstract/bin_engine_$corner.lib

# Write the LEF once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/bin_engine.lef
}
