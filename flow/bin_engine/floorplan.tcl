# Partition floorplan

set build $::env(BUILD_DIR)
source flow/common/physical.tcl
source flow/common/libraries.tcl
read_verilog $::env(NETLIST)
link_design bin_engine
# Leave scan_en free, so the shift paths are timed and repaired too
set SCAN_FREE 1
read_sdc $::env(SDC)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Find the memories by master
set banks {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend banks [list [$inst getName] $inst] }
    fakeram7_64x256 { lappend tables $inst }
  }
}
set banks [lmap bank [lsort -dictionary -index 0 $banks] { lindex $bank 1 }]
if {[llength $banks] != 8 || [llength $tables] != 1} {
  error "floorplan: found [llength $banks] list banks and [llength $tables] tables, expected 8 and 1"
}
set table [lindex $tables 0]

# Add up the area that placement will hold, with flops at their scan size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge size flavour]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($micron * $micron)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core. The width holds the bank row, 15 um of rows in front of the table's pins
# with a halo on each side, and the table. The table's pin edge lies on a boundary of the
# router's 0.57 um grid, because a grid cell that the table cuts short overflowed there.
# The height gives the utilization, with taps at one per 12.5 um of row, but leaves at
# least 30 um of right edge beside the table for the spine pins.
set margin [expr {4 * $row_height}]
set gcell 0.57
set halo 2.0
set bank_width 8.36
set bank_height 42.0
set pin_channel 8.0
set pair_pitch [expr {2 * $bank_width + $pin_channel}]
set table_width 33.25
set table_height 46.8
set return_rows 15.0
set utilization 0.53
set spine_edge 30.0
set row_end [expr {$margin + 4 * $pair_pitch}]
set table_x [expr {ceil(($row_end + $halo + $return_rows + $halo) / $gcell) * $gcell}]
set core_width [expr {ceil(($table_x + $table_width - $margin) / $site_width) * $site_width}]
set tap_area [expr {0.108 * $row_height * ($core_width / 12.5 + 2)}]
set row_count [expr {int(ceil(($cell_area + $macro_area) / $utilization / $core_width / ($row_height - $tap_area / $core_width)))}]
set row_count [expr {max($row_count, int(ceil(($table_height + $halo + $spine_edge) / $row_height)))}]
set core_height [expr {$row_count * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

# Make the die, rows and tracks
set core_x [expr {$margin + $core_width}]
set core_y [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x + $margin}] [expr {$core_y + $margin}]] \
  -core_area [list $margin $margin $core_x $core_y]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Place the banks along the top edge as four mirrored pairs. The left bank of each pair is
# flipped, so both pin edges face the channel between them.
set track 0.048
set bank_y [expr {floor(($core_y - $bank_height) / $track) * $track}]
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {$margin + $pair * $pair_pitch}]
  set right [expr {$left + $bank_width + $pin_channel}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] -location [list $left $bank_y] -orientation MY
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] -location [list $right $bank_y] -orientation R0
}

# Place the table at mid-height on the right edge, its pin edge facing west into the return
# logic. Logic then sits both above and below it, so the table's wiring turns both of its
# west corners instead of crowding one.
set table_y [expr {floor(($margin + ($core_height - $table_height) / 2) / $track) * $track}]
set table_top [expr {$table_y + $table_height}]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation R0
foreach inst [concat $banks $table] { $inst setPlacementStatus FIRM }

# Keep cells out of the pin channels, so their mouths stay free for the bank wiring
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {$margin + $pair * $pair_pitch + $bank_width}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $micron)}] [expr {round(($bank_y - $halo) * $micron)}] \
    [expr {round(($left + $pin_channel) * $micron)}] [expr {round($core_y * $micron)}]]
  $blockage setSoft
}

# Cut the rows around the macros, which leaves each one a halo
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

# Place every signal pin as the frozen floorplan has it, so that the top's render pins, which
# follow the mirrored partitions' pins, stay where the chip expects them
set pin_table [open flow/bin_engine/pins.csv]
set placed_pins 0
foreach line [split [read $pin_table] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} continue
  lassign [split $line ","] name layer left bottom right top status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $name of the frozen table is not a port of the netlist"
  }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
  $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
  incr placed_pins
}
close $pin_table
set ports [llength [get_ports *]]
if {$placed_pins != $ports} {
  error "pins: $placed_pins placed from the frozen table, but the netlist has $ports ports"
}
puts "pins: $placed_pins placed from the frozen table"

# Swap in the scan flops
set scan_enable_port scan_en
source flow/common/scan_swap.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
