# Binner top floorplan

source flow/binner/views.tcl
read_verilog $::env(NETLIST)
link_design binner

# Apply the layout tool's own settings, which the database keeps for later stages
source $::env(LAYOUT_HOOK)
read_sdc $::env(SDC)

# Find the partitions
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bin_engine"} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      error "partition [$inst getName] has no number in its name"
    }
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 8} {
  error "expected 8 bin_engine partitions, found [dict size $partitions]"
}

# Size the outline from the partition abstract
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set part_master [[dict get $partitions 0] getMaster]
set part_w [expr {[$part_master getWidth] / double($dbu)}]
set part_h [expr {[$part_master getHeight] / double($dbu)}]
set margin 5.0
set spine_w 30.0
set row_channel 8.0
set bottom_channel 10.0
set foot_h 60.0
set notch_w 130.0

set arm_w [expr {2 * $part_w + $spine_w + 2 * $margin}]
set die_w [expr {$arm_w + $notch_w}]
set die_h [expr {$bottom_channel + 4 * $part_h + 3 * $row_channel + $margin}]
set left_x $margin
set spine_x [expr {$margin + $part_w}]
set right_x [expr {$spine_x + $spine_w}]
puts "floorplan: L of $die_w x $die_h um, notch from x $arm_w y $foot_h"

# Make the L die and core
set core_inset 1.08
set die_poly [list 0 0 $die_w 0 $die_w $foot_h $arm_w $foot_h $arm_w $die_h 0 $die_h]
set lo $core_inset
set hi_x [expr {$die_w - $core_inset}]
set hi_y [expr {$die_h - $core_inset}]
set notch_x [expr {$arm_w - $core_inset}]
set notch_y [expr {$foot_h - $core_inset}]
set core_poly [list $lo $lo $hi_x $lo $hi_x $notch_y $notch_x $notch_y $notch_x $hi_y $lo $hi_y]
initialize_floorplan -die_area $die_poly -core_area $core_poly -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# Place the partition array
# Left column is placed N and right column FN, so every spine edge faces the spine.
proc row_y {index} {
  global bottom_channel part_h row_channel
  return [expr {$bottom_channel + ($index / 2) * ($part_h + $row_channel)}]
}
dict for {index inst} $partitions {
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $left_x [row_y $index]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $right_x [row_y $index]] -orientation MY
  }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts "floorplan: partition $index [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]"
}

# Keep the notch empty
# The notch is outside the die polygon, but the router's grid covers the bounding box, so
# every routing layer is also blocked there. The pins on the notch edge touch it, so the
# blockage stands back from the edge by the pin layer's spacing to a shape as wide as itself.
set block [ord::get_db_block]
set notch_layer M5
set notch_gap [expr {[[[ord::get_db_tech] findLayer $notch_layer] getSpacing [expr {round($notch_w * $dbu)}] 0] / double($dbu)}]
if {$notch_gap <= 0} {
  error "no spacing rule for $notch_layer in the technology LEF"
}
puts "floorplan: notch blockage $notch_gap um off the notch edges, the $notch_layer spacing to a wide shape"
set notch_box [lmap value [list [expr {$arm_w + $notch_gap}] [expr {$foot_h + $notch_gap}] $die_w $die_h] {
  expr {round($value * $dbu)}
}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}
create_blockage -region [list $arm_w $foot_h $die_w $die_h]

# Swap flops for scan flops
# The first stage of each reset synchronizer stays plain, so no chain ends on it.
set scan_enable_port scan_en
set scan_exclude {*first_stage*}
source flow/common/scan_swap.tcl

# Keep logic out of the plain channels
# Row channels and outer margins get soft blockages, so global placement leaves them to the
# repeaters that repair adds later, and the units gather in the spine and the top region.
for {set row 0} {$row < 3} {incr row} {
  set bottom [expr {$bottom_channel + ($row + 1) * $part_h + $row * $row_channel}]
  create_blockage -region [list $lo $bottom $notch_x [expr {$bottom + $row_channel}]] -soft
}
create_blockage -region [list $lo $bottom_channel $left_x $hi_y] -soft
create_blockage -region [list [expr {$right_x + $part_w}] $foot_h $notch_x $hi_y] -soft
create_blockage -region [list $lo [expr {$hi_y - $margin}] $notch_x $hi_y] -soft

# Cut rows and place taps
set keepout 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keepout -halo_width_y $keepout

# Place pins by port group
# Pins go at a fixed pitch in bit order along the edge stretch that the floorplan gives each
# group. Each pin is drawn just inside the die, touching its edge.
set pin_length 0.168
proc pin_location {edge position} {
  global die_w die_h foot_h pin_length
  set inset [expr {$pin_length / 2.0}]
  switch $edge {
    bottom { return [list $position $inset] }
    top    { return [list $position [expr {$die_h - $inset}]] }
    left   { return [list $inset $position] }
    right  { return [list [expr {$die_w - $inset}] $position] }
    notch  { return [list $position [expr {$foot_h - $inset}]] }
  }
  error "unknown edge $edge"
}

