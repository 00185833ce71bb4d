# Scan flop swap

# Swap each flop for the scan flop of its size. Both have D, CLK and QN, so the netlist keeps
# its polarity, and SE joins the shift enable. Names that fit scan_exclude stay plain.
if {![info exists scan_exclude]} { set scan_exclude {} }
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge size flavour]} continue
  set plain 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} { set plain 1 }
  }
  if {$plain} {
    incr kept
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for [$inst getName] ($master)"
  }

  # Rebuild the instance under its own name, since odb swaps only masters of equal pin count
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}

# Refuse flops that have no twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![regexp {^DFF[HL]QNx} $master]} {
    error "scan swap: [$inst getName] is a $master, which has no scan twin"
  }
}
puts "scan swap: $swapped flops swapped, $kept left plain"
