# Top scan chains by clock domain and region

set block [ord::get_db_block]
set chain_ports {clk_core {64 65 66 67 68 69 70 71 72 73 74 75} clk_axi {76 77 78}}

# Give an output net to a flop whose QN nothing reads
proc scan_output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $pin connect $net
  }
  return $net
}

# Find a net's driving instance, or an empty string for a port or an undriven net
proc scan_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

# List the input pins on a net
proc scan_loads {net} {
  lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }
}

# Tell whether an instance is a plain buffer that a repair may have put on a scan wire
proc scan_buffer {inst} {
  expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
    && ![string match clkbuf* [$inst getName]]}
}

# Stitch every top chain. Each chain keeps to one clock domain and one region. Flops are
# taken in 10 um bands from the top edge, where the chain ports are, back and forth along
# each band. With by_leaf set, the flops of one clock leaf are kept together and the leaves
# are taken in that order, so that consecutive flops share a leaf buffer.
proc stitch_top_chains {by_leaf} {
  global block chain_ports
  set micron [$block getDbUnitsPerMicron]
  set band_height [expr {10 * $micron}]
  set die_top [[$block getDieArea] yMax]

  # Split the die into the foot, right of the partitions, and the spine with the channels
  # and margins that open onto it
  set outer_edge 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bin_engine"} {
      set outer_edge [expr {max($outer_edge, [[$inst getBBox] xMax])}]
    }
  }

  # Sort each domain's flops into regions
  set domains [dict create]
  set counted 0
  dict for {clock ports} $chain_ports {
    set regions [dict create]
    foreach cell [all_registers -clock $clock -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
      lassign [$inst getLocation] x y
      set band [expr {($die_top - $y) / $band_height}]
      set along [expr {$band % 2 ? -$x : $x}]
      set leaf [expr {$by_leaf ? [[[$inst findITerm CLK] getNet] getName] : ""}]
      dict lappend regions [expr {$x >= $outer_edge ? "foot" : "spine"}] [list $leaf $band $along $inst]
      incr counted
    }
    dict set domains $clock $regions
  }

  # Refuse scan flops that no single domain claims
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} { incr scan_flops }
  }
  if {$counted != $scan_flops} {
    error "scan stitch: $counted of $scan_flops scan flops found in the clock domains"
  }

  dict for {clock ports} $chain_ports {
    set regions [dict get $domains $clock]

    # Fold a region with under a quarter of a chain's flops into the domain's largest
    set total 0
    dict for {region flops} $regions { incr total [llength $flops] }
    set largest ""
    dict for {region flops} $regions {
      if {$largest eq "" || [llength $flops] > [llength [dict get $regions $largest]]} { set largest $region }
    }
    dict for {region flops} $regions {
      if {$region ne $largest && [llength $flops] * 4 * [llength $ports] < $total} {
        dict set regions $largest [concat [dict get $regions $largest] $flops]
        dict unset regions $region
        puts "scan stitch: [llength $flops] $clock flops of the $region join the $largest"
      }
    }

    # Give each chain in turn to the region whose chains are longest
    set shares [dict create]
    foreach region [dict keys $regions] { dict set shares $region 1 }
    for {set given [dict size $shares]} {$given < [llength $ports]} {incr given} {
      set longest ""
      foreach region [dict keys $shares] {
        set length [expr {double([llength [dict get $regions $region]]) / [dict get $shares $region]}]
        if {$longest eq "" || $length > $most} { set longest $region; set most $length }
      }
      dict incr shares $longest
    }
    if {[dict size $shares] > [llength $ports]} {
      error "scan stitch: $clock has [dict size $regions] regions for [llength $ports] chains"
    }

    # Order each region's flops, by leaf first where asked
    set port_index 0
    foreach region [lsort [dict keys $regions]] {
      set flops [lsort -integer -index 2 [dict get $regions $region]]
      set flops [lsort -integer -index 1 $flops]
      if {$by_leaf} {
        set order [dict create]
        foreach flop $flops {
          set leaf [lindex $flop 0]
          if {![dict exists $order $leaf]} { dict set order $leaf [list] }
          dict lappend order $leaf [lindex $flop 3]
        }
        set flops [concat {*}[dict values $order]]
      } else {
        set flops [lmap flop $flops { lindex $flop 3 }]
      }

      # Cut the run into chains of equal length
      set chains [dict get $shares $region]
      set length [expr {([llength $flops] + $chains - 1) / $chains}]
      for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set port [lindex $ports $port_index]
        incr port_index
        if {![llength $members]} { error "scan stitch: chain $port is empty" }
        stitch_chain $port $members
        puts "scan stitch: chain $port on $clock in the $region has [llength $members] flops"
      }
    }
  }
  remove_dangling_scan_buffers
}

# Join one chain from its scan_in port, flop to flop, to its scan_out port. On a chain that
# was stitched before, the port's buffers stay: the first flop takes the net behind them,
# and the last flop drives the buffer nearest the old last flop.
proc stitch_chain {port members} {
  global block
  set head [[$block findBTerm "scan_in\[$port\]"] getNet]
  while {1} {
    set loads [scan_loads $head]
    if {[llength $loads] != 1 || ![scan_buffer [[lindex $loads 0] getInst]]} break
    set head [[[lindex $loads 0] getInst] findITerm Y]
    set head [$head getNet]
  }

  # Find the pin that the last flop will drive
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set tail_pin ""
  set tie_net ""
  set driver [scan_driver $out_net]
  while {[scan_buffer $driver]} {
    set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $inputs] != 1} break
    set tail_pin [lindex $inputs 0]
    set input_net [$tail_pin getNet]
    set driver [scan_driver $input_net]
    if {[llength [scan_loads $input_net]] != 1 || ![scan_buffer $driver]} break
  }

  # Join the flops
  set source $head
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $source
    set source [scan_output_net $inst]
  }

  # Hand the port's buffer, or the port itself, to the last flop
  if {$tail_pin ne ""} {
    set tie_net [$tail_pin getNet]
    $tail_pin disconnect
    $tail_pin connect $source
  } else {
    set tie_net $out_net
    [$block findBTerm "scan_out\[$port\]"] disconnect
    [$block findBTerm "scan_out\[$port\]"] connect $source
  }

  # Remove a tie cell that drives nothing now
  if {![llength [scan_loads $tie_net]] && ![llength [$tie_net getBTerms]]} {
    set driver [scan_driver $tie_net]
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie_net
    }
  }
}

# Remove the buffers that a repair put on the old hops and that now drive nothing
proc remove_dangling_scan_buffers {} {
  global block
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![scan_buffer $inst]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [scan_loads $output]] || [llength [$output getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      incr removed
      set changed 1
    }
  }
  puts "scan stitch: $removed buffers left on old hops removed"
}