proc place_one {name layer edge position} {
  global pin_length pin_slots
  lassign [dict get {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}} $layer] offset step
  set slot [expr {round(($position - $offset) / $step)}]
  while {[info exists pin_slots($layer,$edge,$slot)] || [info exists pin_slots($layer,$edge,[expr {$slot - 1}])] || [info exists pin_slots($layer,$edge,[expr {$slot + 1}])]} { incr slot }
  set pin_slots($layer,$edge,$slot) 1
  set position [expr {$offset + $slot * $step}]
  set width [expr {$layer eq "M7" ? 0.032 : 0.024}]
  if {$edge eq "left" || $edge eq "right"} {
    set size [list $pin_length $width]
  } else {
    set size [list $width $pin_length]
  }
  place_pin -pin_name $name -layer $layer -location [pin_location $edge $position] -pin_size $size
}

proc place_group {pattern layer edge start pitch} {
  set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  if {[llength $names] == 0} {
    error "no ports match $pattern"
  }
  set position $start
  foreach name $names {
    place_one $name $layer $edge $position
    set position [expr {$position + $pitch}]
  }
  puts "pins: [llength $names] of $pattern on the $edge edge from $start to [expr {$position - $pitch}]"
}

proc pin_span {pattern} {
  global part_master part_w dbu
  set low $part_w
  set high 0.0
  foreach mterm [$part_master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {min($low, [$box xMin] / double($dbu))}]
        set high [expr {max($high, [$box xMax] / double($dbu))}]
      }
    }
  }
  return [list $low $high]
}

# Place return pins at the outer corner
place_group {rt_*} M5 bottom 1.0 0.192

# Place left-column render pins on the left edge at each row
foreach index {0 2 4 6} {
  place_group "rc${index}_*" M4 left [expr {[row_y $index] - 4.0}] 0.192
}

# Place right-column render pins under the column
# The four ports sit side by side right under the partitions' own render pins, so every
# render wire runs straight down on M7 and none runs along the bottom channel. Port 7 is the
# outermost. The pins are on M7, so the wires need no via stack in the channel.
lassign [pin_span rc_*] render_low render_high
set render_pitch 0.192
set render_span [expr {[llength [get_ports rc7_*]] * $render_pitch + 0.5}]
set render_centre [expr {$right_x + $part_w - ($render_low + $render_high) / 2.0}]
foreach index {1 3 5 7} {
  set start [expr {$render_centre - 2 * $render_span + ($index / 2) * $render_span}]
  place_group "rc${index}_*" M7 bottom $start $render_pitch
}

# Place Gaussian and spill pins on the notch edge
# The router takes the notch itself for an obstruction, so each of these pins leaves it an
# end-of-line and a short against the notch that no wire mends. The pins stay on the edge
# anyway, because the projection unit abuts it, and the technology rules hold there.
place_group {sp_*} $notch_layer notch [expr {$arm_w + 2.0}] 0.576
place_group {gs_*} $notch_layer notch [expr {$arm_w + 30.0}] 0.576

# Place AXI pins on the end of the foot
place_group {axi_*} M4 right 4.0 0.384

# Place clocks and resets at the spine base
set spine_mid [expr {$spine_x + $spine_w / 2.0}]
place_one clk_core M5 bottom $spine_mid
place_one clk_axi M5 bottom [expr {$spine_mid + 4.0}]
place_one rst_core_n M5 bottom [expr {$spine_mid - 4.0}]
place_one rst_axi_n M5 bottom [expr {$spine_mid + 8.0}]

# Place scan pins on the top edge
# The four partitions of a column put their chains side by side right above the partitions'
# own scan pins, and the top's chains go above the spine.
lassign [pin_span scan_*] scan_low scan_high
set scan_pitch 0.576
dict for {index inst} $partitions {
  if {$index % 2 == 0} {
    set centre [expr {$left_x + ($scan_low + $scan_high) / 2.0}]
  } else {
    set centre [expr {$right_x + $part_w - ($scan_low + $scan_high) / 2.0}]
  }
  set x [expr {$centre + (($index / 2) - 2) * 16 * $scan_pitch}]
  for {set chain 0} {$chain < 8} {incr chain} {
    set bit [expr {8 * $index + $chain}]
    place_one "scan_in\[$bit\]" M5 top $x
    place_one "scan_out\[$bit\]" M5 top [expr {$x + $scan_pitch}]
    set x [expr {$x + 2 * $scan_pitch}]
  }
}
set x [expr {$spine_x + 1.0}]
set names {scan_en scan_mode}
for {set bit 64} {$bit < [llength [get_ports scan_in*]]} {incr bit} {
  lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach name $names {
  place_one $name M5 top $x
  set x [expr {$x + 1.9}]
}

# Repeat the long wires in the row channels
# A render wire of the right column runs down over the partitions below its own, and a scan
# wire runs up over the partitions above. Each gets one repeater in every row channel that it
# crosses, right under or over its top pin. The repeaters and their nets are fixed and kept
# from repair, so the far partitions' paths do not depend on what repair makes of a 300 um net.
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[string match TAP* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
}
set repeaters 0

proc free_spot {x y width} {
  global taken
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        set x [lindex $span 1]
        set moved 1
      }
    }
  }
  dict lappend taken $y [list $x [expr {$x + $width}]]
  return $x
}

