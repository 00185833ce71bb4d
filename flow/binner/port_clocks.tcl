# Clock arrival at the top's port registers

source flow/binner/corner_views.tcl
read_db $build/final.odb
set out $::env(PORT_CLOCKS_OUT)

# Load the wires before the constraints, so that the port budgets pick their reference register
# on the same wires, as sign-off does
foreach corner {SS FF} {
  puts "port clocks: corner $corner from $::env(PORT_CLOCKS_SPEF_$corner)"
  read_spef -corner $corner $::env(PORT_CLOCKS_SPEF_$corner)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Walk a register's clock net back through the tree's buffers, and tell whether a clock gate drives it
proc behind_gate {name} {
  set net [[[ord::get_db_block] findInst $name] findITerm CLK]
  set net [$net getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set net NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set net [$pin getNet] }
    }
  }
  return 0
}

# Find the registers that take the data ports of each interface
set interfaces {
  return {rt_valid rt_data[*]}
  gaussian {gs_valid gs_data[*]}
}
set groups [dict create]
dict for {interface ports} $interfaces {
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} continue
    set gated [behind_gate [get_full_name $cell]]
    set group "$interface [expr {$gated ? {gated} : {free}}]"
    dict set groups $group [get_full_name $clock_pin] [get_full_name $pin]
  }
}
if {![dict size $groups]} {
  error "port clocks: no register takes the return or Gaussian data ports"
}

# Average the arrivals against the registers' mean, which the port budgets refer to
set sinks [::clock_arrival::sinks clk_core]
set table [open $out w]
puts $table "corner,group,registers,mean_ps,min_ps,max_ps,from_reference_ps,worst_hold_ps"
foreach corner {SS FF} {
  if {![dict exists $sinks $corner]} {
    error "port clocks: no clock arrivals at corner $corner"
  }
  set arrivals [dict get $sinks $corner]
  set reference [::clock_arrival::mean $arrivals]
  puts [format "port clocks: %s, %d registers on clk_core, mean arrival %.1f ps" $corner [dict size $arrivals] \
    $reference]
  foreach group [lsort [dict keys $groups]] {
    set times {}
    set hold_ends {}
    foreach name [dict keys [dict get $groups $group]] {
      set found 0
      dict for {pin time} $arrivals {
        if {[get_full_name $pin] eq $name} { lappend times $time; set found 1; break }
      }
      if {!$found} { error "port clocks: $name has no arrival at $corner" }
    }
    set ports [dict get $interfaces [lindex $group 0]]
    set path [find_timing_paths -path_delay min -corner $corner -from [get_ports $ports] \
      -to [get_pins [dict values [dict get $groups $group]]] -group_path_count 1]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set row [list $corner [string map {" " _} $group] [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$mean - $reference}]]
    puts $table [join [list {*}[lrange $row 0 2] {*}[lmap value [lrange $row 3 end] { format %.1f $value }] \
      [format %.1f [get_property $path slack]]] ,]
    puts [format "port clocks: %s, %-16s %4d registers, mean %.1f ps (%.1f to %.1f), %+.1f ps from the mean, hold %.1f ps" \
      {*}$row [get_property $path slack]]
  }
}
close $table
