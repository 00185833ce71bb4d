# Partition clock tree and timing repair

set build $::env(BUILD_DIR)
read_db $build/4_placed.odb
source flow/common/corners.tcl
# Leave scan_en free, so the shift paths get hold repair too
set SCAN_FREE 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M6 -clock M4-M6

# Price clock wires on M5, where the tree is routed. The kit's value is that of M2 and M3.
set_wire_rc -clock -layer M5

# Put a buffer on every port but the clock, so each port sees one cell of known drive and load
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# Take the memories off the clock before the tree is built. The tree builder would put them
# on a tree of their own, clocked well ahead of the registers, and hold repair pays for that.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend memory_clocks $pin
}
puts "clock tree: [llength $memory_clocks] memory clock pins held back"

# Build the tree in low-Vt buffers, bounding skew and the slew at the sinks
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 40 -max_slew 50 -apply_ndr none

# Give each memory a clock buffer of its own, fed two levels above the leaf buffer that stands
# nearest its clock pin. The pin loads 25 fF, and four memories on one leaf clocked them
# 180 ps after the registers. Fed this way, with its own buffer and wire, a memory is clocked
# within a few ps of the registers' mean.
set micron [$block getDbUnitsPerMicron]
set leaf_drivers {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { lappend leaf_drivers [$driver getInst] }
}
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set index 0
foreach pin $memory_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaf_drivers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]

  set memory [$pin getInst]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [$memory getBBox]
  set side [expr {$x <= [$macro_box xMin] ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * 2 * $micron}] [expr {$y - $micron}]
  $buffer setPlacementStatus PLACED
  puts "clock tree: [$memory getName] on clknet_memory_$index, fed from [$feed getName]"
  incr index
}
detailed_placement

# Read the constraints again, so the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1 > $build/6_cts.latency.rpt
puts [format "clock tree: registers at %.1f ps on average" [mean_clock_arrival clk_core SS]]
foreach pin $memory_clocks {
  puts -nonewline "clock tree: [[$pin getInst] getName] at "
  report_arrival -scene SS -digits 1 [[$pin getInst] getName]/clk
}

# Repair setup at the slow corner, then hold at both with a margin. Flat timing across the
# hierarchy reads hold some 5 ps worse than the partition alone, and the routed wires move it
# again, so 15 ps is kept in hand.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# Time the repaired tree at both corners
estimate_parasitics -placement
foreach corner {SS FF} {
  puts [format "corner %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock_expanded -digits 1 > $build/6_cts.setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded -digits 1 > $build/6_cts.hold.rpt
set stage cts
source flow/common/figures.tcl

write_db $build/6_cts.odb
write_def $build/6_cts.def
