# Stage figures

# Add up cell, tap and macro area against the core
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast_cells }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]

# Print one line of figures
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts [format "figures: stage %s cells %d slvt %.1f%% area %.1f um2 utilization %.1f%% setup %.1f ps tns %.1f ps hold %.1f ps" \
  $stage $cells [expr {100.0 * $fast_cells / max($cells, 1)}] [expr {$cell_area + $macro_area}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  $setup $tns $hold]
