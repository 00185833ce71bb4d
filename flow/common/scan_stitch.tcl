# Scan chain stitch by location

# Collect the scan flops with their row and column
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  set column [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $column $inst]
}

# Order them along the rows, back and forth, and cut the run into equal chains
set flops [lsort -integer -index 1 $flops]
set flops [lmap flop [lsort -integer -index 0 $flops] { lindex $flop 2 }]
set count [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
if {$length > $scan_max_length} {
  error "scan stitch: $count flops need chains of $length, over $scan_max_length"
}

# Give an output net to a flop whose QN nothing reads
proc scan_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $pin connect $net
  }
  return $net
}

# Join each chain from its scan_in port, flop to flop, to its scan_out port
set unloaded {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {![llength $members]} { error "scan stitch: chain $chain is empty" }
  set source [[$block findBTerm "${scan_in_port}\[$chain\]"] getNet]
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $source
    set source [scan_output_net $block $inst]
  }

  # Move the port off its tie logic onto the last flop
  set port [$block findBTerm "${scan_out_port}\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $source
  if {$old ne "NULL"} { lappend unloaded [$old getName] }
  puts "scan stitch: chain $chain has [llength $members] flops"
}

# Remove the tie cells and buffers that drove the scan outputs, once nothing reads them
set removed 0
while {[llength $unloaded]} {
  set net [$block findNet [lindex $unloaded 0]]
  set unloaded [lrange $unloaded 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver {}
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
  }
  if {$loads} continue
  if {$driver ne {}} {
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} continue
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend unloaded [[$pin getNet] getName] }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan stitch: removed $removed tie cells and buffers"
