# Clock of the new flop

# Tell whether a clock net hangs from the clk_core port through buffers and inverters alone:
# no clock gate and no port branch, whose registers are clocked early on purpose
proc main_core_leaf {net} {
  global block
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk_core"}]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master] || [string match clkbuf_port_* [$driver getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Take the leaf of the nearest scan flop that the main tree clocks
lassign [$spilled_reg getLocation] reg_x reg_y
set leaf ""
set leaf_distance ""
set leaf_ok [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [lsearch -exact $new_cells $inst] >= 0} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $leaf_ok [$net getName]]} { dict set leaf_ok [$net getName] [main_core_leaf $net] }
  if {![dict get $leaf_ok [$net getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $reg_x) + abs($y - $reg_y)) / double($micron)}]
  if {$leaf_distance eq "" || $distance < $leaf_distance} {
    set leaf $net
    set leaf_distance $distance
  }
}
if {$leaf eq ""} { error "spill bit: no clk_core leaf of the main tree" }
[$spilled_reg findITerm CLK] connect $leaf
puts [format "spill bit: eco_spilled_reg clocked by %s, whose nearest flop is %.2f um away" [$leaf getName] $leaf_distance]
