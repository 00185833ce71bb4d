# Binner top global route

source flow/binner/views.tcl
read_db $build/3_place.odb
read_sdc $::env(SDC)
set reports $build/reports

# Route on the grid
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file delete -force $reports/groute_congestion.rpt
global_route -guide_file $build/4_groute.guide \
  -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose

# Report timing on routed wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_wns.rpt
report_tns -digits 1 >> $reports/groute_wns.rpt
report_worst_slack -min -digits 1 >> $reports/groute_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/groute_setup.rpt
puts [exec cat $reports/groute_wns.rpt]

# Report the far render path
source flow/binner/render_path.tcl
report_far_render $reports/groute_render7.rpt

# Count nets across the bottom channel
# A net crosses when one of its guides spans a cut through the channel under partition 1,
# which lies between the spine base and the top region.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bin_engine"} continue
  if {[regexp {(\d+)\D*$} [$inst getName] -> index] && $index == 1} {
    set below [$inst getBBox]
  }
}
set cut_x [expr {([$below xMin] + [$below xMax]) / 2}]
set channel_top [$below yMin]
set crossing [dict create]
set guide [open $build/4_groute.guide]
set net ""
while {[gets $guide line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $words ne "(" && $words ne ")"} {
    set net [lindex $words 0]
  } elseif {[llength $words] == 5} {
    lassign $words x1 y1 x2 y2 layer
    if {$x1 < $cut_x && $x2 > $cut_x && $y2 <= $channel_top} {
      dict set crossing $net 1
    }
  }
}
close $guide

# Count gcells over capacity
# The router writes its congestion report only when overflow is left at the end.
set overflow 0
if {[file exists $reports/groute_congestion.rpt]} {
  set congestion [open $reports/groute_congestion.rpt]
  while {[gets $congestion line] >= 0} {
    if {[string match "violation type:*" $line]} { incr overflow }
  }
  close $congestion
}
set dbu [$block getDbUnitsPerMicron]
puts "congestion: $overflow gcells over capacity"
puts "congestion: [dict size $crossing] nets cross the bottom channel at x = [expr {$cut_x / $dbu}] um"

write_db $build/4_groute.odb
write_def $build/4_groute.def
set stage groute
source flow/common/figures.tcl
