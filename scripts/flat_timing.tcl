# Flat timing of the binner

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_out $::env(FLAT_TOP)
set part_out $::env(FLAT_PART)
set reports $::env(FLAT_REPORTS)
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports
set figures [open $reports/figures.tsv w]

proc figure {name args} {
  puts $::figures [join [concat $name $args] \t]
  flush $::figures
  puts "flat: $name [join $args { }]"
}

proc level_of {name} {
  if {[regexp {^(u_part[0-7])/} $name -> part]} { return $part }
  return top
}

# Read the cells of the corner in every flavour
puts "flat: reading the $corner views"
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
  read_liberty [lindex [lsort [glob $::env(FLAT_REGISTER_VIEWS)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]] 0]
}
foreach memory {fakeram7_256x32 fakeram7_64x256} {
  read_liberty $kit/lib/NLDM/$memory.lib
}

# Link the top with the partition's netlist
puts "flat: linking $top_out/layout/final.v with $part_out/layout/final.v"
read_verilog $part_out/layout/final.v
read_verilog $top_out/layout/final.v
if {![link_design -no_black_boxes binner]} {
  error "a cell of the netlists has no timing view"
}

# Read the parasitics of both levels
proc read_parasitics {} {
  global top_out part_out corner
  read_spef $top_out/parasitics/$corner.spef
  for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_part$index $part_out/parasitics/$corner.spef
  }
}
puts "flat: reading parasitics"
read_parasitics

# Constrain the mode with the top's SDC, as sign-off does after the tree
puts "flat: constraining mode $mode"
if {$mode eq "func"} {
  set PERIOD $::env(FLAT_PERIOD)
  set ::env(PERIOD) $PERIOD
}
set ::clock_tree_built 1
source constraints/binner.$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Widen the SRAM derate to 10% as in the partition's own constraints, because their only view
# is typical and the top's SDC does not name them
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]

# Read the parasitics again, because the port budgets asked for arrivals before the loads were set
read_parasitics

# Count loops that the timer had to break, since no path through them is timed
with_output_to_variable disabled { report_disabled_edges }
set loops [regexp -all -line { loop$} $disabled]
figure loop_edges $loops

# Clock arrival at every register, midway between early and late
puts "flat: measuring clock arrival"
set latency [dict create]
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$pin instance]
  set cell [get_property $instance ref_name]
  if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  set name [get_full_name $instance]
  set time [expr {($early + $late) / 2.0}]
  set clock [get_name [lindex $clocks 0]]
  dict set latency $name $time
  set level [expr {[level_of $name] eq "top" ? "top" : "partitions"}]
  dict lappend groups "$clock all" $time
  dict lappend groups "$clock $level" $time
  if {$level eq "partitions"} { dict lappend groups "$clock [level_of $name]" $time }
}
dict for {group times} $groups {
  set sorted [lsort -real $times]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  figure insertion {*}$group [llength $times] [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
    [format %.1f [expr {$high - $low}]]
}

# Slack at every endpoint, and the registers that talk across a partition edge
set crossing [dict create]
foreach side {max min} check {setup hold} {
  puts "flat: collecting $check slack"
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  set ranked {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    lappend ranked [list $slack $start $finish]
    set from [file dirname $start]
    set to [file dirname $finish]
    if {[level_of $from] ne [level_of $to] && [dict exists $latency $from] && [dict exists $latency $to]} {
      dict set crossing "$from $to" [expr {[dict get $latency $to] - [dict get $latency $from]}]
    }
  }
  if {$worst eq ""} {
    error "no timed $check endpoint"
  }
  figure $check [llength $ranked] [format %.2f $worst] [format %.2f $total] $failing
  foreach path [lrange [lsort -real -index 0 $ranked] 0 4] {
    figure ${check}_path [format %.2f [lindex $path 0]] [lindex $path 1] [lindex $path 2]
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 2 > $reports/$check.rpt
}

# Skew between registers on either side of a partition port, capture minus launch
set skews [dict values $crossing]
if {[llength $skews]} {
  set sorted [lsort -real $skews]
  figure port_skew [llength $skews] [format %.1f [lindex $sorted 0]] [format %.1f [lindex $sorted end]]
  foreach {pair skew} $crossing {
    if {$skew == [lindex $sorted 0] || $skew == [lindex $sorted end]} {
      figure port_skew_pair [format %.1f $skew] {*}$pair
    }
  }
}

figure done $corner $mode
close $figures
