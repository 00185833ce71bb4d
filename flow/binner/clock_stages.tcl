# Clock delay stages of the top

# Put a delay buffer between a net and the listed loads, at the given place
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
proc delay_stage {input loads name x y} {
  global block delay_master
  set buffer [odb::dbInst_create $block $delay_master clkbuf_${name}]
  set net [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  foreach pin $loads { $pin connect $net }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# List the input pins on a net, leaving out its driver
proc net_loads {net} {
  lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }
}

# Find the worst hold slack, over all corners, of the paths from one clock to another
proc worst_crossing_hold {from to} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min -group_path_count 1]
  if {![llength $paths]} { error "clock tree: no path from $from to $to" }
  return [get_property [lindex $paths 0] slack]
}
