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

# Mid-point of the early and late rising clk_core arrival at a pin, at one corner
proc core_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no rising clk_core arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# List the register clock pins below a clock gate, through the buffers of its branch
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [net_loads $net] {
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$pin getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

# Mean clock arrival of a port gate's registers against the mean of all clk_core registers
proc port_gate_gap {gate corner reference} {
  set registers [gated_registers $gate]
  if {![llength $registers]} { error "clock tree: [$gate getName] clocks no register" }
  set sum 0.0
  foreach pin $registers { set sum [expr {$sum + [core_arrival $pin $corner]}] }
  return [expr {$sum / [llength $registers] - $reference}]
}

# Port branches: their gates, and their aim as a share of the registers' mean arrival at FF.
# Sign-off times a port register's late clock edge against the reference register's early one,
# with no common path credited, and the 5% derate puts 10% of the latency between the two. The
# return ingress is aimed that much early, and both its gates share the branch, so the path
# from the corner register to the spine register keeps its clock in common. The skid's gates
# stay on the main tree, which clocks them within 4 ps of the mean: on
# a branch of their own the routed wires clocked them 12 to 16 ps earlier than the global
# routes' estimate in four layouts, and the quantizer's first stage behind them paid for that
# in hold buffers.
set port_branches {
  return -0.1 {u_return_ingress.u_corner_gate.gate u_return_ingress.u_spine_gate.gate}
}

# The route stage's hold repairs give the registers behind each branch's first gate this much
# more hold margin than the rest. The return branch clocks the corner register early at FF but
# only some 2% before the mean at SS, where the derate puts 44 ps between the reference
# register's early edge and the corner register's late one, so its port paths' hold binds at
# SS. In run 15 the second routing and the flat timing of the whole hierarchy took 10 ps from
# them there, and the flat timing missed by 1.4 ps.
set port_hold_extra 10

# Raise the hold uncertainty, 8 ps in the constraints, at the port registers of each branch
proc widen_port_hold {} {
  global port_branches port_hold_extra
  set block [ord::get_db_block]
  foreach {name share gates} $port_branches {
    set pins [gated_registers [$block findInst [lindex $gates 0]]]
    set_clock_uncertainty -hold [expr {8 + $port_hold_extra}] [get_pins $pins]
    puts "hold margin: [llength $pins] registers of the $name branch get $port_hold_extra ps more"
  }
}

# Take a group of port gates off the tree onto a branch of their own, from a root buffer on the
# given net, which the tree builder then builds out to the gates
proc port_branch_root {name gates input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master clkbuf_port_$name]
  set net [odb::dbNet_create $block clknet_port_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach gate $gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} { error "clock tree: no port gate $gate" }
    [$inst findITerm CLK] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Latest mean arrival of a group's registers against the mean of all clk_core registers
proc port_branch_gap {gates corner} {
  set block [ord::get_db_block]
  set reference [mean_clock_arrival clk_core $corner]
  set latest ""
  foreach gate $gates {
    set gap [port_gate_gap [$block findInst $gate] $corner $reference]
    if {$latest eq "" || $gap > $latest} { set latest $gap }
  }
  return $latest
}

# Bring a port branch to its aim at one corner with delay stages behind its root buffer: add one
# while the registers are early by more than the tolerance, take the last one out while they are
# late by more. Returns the number of stages changed.
proc balance_port_branch {name gates aim corner tolerance} {
  set block [ord::get_db_block]
  set gap [port_branch_gap $gates $corner]
  set stages 0
  while {[$block findInst clkbuf_port_${name}_delay_$stages] ne "NULL"} { incr stages }
  puts [format "clock tree: port branch %s, registers %+.1f ps from the mean at %s, aim %+.1f, %d delay stages" \
    $name $gap $corner $aim $stages]
  if {$gap < $aim - $tolerance} {
    set root [$block findInst clkbuf_port_$name]
    set net [[$root findITerm Y] getNet]
    lassign [$root getLocation] x y
    delay_stage $net [net_loads $net] port_${name}_delay_$stages $x $y
    return 1
  }
  if {$gap > $aim + $tolerance && $stages > 0} {
    set last [$block findInst clkbuf_port_${name}_delay_[expr {$stages - 1}]]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    foreach pin [net_loads $output] { $pin connect $input }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    return 1
  }
  return 0
}
