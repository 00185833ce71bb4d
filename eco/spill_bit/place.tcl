# Places of the new cells

# Note where every start cell stands and what it is, to prove afterwards that none moved or
# changed
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Find the bottom channel under the partitions, the spine between the two lowest partitions
# and the foot's left edge, which the flop's route follows
set lowest {}
set foot_x 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "bin_engine"} continue
  set box [$inst getBBox]
  set foot_x [expr {max($foot_x, [$box xMax])}]
  lappend lowest [list [$box yMin] [$box xMin] [$box xMax]]
}
set lowest [lrange [lsort -integer -index 0 $lowest] 0 1]
set channel_y [expr {([[$block getCoreArea] yMin] + [lindex $lowest 0 0]) / 2}]
set spine_x [expr {(min([lindex $lowest 0 2], [lindex $lowest 1 2]) + max([lindex $lowest 0 1], [lindex $lowest 1 1])) / 2}]
set foot_x [expr {$foot_x + 5 * $micron}]

# Move a cell to a point
proc put {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Mean place of the other cells on a cell's signal nets, clock, scan and supply left out
proc pin_mean {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[lsearch {CLK SE SI} [[$iterm getMTerm] getName]] >= 0} continue
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq $inst} continue
      lassign [[$pin getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Start the core logic at the overflow registers and the read logic at axi_rdata[10]
foreach inst $new_cells {
  if {[regexp {^eco_spilled_(read|rdata)} [$inst getName]]} {
    put $inst $axi_x $axi_y
  } else {
    put $inst $core_x $core_y
  }
}

# Repeaters 1 to 4 stand on the route: down the spine, at its foot, along the bottom channel
# and at the foot's edge. The rest settle at the mean of their pins.
set settled [lrange $repeaters 1 end]
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    if {[lsearch -exact $settled $inst] >= 0} continue
    put $inst {*}[pin_mean $inst]
  }
  lassign [$spilled_reg getLocation] reg_x reg_y
  put [lindex $repeaters 1] $spine_x [expr {($reg_y + $channel_y) / 2}]
  put [lindex $repeaters 2] $spine_x $channel_y
  put [lindex $repeaters 3] [expr {($spine_x + $foot_x) / 2}] $channel_y
  put [lindex $repeaters 4] $foot_x $channel_y
}
set targets [dict create]
foreach inst $new_cells { dict set targets [$inst getName] [$inst getLocation] }

# Legalize the new cells alone, every start cell locked in place
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Report each new cell's place and how far legalization took it
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] target_x target_y
  lassign [$inst getLocation] x y
  puts [format "spill bit: %-26s %-20s at %7.2f %7.2f, %.2f um from its aim" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}] \
    [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($micron)}]]
}

# Prove that no start cell moved, went or changed its cell
proc check_start_places {step} {
  global block start_places
  set changed 0
  dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" ||
        [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ne $place} { incr changed }
  }
  if {$changed} { error "spill bit: $changed start cells moved, went or changed in the $step step" }
  puts "spill bit: no start cell moved or changed in the $step step"
}
check_start_places placement
