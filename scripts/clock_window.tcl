# Skew window of the clock pins

set corner $::env(CLOCK_WINDOW_CORNER)
set def $::env(CLOCK_WINDOW_DEF)
set spef $::env(CLOCK_WINDOW_SPEF)
set views $::env(CLOCK_WINDOW_VIEWS)

# Report a failure and stop
proc fail {text} {
  puts "clock window: $::corner FAIL $text"
  exit 1
}

# Check the inputs
set inputs [list $def $spef $views/bin_engine.lef $views/bin_engine_$corner.lib]
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "input $path is missing or empty"
  }
}

# Read the kit and the routed top with the partition's abstract
puts "clock window: $corner, reading $def"
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $views/bin_engine.lef
read_def $def

# Read the cells of the corner in every flavour, and the partition's model
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $views/bin_engine_$corner.lib

# Load the wires before the constraints, as sign-off does, so that the port budgets take their
# reference register on these wires
puts "clock window: $corner, reading $spef"
read_spef $spef
set ::clock_tree_built 1
set PERIOD $::env(PERIOD)
read_sdc constraints/binner.func.sdc
set_propagated_clock [all_clocks]

# Find the worst path of one check from the registers of one clock to the endpoints of the other.
# Ports are left out, because the window covers only the paths inside the block.
proc worst_path {launch capture side} {
  set starts [all_registers -clock $launch -clock_pins]
  if {![llength $starts]} { fail "no register on $launch" }
  set paths [find_timing_paths -from $starts -to [get_clocks $capture] -path_delay $side \
    -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || !($slack > -1e6 && $slack < 1e6)} {
      fail "slack '$slack' from $launch to $capture cannot be read"
    }
    return [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $end]]
  }
  fail "no register path from $launch to $capture"
}

# Report the four worst slacks
set slack [dict create]
foreach {launch capture} {clk_axi clk_core clk_core clk_axi} {
  foreach side {max min} check {setup hold} {
    lassign [worst_path $launch $capture $side] worst start end
    dict set slack $check $launch $worst
    puts [format "clock window: %s %s %s to %s %+.1f ps, %s to %s" $corner $check $launch $capture \
      $worst $start $end]
  }
}

# Derive the window from them
set late [expr {min([dict get $slack setup clk_axi], [dict get $slack hold clk_core])}]
set early [expr {min([dict get $slack hold clk_axi], [dict get $slack setup clk_core])}]
if {$late < 0 || $early < 0} {
  fail [format "a path between the clocks misses with the pins aligned (late %.1f ps, early %.1f ps)" \
    $late $early]
}
puts [format "clock window: %s clk_axi late by at most %.1f ps, early by at most %.1f ps" $corner $late $early]
