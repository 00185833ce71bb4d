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

source eco/route_checks.tcl

# Route in detail, mending violations around changed cells.
# A level whose route stage keeps vias onto M1 pins inside the pins names M1 in VIA_IN_PIN
set pin_vias {}
if {[info exists ::env(VIA_IN_PIN)]} {
  set pin_vias [list -via_in_pin_bottom_layer $::env(VIA_IN_PIN) -via_in_pin_top_layer $::env(VIA_IN_PIN)]
}
lassign [route_in_detail $out/round.drc.rpt $top_layer $pin_vias round] violations notch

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
