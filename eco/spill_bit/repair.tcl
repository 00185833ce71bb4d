# Repair of the new paths

# Hold every start cell and start net, so that repair can only size and buffer the new cells
# and their own nets
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0 || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
set new_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match eco_spilled_* [$net getName]]} { lappend new_nets $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact $new_nets $net] >= 0} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}

# Repair slew and load of the new nets on the placement's estimate, then setup where a path
# through the new cells misses and hold, with the route stage's margin. Setup repair runs only
# where it is needed, because it rebuilds the repeater chain along its own estimate, which
# takes no account of the partitions in the way.
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design
set through [get_pins -of_objects [get_cells eco_spilled_*]]
set setup [get_property [lindex [find_timing_paths -through $through -path_delay max] 0] slack]
puts [format "spill bit: setup through the new cells %.1f ps on the placement's estimate" $setup]
if {$setup < 0} {
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin 16 {*}$::env(HOLD_REPAIR_OPTIONS)

# Take the repair's buffers into the new cells, under the ECO's names
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} continue
  lappend new_cells $inst
  if {![string match eco_spilled_* [$inst getName]]} { $inst rename eco_spilled_[$inst getName] }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net isDoNotTouch] == 0 && ![string match eco_spilled_* [$net getName]]
        && [lsearch -exact $held_nets $net] < 0} {
      $net rename eco_spilled_net_[$net getName]
    }
  }
}
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
puts "spill bit: repair added [expr {[llength [$block getInsts]] - $before}] cells"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_start_places repair
