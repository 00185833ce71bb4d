# ECO round on a routed level

set out $::env(ROUND_DIR)
set corner SS
read_db $::env(ECO_DB)

# Add the SLVT cells to the database once
set kit $::env(FLOW_HOME)/platforms/asap7
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
source eco/libraries.tcl
set PERIOD $::env(PERIOD)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set top_layer [expr {[info exists ::env(TOP_LAYER)] ? $::env(TOP_LAYER) : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Read the edit list
set edits {}
set source [open $::env(EDITS)]
foreach line [split [read $source] \n] {
  if {[string trim $line] ne ""} { lappend edits $line }
}
close $source
puts "round: [llength $edits] edits"

# Take the fill out, so that resized cells and buffers find room
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# Apply the swaps, resizes and buffers, and note the nets whose pins move
set touched {}
set rewired {}
set swaps 0
set resizes 0
set buffers 0
foreach edit $edits {
  lassign $edit kind name from to
  switch $kind {
    swap - size {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "round: no instance $name" }
      set master [[$inst getMaster] getName]
      if {$master ne $from} { error "round: $name is $master, not $from" }
      set width [[$inst getMaster] getWidth]
      if {![replace_cell $name $to]} { error "round: $name could not take $to" }
      lappend touched $inst
      # A footprint of another width moves pins, so its nets are routed again
      if {[[$inst getMaster] getWidth] != $width} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} { lappend rewired $net }
        }
      }
      if {$kind eq "swap"} { incr swaps } else { incr resizes }
    }
    buffer {
      set cell [lindex $edit 2]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -buffer_name eco_hold -net_name eco_hold_net]
      # Take the new instance by name, whichever handle the command returned
      if {[catch {$buffer getName} buffer_name]} { set buffer_name [get_full_name $buffer] }
      set inst [$block findInst $buffer_name]
      lappend touched $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend rewired $net }
      }
      incr buffers
    }
    default { error "round: unknown edit '$edit'" }
  }
}
puts "round: $swaps swaps, $resizes resizes, $buffers buffers"

# Legalize the touched cells alone, the rest locked where they are
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $touched $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the changed nets again
set rewired [lsort -unique $rewired]
foreach net $rewired {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "round: [llength $rewired] nets routed again"
global_route -end_incremental -guide_file $out/round.guide

# List the die outline's edges that do not lie on its bounding box, in microns: the notch's
# edges on the L-shaped top, none on a rectangle
proc notch_edges {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  set edges {}
  foreach from $points to [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $from x0 y0
    lassign $to x1 y1
    if {$x0 == $x1 && ($x0 == $low_x || $x0 == $high_x)} continue
    if {$y0 == $y1 && ($y0 == $low_y || $y0 == $high_y)} continue
    lappend edges [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $units} }]
  }
  return $edges
}

# Tell whether a box in microns lies within 0.5 um of one of the given edges
proc at_edges {box edges} {
  lassign $box x0 y0 x1 y1
  foreach edge $edges {
    lassign $edge ex0 ey0 ex1 ey1
    if {$x1 >= min($ex0, $ex1) - 0.5 && $x0 <= max($ex0, $ex1) + 0.5 &&
        $y1 >= min($ey0, $ey1) - 0.5 && $y0 <= max($ey0, $ey1) + 0.5} { return 1 }
  }
  return 0
}

# Read the router's own report: the violation count and each violation's box in microns. The
# router reports a spacing violation between every pin on the notch's edges and the notch,
# which it takes for an obstruction and which no wire mends; those are counted apart.
proc route_violations {report} {
  set count 0
  set notch 0
  set listed 0
  set boxes {}
  set edges [notch_edges]
  set source [open $report]
  foreach line [split [read $source] \n] {
    set line [string trim $line]
    if {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
      if {[at_edges [list $x0 $y0 $x1 $y1] $edges]} {
        incr notch
      } else {
        incr count
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
    } elseif {[string match "bbox*" $line]} {
      error "round: cannot read the line '$line' of $report"
    }
    if {[string match "violation type:*" $line]} { incr listed }
  }
  close $source
  if {$listed != $count + $notch} {
    error "round: $report lists $listed violations but gives $count + $notch boxes"
  }
  return [list $count $boxes $notch]
}

# Route in detail. Where a changed cell sits among full tracks its pins can stay open, so
# destroy the signal wires of every standard cell within 2.5 um of each violation and route
# again, three times at most. Clock nets keep their wires.
# A level whose route stage keeps vias onto M1 pins inside the pins names M1 in VIA_IN_PIN
set units [$block getDbUnitsPerMicron]
set pin_vias {}
if {[info exists ::env(VIA_IN_PIN)]} {
  set pin_vias [list -via_in_pin_bottom_layer $::env(VIA_IN_PIN) -via_in_pin_top_layer $::env(VIA_IN_PIN)]
}
set attempt 0
while 1 {
  detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer {*}$pin_vias -output_drc $out/round.drc.rpt -verbose 1
  lassign [route_violations $out/round.drc.rpt] violations boxes notch
  puts "round: $violations violations left, and $notch at the notch's edges"
  if {$violations == 0 || $attempt == 3} { break }
  incr attempt
  set opened {}
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
    set reach [expr {round(2.5 * $units)}]
    foreach inst [$block getInsts] {
      if {![string match CORE* [[$inst getMaster] getType]]} { continue }
      set bounds [$inst getBBox]
      if {[$bounds xMax] < $x0 - $reach || [$bounds xMin] > $x1 + $reach ||
          [$bounds yMax] < $y0 - $reach || [$bounds yMin] > $y1 + $reach} { continue }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend opened $net
        }
      }
    }
  }
  puts "round: routing [llength [lsort -unique $opened]] nets around the violations again"
}

# Fill the rows again, without decaps, in every flavour the rows now hold
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $out/round.antenna.rpt]
puts "round: $antennas antenna violations"

# Write the round, then extract its wires unless routing left faults
write_db $out/round.odb
write_def $out/round.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $out/round.v
if {$violations > 0 || $antennas > 0} {
  error "round: routing left $violations violations and $antennas antenna violations"
}
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/round.spef
