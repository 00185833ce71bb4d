# New cells of the spill bit

set db [ord::get_db]
set new_cells {}

# Create a net, named apart from the cells, since a netlist cannot give a cell and a net one name
proc new_net {name} {
  global block
  set name ${name}_net
  if {[$block findNet $name] ne "NULL"} { error "spill bit: net $name exists already" }
  return [odb::dbNet_create $block $name]
}

# Create a cell and join its pins to the given nets
proc new_cell {name master pins} {
  global block db new_cells
  if {[$block findInst $name] ne "NULL"} { error "spill bit: cell $name exists already" }
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} { error "spill bit: no cell $master" }
  set inst [odb::dbInst_create $block $cell_master $name]
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "spill bit: $master has no pin $pin" }
    $iterm connect $net
  }
  lappend new_cells $inst
  return $inst
}

# SPILLED: next = top_rst_n & (any overflow | (spilled & !counter_clear)), where the counters'
# one-cycle clear is clear_request & !clear_acknowledge. The flop keeps only QN.
set spilled_low [new_net eco_spilled_low]
set none_low [new_net eco_spilled_none_low]
set none_high [new_net eco_spilled_none_high]
set none [new_net eco_spilled_none]
set drop [new_net eco_spilled_drop]
set next [new_net eco_spilled_next]
new_cell eco_spilled_none_low AND4x1_ASAP7_75t_R [dict create A $overflow_low(0) B $overflow_low(1) \
  C $overflow_low(2) D $overflow_low(3) Y $none_low]
new_cell eco_spilled_none_high AND4x1_ASAP7_75t_R [dict create A $overflow_low(4) B $overflow_low(5) \
  C $overflow_low(6) D $overflow_low(7) Y $none_high]
new_cell eco_spilled_none AND2x2_ASAP7_75t_R [dict create A $none_low B $none_high Y $none]
new_cell eco_spilled_drop AO21x1_ASAP7_75t_R [dict create A1 $clear_request A2 $clear_done_low B $spilled_low Y $drop]
new_cell eco_spilled_next AOI21x1_ASAP7_75t_R [dict create A1 $none A2 $drop B $core_reset Y $next]
set spilled_reg [new_cell eco_spilled_reg SDFHx1_ASAP7_75t_R [dict create D $next QN $spilled_low]]

# Repeaters along the flop's route to the AXI slave
set repeaters {}
set input $spilled_low
foreach stage {0 1 2 3 4} {
  set output [new_net eco_spilled_low_$stage]
  lappend repeaters [new_cell eco_spilled_repeat_$stage BUFx4_ASAP7_75t_R [dict create A $input Y $output]]
  set input $output
}

# STATUS[10] into axi_rdata[10], only in the decode state (read_state 1) of a read of word 1
# outside the AXI reset. The old D input is 0 there, so the OR adds the new bit and nothing else.
set read_low [new_net eco_spilled_read_low]
set read_state [new_net eco_spilled_read_state]
set read_middle [new_net eco_spilled_read_middle]
set read_high [new_net eco_spilled_read_high]
set read [new_net eco_spilled_read]
set rdata_next [new_net eco_spilled_rdata]
new_cell eco_spilled_read_low NOR4xp75_ASAP7_75t_R [dict create A $axi_reset B $state_low(0) C $word_low(0) \
  D $input Y $read_low]
new_cell eco_spilled_read_state AND4x1_ASAP7_75t_R [dict create A $state_low(1) B $state_low(2) C $word_low(1) \
  D $word_low(2) Y $read_state]
new_cell eco_spilled_read_middle AND4x1_ASAP7_75t_R [dict create A $word_low(3) B $word_low(4) C $word_low(5) \
  D $word_low(6) Y $read_middle]
new_cell eco_spilled_read_high AND4x1_ASAP7_75t_R [dict create A $word_low(7) B $word_low(8) C $word_low(9) \
  D $word_low(10) Y $read_high]
new_cell eco_spilled_read AND4x1_ASAP7_75t_R [dict create A $read_low B $read_state C $read_middle D $read_high Y $read]
[$rdata findITerm D] disconnect
set rdata_cell [new_cell eco_spilled_rdata OR2x2_ASAP7_75t_R [dict create A $old_rdata B $read Y $rdata_next]]
[$rdata findITerm D] connect $rdata_next
puts "spill bit: [llength $new_cells] cells added"
