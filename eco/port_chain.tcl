# Port drivers to size up

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set edits [open $::env(CHAIN_OUT) w]

# Walk from each listed output port back through its buffers and inverters to the register, and
# size each of them below x3 to x3
foreach port $::env(PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "port chain: no port $port" }
  set net [$bterm getNet]
  set sized 0
  while 1 {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> kind drive flavour]} break
    if {$drive < 3} {
      puts $edits "size [$driver getName] $master ${kind}x3_ASAP7_75t_$flavour"
      incr sized
    }
    set net [[$driver findITerm A] getNet]
  }
  puts "port chain: $port, $sized drivers sized up to x3, up to [$driver getName]"
}
close $edits
