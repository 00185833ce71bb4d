# Partition global route for the congestion record

set build $::env(BUILD_DIR)
read_db $build/4_placed.odb
source flow/common/libraries.tcl
# Leave scan_en free, so the shift paths are timed and repaired too
set SCAN_FREE 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M6 -clock M4-M6

# Route on the grid and keep whatever overflow is left for the record. The router writes
# its report only where some overflow is left, so an old one must go first.
set_global_routing_layer_adjustment M2-M6 0.25
file delete $build/5_groute.congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $build/5_groute.congestion.rpt

# Count overflow in front of the table's pin edge, 15 um deep and 5 um past each corner
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { set table [$inst getBBox] }
}
set edge_x0 [expr {([$table xMin] - 15 * $micron) / double($micron)}]
set edge_x1 [expr {[$table xMin] / double($micron)}]
set edge_y0 [expr {[$table yMin] / double($micron) - 5}]
set edge_y1 [expr {[$table yMax] / double($micron) + 5}]
set markers 0
set table_markers 0
if {[file exists $build/5_groute.congestion.rpt]} {
  set report [open $build/5_groute.congestion.rpt]
  foreach line [split [read $report] \n] {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} continue
    incr markers
    if {$x1 > $edge_x0 && $x0 < $edge_x1 && $y1 > $edge_y0 && $y0 < $edge_y1} { incr table_markers }
  }
  close $report
}
puts "congestion: $markers overflowing gcells, $table_markers of them in front of the table's pins"

# Time on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -digits 1 > $build/5_groute.setup.rpt
set stage groute
source flow/common/figures.tcl

write_db $build/5_groute.odb
write_def $build/5_groute.def
