# Binner top placement

source flow/binner/views.tcl
read_db $build/2_floorplan.odb
read_sdc $::env(SDC)
set reports $build/reports
file mkdir $reports

# Set layers
# The top routes up to M7, and only M7 crosses a partition.
set_routing_layers -signal M2-M7 -clock M4-M7

# Place the top's cells
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Stitch the top's chains by clock domain and region
source flow/binner/scan_stitch.tcl
stitch_top_chains 0

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Read the constraints again on the repaired netlist
# Without this, the session reports the reset synchronizers' first stages as unconstrained
# endpoints, although a fresh session on the same database finds none.
read_sdc $::env(SDC)

# Report timing
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 >> $reports/place_wns.rpt
report_worst_slack -min -digits 1 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_design_area > $reports/place_area.rpt
puts [exec cat $reports/place_wns.rpt]

# Report the far render path
source flow/binner/render_path.tcl
report_far_render $reports/place_render7.rpt

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
set stage place
source flow/common/figures.tcl
source flow/common/checks.tcl
