# Scan of the new flop

# Find the scan flop whose SI a net feeds, or an empty string
proc scan_successor {net} {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} { return [$pin getInst] }
  }
  return ""
}

# Insert the flop into a chain between two flops of its own leaf, so that both new hops stay
# under one leaf buffer: after the nearest such flop, before its successor
lassign [$spilled_reg getLocation] reg_x reg_y
set before ""
set best ""
foreach pin [$leaf getITerms] {
  set inst [$pin getInst]
  if {$inst eq $spilled_reg || [$inst findITerm SI] eq "NULL"} continue
  set successor [scan_successor [[$inst findITerm QN] getNet]]
  if {$successor eq "" || [[$successor findITerm CLK] getNet] ne $leaf} continue
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $reg_x) + abs($y - $reg_y)) / double($micron)}]
  if {$best eq "" || $distance < $best} {
    set before $inst
    set best $distance
  }
}
if {$before eq ""} { error "spill bit: no chain hop between two flops of [$leaf getName]" }
set scan_in [[$before findITerm QN] getNet]
set after [scan_successor $scan_in]
set after_si [$after findITerm SI]
$after_si disconnect
$after_si connect $spilled_low
[$spilled_reg findITerm SI] connect $scan_in
[$spilled_reg findITerm SE] connect [[$before findITerm SE] getNet]
puts [format "spill bit: eco_spilled_reg stitched between %s and %s, %.2f um away" \
  [$before getName] [$after getName] $best]
