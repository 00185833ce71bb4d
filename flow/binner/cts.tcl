# Binner top clock tree and timing repair

source flow/binner/corner_views.tcl
read_db $build/3_place.odb
# Keep the test controls at 0. Freed, scan_mode joins the reset synchronizers' outputs to
# every reset path of the top and hides the functional paths.
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

# Price clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5

# Take out the buffers on scan_en and scan_mode. Repair at placement grew scan_en into a
# tree some 30 buffers deep and about 2 ns long, whose last leaf drove 38 scan enables over
# the slew limit. The trees are built again below.
set block [ord::get_db_block]
set chain_buffers {}
set nets [list [$block findNet scan_en] [$block findNet scan_mode]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    lappend chain_buffers [$inst getName]
    lappend nets [[$inst findITerm Y] getNet]
  }
}
puts "scan trees: [llength $chain_buffers] buffers taken out"
if {[llength $chain_buffers]} {
  remove_buffers {*}$chain_buffers
}

# Put a buffer on every port that has none yet. The render and scan ports keep their fixed
# repeaters, and the clocks and the test controls are left alone.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Build the scan_en and scan_mode buffer trees. Case analysis holds both at 0, and repair
# skips constant nets, so it is lifted for one repair of slew, load and fanout. No later
# repair sees these nets, and routed wires add load, so a fifth of the limit is kept in hand.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(SDC)
detailed_placement

# Build both trees in low-Vt buffers. The partitions' clock pins are sinks whose own tree
# latency comes from their timing views, so their registers are balanced with the top's.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 40 -max_slew 50 -apply_ndr none

# Read the constraints again, so the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the AXI tree to the core tree's mean arrival with a chain of buffers at its root.
# The clocks are synchronous, but clk_axi enters on its own port and its tree is balanced
# alone, about 85 ps ahead of the core registers, and hold repair then fills every path
# from clk_axi to clk_core with buffers that setup cannot afford.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set axi_net [$block findNet clk_axi]
lassign [[$block findBTerm clk_axi] getFirstPinLocation] found port_x port_y
set gap [expr {[mean_clock_arrival clk_core SS] - [mean_clock_arrival clk_axi SS]}]
puts [format "clock tree: clk_axi registers %.1f ps ahead of clk_core" $gap]
set stage_count 0
while {$gap > 10 && $stage_count < 16} {
  set buffer [odb::dbInst_create $block $delay_master clkbuf_axi_delay_$stage_count]
  set net [odb::dbNet_create $block clknet_axi_delay_$stage_count]
  $net setSigType CLOCK
  foreach pin [$axi_net getITerms] { $pin connect $net }
  [$buffer findITerm A] connect $axi_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $port_x [expr {$port_y + 2 * [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival clk_core SS] - [mean_clock_arrival clk_axi SS]}]
  incr stage_count
}
puts [format "clock tree: %d delay buffers at the clk_axi root, %.1f ps left" $stage_count $gap]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
foreach clock {clk_core clk_axi} {
  report_clock_skew -setup -clock $clock -digits 1
}
report_clock_latency -digits 1 > $build/5_cts.latency.rpt
foreach corner {SS FF} {
  puts [format "before repair, corner %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# Repair setup at the slow corner, then hold at both with the partition's margin. Thousands
# of ends miss hold, most of them ports timed against a register on another branch of a
# 450 ps tree, so the buffer cap is raised and the repair runs again while it gains.
repair_design
repair_timing -setup -setup_margin 10
for {set round 1} {$round <= 4} {incr round} {
  set before [worst_slack -min]
  repair_timing -hold -hold_margin 15 -max_buffer_percent 40
  set after [worst_slack -min]
  puts [format "hold repair, round %d: %.1f ps to %.1f ps" $round $before $after]
  if {$after >= 15 || $after <= $before} break
}
detailed_placement
check_placement -verbose

# Time the repaired tree at both corners
estimate_parasitics -placement
foreach corner {SS FF} {
  puts [format "corner %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock_expanded -digits 1 > $build/5_cts.setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded -digits 1 > $build/5_cts.hold.rpt
set stage cts
source flow/common/figures.tcl

write_db $build/5_cts.odb
write_def $build/5_cts.def
