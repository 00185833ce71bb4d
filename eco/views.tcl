# ECO partition views, one corner a session

set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set views $build/abstract_routed
read_db $build/final.odb
source eco/libraries.tcl
read_spef $build/final.spef

# Copy the functional SDC without its driving cells, which the model would count into every arc
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
file mkdir $views
set copy [open $views/bin_engine.$corner.sdc w]
puts $copy [join $lines \n]
close $copy

# Time the built tree at the upper bin's period
set PERIOD $::env(PERIOD)
set ::clock_tree_built 1
read_sdc $views/bin_engine.$corner.sdc
set_propagated_clock [all_clocks]
puts [format "views, corner %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Record the registers' mean clock arrival behind the clock pin, for the top's trunk
set latency [open $views/bin_engine_$corner.latency w]
puts $latency [format "%.1f" [mean_clock_arrival clk_core]]
close $latency
write_timing_model -library_name bin_engine_$corner -cell_name bin_engine $views/bin_engine_$corner.lib

# Write the LEF once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/bin_engine.lef
}