proc repeat_port {port channels} {
  global block dbu repeater_master site_width row_height row_orient repeaters
  global bottom_channel part_h row_channel keepout
  set bterm [$block findBTerm $port]
  set current [$bterm getNet]
  set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set nets [list $current]
  $bterm disconnect
  foreach channel $channels {
    set bottom [expr {$bottom_channel + ($channel + 1) * $part_h + $channel * $row_channel}]
    set rows [expr {int(($row_channel - 2 * $keepout) * $dbu / $row_height) - 2}]
    set row_y [expr {round(($bottom + $keepout) * $dbu / $row_height + 1 + $repeaters % $rows) * $row_height}]
    set name [string map {[ _ ] {}} "repeater_${port}_$channel"]
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set x [expr {round(($pin_x - [$repeater_master getWidth] / 2.0) / $site_width) * $site_width}]
    $repeater setOrient [dict get $row_orient $row_y]
    $repeater setLocation [free_spot $x $row_y [$repeater_master getWidth]] $row_y
    $repeater setPlacementStatus FIRM
    set next [odb::dbNet_create $block "${name}_wire"]
    if {$output} {
      [$repeater findITerm A] connect $current
      [$repeater findITerm Y] connect $next
    } else {
      [$repeater findITerm Y] connect $current
      [$repeater findITerm A] connect $next
    }
    $repeater setDoNotTouch 1
    lappend nets $next
    set current $next
    incr repeaters
  }
  $bterm connect $current

  # Hand the port's name to the net that now reaches the port. Left on the partition's side,
  # that name made the written netlist drive the port from both ends.
  set port_side [lindex $nets end]
  set partition_side [lindex $nets 0]
  set port_net_name [$partition_side getName]
  $partition_side rename "[string map {[ _ ] {}} $port]_partition"
  $port_side rename $port_net_name
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# Repeat render wires down the right column
foreach index {3 5 7} {
  set channels {}
  for {set channel [expr {$index / 2 - 1}]} {$channel >= 0} {incr channel -1} { lappend channels $channel }
  foreach port [lmap port [get_ports "rc${index}_*"] {get_full_name $port}] {
    repeat_port $port $channels
  }
}

# Repeat scan wires up both columns
dict for {index inst} $partitions {
  set channels {}
  for {set channel [expr {$index / 2}]} {$channel < 3} {incr channel} { lappend channels $channel }
  if {![llength $channels]} continue
  for {set chain 0} {$chain < 8} {incr chain} {
    set bit [expr {8 * $index + $chain}]
    repeat_port "scan_in\[$bit\]" $channels
    repeat_port "scan_out\[$bit\]" $channels
  }
}
puts "floorplan: $repeaters repeaters in the row channels"

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 20]"
}

# Take out the rows of the side margins beside the partitions
# Beside each partition the left margin and the strip between the right column and the notch
# hold rows of about 3 um, which carry their two end caps and a tap and hardly a cell. Only
# the left margin's rows near its render pins, which the port buffers need, are kept.
set pin_reach [expr {round(10.0 * $dbu)}]
set pin_spans {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == 0} { lappend pin_spans [list [expr {[$box yMin] - $pin_reach}] [expr {[$box yMax] + $pin_reach}]] }
  }
}
set left_margin [expr {round($left_x * $dbu)}]
set right_margin [expr {round(($right_x + $part_w) * $dbu)}]
set notch_edge [expr {round($arm_w * $dbu)}]
set foot_top [expr {round($foot_h * $dbu)}]
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    dict lappend row_cells [lindex [$inst getLocation] 1] [$inst getName]
  }
}
set removed_rows 0
set removed_cells 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_left [expr {[$box xMax] <= $left_margin}]
  set in_right [expr {[$box xMin] >= $right_margin && [$box xMax] <= $notch_edge && [$box yMin] >= $foot_top}]
  if {!$in_left && !$in_right} continue
  if {$in_left} {
    set near_pin 0
    foreach span $pin_spans {
      if {[$box yMax] > [lindex $span 0] && [$box yMin] < [lindex $span 1]} { set near_pin 1 }
    }
    if {$near_pin} continue
  }
  if {[dict exists $row_cells [$box yMin]]} {
    foreach name [dict get $row_cells [$box yMin]] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        odb::dbInst_destroy $inst
        incr removed_cells
      }
    }
  }
  odb::dbRow_destroy $row
  incr removed_rows
}
puts "floorplan: $removed_rows margin rows taken out with their $removed_cells end caps and taps"

source flow/binner/pdn.tcl

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
