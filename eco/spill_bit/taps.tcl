# Inputs of the spill bit

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Index the flops by their RTL register name, without the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
  dict set registers [regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}] $inst
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} { error "spill bit: no register $name" }
  return [dict get $registers $name]
}

# List the nets that carry a net's value on through buffers and inverters, each with its
# polarity against the first net: 1 for the same value, 0 for the complement
proc value_nets {net} {
  set found {}
  set pending [list [list $net 1]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lappend found $item
    lassign $item net polarity
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set load [$pin getInst]
      set master [[$load getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} continue
      set output [[$load findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend pending [list $output [expr {[string match INV* $master] ? !$polarity : $polarity}]]
    }
  }
  return $found
}

# The nets that carry a register's value: its QN net holds the complement
proc register_nets {name} {
  set net [[[register $name] findITerm QN] getNet]
  lmap item [value_nets $net] { lassign $item net polarity; list $net [expr {!$polarity}] }
}

# Distance in microns from a point to the nearest cell on a net
proc net_distance {net x y} {
  global micron
  set best ""
  foreach pin [$net getITerms] {
    lassign [[$pin getInst] getLocation] px py
    set distance [expr {(abs($px - $x) + abs($py - $y)) / double($micron)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

# Take a register's value (polarity 1) or its complement (0) from the net of that polarity
# that passes nearest to a point
proc tap {name polarity x y} {
  set best ""
  foreach item [register_nets $name] {
    lassign $item net sense
    if {$sense != $polarity} continue
    set distance [net_distance $net $x $y]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  if {$best eq ""} { error "spill bit: no net carries [expr {$polarity ? {} : {the complement of }}]$name" }
  return [lindex $best 0]
}

# Find the AXI slave's reset line, high in reset. Synthesis builds it as the AND of the
# complements of the synchronizer's second stage and scan_mode, since scan_mode holds the
# domain out of reset.
proc axi_reset_net {} {
  global block
  set test_nets {}
  foreach item [value_nets [[$block findBTerm scan_mode] getNet]] {
    lassign $item net polarity
    if {!$polarity} { lappend test_nets $net }
  }
  foreach item [register_nets u_axi_reset.second_stage] {
    lassign $item net polarity
    if {$polarity} continue
    foreach pin [$net getITerms] {
      set gate [$pin getInst]
      if {![$pin isInputSignal] || ![string match AND2x* [[$gate getMaster] getName]]} continue
      set other [[$gate findITerm [expr {[[$pin getMTerm] getName] eq "A" ? "B" : "A"}]] getNet]
      if {[lsearch -exact $test_nets $other] >= 0} { return [[$gate findITerm Y] getNet] }
    }
  }
  error "spill bit: no AND of the AXI synchronizer's second stage and scan_mode"
}

# Check that a register keeps its true value, so that its D pin takes the next value as it is:
# the port that it drives carries the complement of its QN
proc check_true_register {name port} {
  global block
  set port_net [[$block findBTerm $port] getNet]
  foreach item [register_nets $name] {
    lassign $item net polarity
    if {$net eq $port_net && $polarity} return
  }
  error "spill bit: $name does not drive $port with its own value"
}

# Take the new logic's inputs near the registers that it reads: the merge's overflow
# registers for the core side and axi_rdata[10] for the read side
set core_x 0
set core_y 0
foreach part {0 1 2 3 4 5 6 7} {
  lassign [[register "u_spill_merge.overflow_increment\[$part\]"] getLocation] x y
  set core_x [expr {$core_x + $x / 8}]
  set core_y [expr {$core_y + $y / 8}]
}
set rdata [register {u_axi_regs.axi_rdata[10]}]
lassign [$rdata getLocation] axi_x axi_y
check_true_register {u_axi_regs.axi_rdata[10]} {axi_rdata[10]}

foreach part {0 1 2 3 4 5 6 7} {
  set overflow_low($part) [tap "u_spill_merge.overflow_increment\[$part\]" 0 $core_x $core_y]
}
set clear_request [tap u_axi_regs.clear_request 1 $core_x $core_y]
set clear_done_low [tap u_core_access.clear_acknowledge 0 $core_x $core_y]
set core_reset [tap u_core_reset.top_rst_n 0 $core_x $core_y]
set axi_reset [axi_reset_net]
foreach bit {0 1 2} {
  set state_low($bit) [tap "u_axi_regs.read_state\[$bit\]" 0 $axi_x $axi_y]
}
foreach bit {0 1 2 3 4 5 6 7 8 9 10} {
  set word_low($bit) [tap "u_axi_regs.read_word\[$bit\]" 0 $axi_x $axi_y]
}
set old_rdata [[$rdata findITerm D] getNet]
puts "spill bit: inputs tapped, clear request on [$clear_request getName], core reset on [$core_reset getName],\
  AXI reset on [$axi_reset getName], old axi_rdata\[10\] input [$old_rdata getName]"
