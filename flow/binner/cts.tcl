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

# Keep those buffers through every later repair. Setup repair at global route rebuilt the
# cone behind sp_ready and took its buffer out, which left the port on a gate's input. The
# setting is the layout tool's own, and the database keeps it for later stages.
source $::env(CTS_HOOK)

# Build the scan_en and scan_mode buffer trees. Case analysis holds both at 0, and repair
# skips constant nets, so it is lifted for one repair of slew, load and fanout. No later
# repair sees these nets, and routed wires add load, so a fifth of the limit is kept in hand.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(SDC)
detailed_placement

# Take the partitions' clock pins off clk_core. They get a trunk of their own up the spine
# below, and the tree builder balances the top's registers alone.
set partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bin_engine"} continue
  set pin [$inst findITerm clk_core]
  $pin disconnect
  lappend partition_clocks $pin
}
puts "clock tree: [llength $partition_clocks] partition clock pins held back for the trunk"

# Build both trees in low-Vt buffers
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 -max_slew 50 -apply_ndr none

# Read the constraints again, so the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Build the trunk up the spine, a binary tree on the spine's centre line: from a root at
# the clock port to the middle of the arm, to the middle of each half, then one tap a row
# at the height of the partitions' clock pins, which drives the pins on both sides. Every
# partition pin is then the same wire length and buffer count from the port. A segment
# longer than 60 um gets a repeater.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set core_net [$block findNet clk_core]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found core_x core_y
set rows [dict create]
set pin_xs {}
foreach pin $partition_clocks {
  lassign [$pin getAvgXY] found x y
  dict lappend rows $y $pin
  lappend pin_xs $x
}
set spine_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set trunk_count 0

proc trunk_buffer {input x y} {
  global block trunk_master trunk_count
  set buffer [odb::dbInst_create $block $trunk_master clkbuf_trunk_$trunk_count]
  set net [odb::dbNet_create $block clknet_trunk_$trunk_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  incr trunk_count
  return $net
}

proc trunk_run {input from_y to_y} {
  global micron spine_x
  set steps [expr {max(1, int(ceil(abs($to_y - $from_y) / (60.0 * $micron))))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set net [trunk_buffer $net $spine_x [expr {round($from_y + ($to_y - $from_y) * $step / double($steps))}]]
  }
  return $net
}

proc trunk_split {input from_y ys} {
  global rows
  if {[llength $ys] == 1} {
    set net [trunk_run $input $from_y [lindex $ys 0]]
    foreach pin [dict get $rows [lindex $ys 0]] { $pin connect $net }
    return
  }
  set half [expr {[llength $ys] / 2}]
  set middle [expr {round(([lindex $ys $half-1] + [lindex $ys $half]) / 2.0)}]
  set net [trunk_run $input $from_y $middle]
  trunk_split $net $middle [lrange $ys 0 $half-1]
  trunk_split $net $middle [lrange $ys $half end]
}

set trunk_y [expr {$core_y + 2 * $micron}]
set trunk_root [trunk_buffer $core_net $spine_x $trunk_y]
trunk_split $trunk_root $trunk_y [lsort -integer [dict keys $rows]]
detailed_placement
puts "clock tree: trunk of $trunk_count buffers to [llength $partition_clocks] partition clock pins"
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/binner/clock_stages.tcl

# Give the port stages' gates branches of their own from the clock port, ahead of the top tree's
# root, and delay each branch at its own root until its registers arrive at their aim
# (port_branches). The delay stages that balance the partitions with the top, below, then
# delay these branches with the rest of the top. On the main tree the return stream's corner
# gate sat on a branch that climbed the spine and came back, and its registers were clocked
# 20.8 ps after the mean at FF.
set port_nets {}
set offset -10
foreach {name share gates} $port_branches {
  lappend port_nets [port_branch_root $name $gates $core_net [expr {$core_x + $offset * $micron}] \
    [expr {$core_y + 12 * $micron}]]
  incr offset 20
}
detailed_placement
clock_tree_synthesis -clk_nets $port_nets -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 -max_slew 50 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {name share gates} $port_branches {
  set aim [expr {$share * [mean_clock_arrival clk_core FF]}]
  for {set round 0} {$round < 24} {incr round} {
    if {![balance_port_branch $name $gates $aim FF 5]} break
    detailed_placement
    estimate_parasitics -placement
  }
}

# Mean slow-corner clock of the partitions' registers: the pins' arrival plus the insertion
# behind them, which the partition's run writes beside its timing view
set latency_file [open $::env(PART_LATENCY_SS)]
set partition_insertion [string trim [read $latency_file]]
close $latency_file
proc partition_arrival {} {
  global partition_clocks partition_insertion
  set sum 0.0
  foreach pin $partition_clocks {
    set name "[[$pin getInst] getName]/clk_core"
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $partition_clocks] + $partition_insertion}]
}

