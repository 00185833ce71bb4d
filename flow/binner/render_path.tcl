# Far render path report

# Report partition 7's render outputs to their top pins
# Partition 7 sits at the far end of the right column, so its rc pins have the longest way
# to the bottom edge.
proc report_far_render {path} {
  foreach inst [get_cells -filter "ref_name == bin_engine"] {
    if {[regexp {(\d+)\D*$} [get_full_name $inst] -> index] && $index == 7} {
      set far $inst
    }
  }
  set outputs [get_pins -of_objects $far -filter "direction == output && name =~ rc_*"]
  report_checks -path_delay max -through $outputs -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $path
  set worst [lindex [find_timing_paths -path_delay max -through $outputs] 0]
  puts [format "figures: partition 7 render slack %.1f ps" [get_property $worst slack]]
}
