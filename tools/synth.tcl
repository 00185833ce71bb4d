# Synthesis of one level

lassign $argv top netlist sdc
set sources [lrange $argv 3 end]
set out [file join [file dirname $netlist] synth]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# Read the slow corner, RVT ahead of LVT
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Read the macros last, since the first library sets the units
foreach macro $::env(SYNTH_MACROS) {
  read_liberty [expr {[file exists $macro] ? $macro : "$kit/$macro.lib"}]
}

# Bar weak cells, and every flop or latch without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# Keep every register of the source, as written and in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the source
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach box $::env(SYNTH_BLACKBOX) { lappend boxes -blackbox $box }
}
read_rtl -top $top {*}$boxes {*}$sources

# Constrain and build
read_sdc -read_dir /opt/signoff $sdc

# Count port delays from the registers' clock, as sign-off does, not from the clock port
set_clock_latency 0 [all_clocks]
file mkdir $out
synthesize -stages $out/stages

# Report and write
report_results > $out/synth.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $netlist
