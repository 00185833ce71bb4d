# Top scan chains by clock domain

set block [ord::get_db_block]
set chain_ports {clk_core {64 65 66 67 68 69 70 71 72 73 74 75} clk_axi {76 77 78}}

# Collect the scan flops of each clock with their band and column
# The top's flops are spread over the whole L, so they are ordered back and forth in 10 um
# bands rather than in rows. That keeps the hops between flops short.
set band_height [expr {10 * [$block getDbUnitsPerMicron]}]
set domains [dict create]
set counted 0
dict for {clock ports} $chain_ports {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  dict set domains $clock [lmap flop [lsort -integer -index 0 $flops] { lindex $flop 2 }]
  incr counted [llength $flops]
}

# Refuse scan flops that no single domain claims
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} { incr scan_flops }
}
if {$counted != $scan_flops} {
  error "scan stitch: $counted of $scan_flops scan flops found in the clock domains"
}

# Join each chain from its scan_in port, flop to flop, to its scan_out port
# The RTL ties the top's scan_out ports low behind a port buffer. The chain takes that
# buffer's input, so the port keeps its buffer.
dict for {clock ports} $chain_ports {
  set flops [dict get $domains $clock]
  set length [expr {([llength $flops] + [llength $ports] - 1) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set members [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    incr index
    if {![llength $members]} { error "scan stitch: chain $port is empty" }
    set source [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_q_[$inst getId]"]
        [$inst findITerm QN] connect $source
      }
    }

    # Hand the port's buffer, or the port itself, to the last flop
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set driver_cell ""
    foreach pin [$out_net getITerms] {
      if {[$pin isOutputSignal]} { set driver_cell [$pin getInst] }
    }
    set inputs {}
    if {$driver_cell ne ""} {
      foreach pin [$driver_cell getITerms] {
        if {[$pin isInputSignal]} { lappend inputs $pin }
      }
    }
    if {$driver_cell ne "" && [string match BUF* [[$driver_cell getMaster] getName]] && [llength $inputs] == 1} {
      set pin [lindex $inputs 0]
      set tie_net [$pin getNet]
      $pin disconnect
      $pin connect $source
    } else {
      set tie_net $out_net
      [$block findBTerm "scan_out\[$port\]"] disconnect
      [$block findBTerm "scan_out\[$port\]"] connect $source
    }

    # Remove a tie cell that drives nothing now
    set loads 0
    foreach pin [$tie_net getITerms] {
      if {[$pin isInputSignal]} { incr loads }
    }
    if {!$loads && ![llength [$tie_net getBTerms]]} {
      foreach pin [$tie_net getITerms] { odb::dbInst_destroy [$pin getInst] }
      odb::dbNet_destroy $tie_net
    }
    puts "scan stitch: chain $port on $clock has [llength $members] flops"
  }
}
