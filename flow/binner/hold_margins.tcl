# Hold slack of the routed top by endpoint

source flow/binner/corner_views.tcl
read_db $build/final.odb
set source $::env(HOLD_SOURCE)
set out $::env(HOLD_OUT)
file mkdir $out

# Load the wires before the constraints, so that the port budgets pick their reference
# register on the same wires, as the routed repair and sign-off do
if {[info exists ::env(HOLD_GUIDES)]} {
  # Estimate from the flow's own guides with the wire values of the hold repair. A new global
  # route of the finished netlist takes other routes than the flow's, and read 3.1 ps of
  # worst hold at FF on run 8's top where its guides read 12.6 ps.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  puts "hold margins: $source, estimate from $::env(HOLD_GUIDES)"
  read_guides $::env(HOLD_GUIDES)
  estimate_parasitics -global_routing
} else {
  foreach corner {SS FF} {
    puts "hold margins: $source, corner $corner from $::env(HOLD_SPEF_$corner)"
    read_spef -corner $corner $::env(HOLD_SPEF_$corner)
  }
}

# List the drivers whose nets lack some or all of their wires. An extraction of an earlier
# netlist leaves out the nets that a later repair split.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> driver]} { dict set bare $driver 1 }
}
puts "hold margins: $source, [dict size $bare] drivers without full wires"

# Time the built trees in functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_axi} {
  set budget [at_mean_arrival $clock]
  set reference [expr {[dict exists $budget -reference_pin] ? [get_full_name [dict get $budget -reference_pin]] : "none"}]
  puts "hold margins: $source, $clock ports refer to $reference"
}

# Quote a CSV field that holds a comma or a quote
proc csv_line {fields} {
  join [lmap field $fields {
    expr {[regexp {[",]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
  }] ,
}

# Write the worst hold path of every endpoint at each corner, with the repair's hold buffers
# and the drivers without full wires on it
set table [open $out/$source.csv w]
puts $table [csv_line {corner endpoint startpoint slack_ps hold_buffers bare_drivers}]
foreach corner {FF SS} {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    set buffers [dict create]
    set drivers 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set instance [get_name [get_property $pin instance]]
      if {[regexp {^hold\d+$} $instance]} { dict set buffers $instance 1 }
      incr drivers [dict exists $bare [get_full_name $pin]]
    }
    puts $table [csv_line [list $corner [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]] [format %.3f [get_property $end slack]] [dict size $buffers] $drivers]]
  }
  puts [format "hold margins: %s, corner %s: %d endpoints, worst hold %.1f ps" $source $corner \
    [llength $ends] [worst_slack -min -corner $corner]]
}
close $table
puts "hold margins: wrote $out/$source.csv"