# Balance the partitions' registers with the top's own at the slow corner. The side that is
# ahead gets delay buffers at its root: the trunk's, or the top tree's just behind the port.
set top_root_net $core_net
set trunk_input_net $core_net
set stage_count 0
while {$stage_count < 24} {
  set gap [expr {[partition_arrival] - [mean_clock_arrival clk_core SS]}]
  puts [format "clock tree: partition registers %.1f ps after the top's" $gap]
  if {abs($gap) <= 10} break
  if {$gap > 0} {
    set loads [lsearch -all -inline -not -exact [net_loads $top_root_net] [[$block findInst clkbuf_trunk_0] findITerm A]]
    set top_root_net [delay_stage $top_root_net $loads core_delay_$stage_count $core_x [expr {$trunk_y + 2 * $micron}]]
  } else {
    set trunk_input_net [delay_stage $trunk_input_net [list [[$block findInst clkbuf_trunk_0] findITerm A]] \
      trunk_delay_$stage_count [expr {$spine_x - 2 * $micron}] $trunk_y]
  }
  detailed_placement
  estimate_parasitics -placement
  incr stage_count
}
puts [format "clock tree: %d delay buffers between the partitions and the top" $stage_count]

# Delay the AXI tree at its root until the paths from the AXI domain into the core domain
# meet hold by 10 ps. The AXI settings registers hang one buffer level below their byte
# gates, and the core's copy of them three levels below its own gate. Balanced on the two
# trees' mean arrivals, the copy was clocked about 40 ps after the settings at the fast
# corner, and hold repair put some 6,600 buffers on those 1,024 paths. The few dozen paths
# the other way take the hold buffers instead.
set axi_net [$block findNet clk_axi]
lassign [[$block findBTerm clk_axi] getFirstPinLocation] found axi_x axi_y
set stage_count 0
while {$stage_count < 24} {
  set into_core [worst_crossing_hold clk_axi clk_core]
  set into_axi [worst_crossing_hold clk_core clk_axi]
  puts [format "clock tree: hold from clk_axi into clk_core %.1f ps, from clk_core into clk_axi %.1f ps" \
    $into_core $into_axi]
  if {$into_core >= 10} break
  set axi_net [delay_stage $axi_net [net_loads $axi_net] axi_delay_$stage_count $axi_x [expr {$axi_y + 2 * $micron}]]
  detailed_placement
  estimate_parasitics -placement
  incr stage_count
}
puts [format "clock tree: %d delay buffers at the clk_axi root" $stage_count]

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the top's chains again along the tree's leaves, so that most hops join two flops
# under one leaf buffer and need no hold repair
source flow/binner/scan_stitch.tcl
stitch_top_chains 1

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

# Free the partition side of the repeated scan and ready inputs for hold repair. Each of
# these nets runs from a repeater in the nearest row channel to the partition's pin, and at
# the fast corner a path into a partition's first flop can need a few ps more there.
foreach net [$block getNets] {
  if {[string match scan_in_*_partition [$net getName]] || [string match rc*_ready_partition [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Repair setup at the slow corner. Hold is repaired once, on the global routes, where the
# clock wires have their real layers and lengths: on this placement's estimate the fast
# corner's clock arrivals came out 23 ps early at the median and up to 66 ps at some leaves.
repair_design
repair_timing -setup -setup_margin 10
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
