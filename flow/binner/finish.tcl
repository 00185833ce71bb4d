# Binner top extraction, fill, checks and hand-off files

source flow/binner/corner_views.tcl
read_db $build/6_route.odb

# Extract the routed wires, and read them back into each corner
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}

# Read the constraints on the extracted wires, in sign-off's order. The port budgets take
# their reference register from the clock arrivals at the time the SDC is read, and read
# before extraction they showed 9 ps less hold at the slow corner than sign-off's order. The
# wires are read again afterwards, as sign-off does, because the timer keeps the nets'
# reduced models from the first arrival that the SDC asks for.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}

# Time the routed top, setup at the slow corner and hold at both. Fill cells are not
# placed yet, so the figures count logic cells alone.
foreach corner {SS FF} {
  puts [format "corner %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}
report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock_expanded -digits 1 > $build/final.setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded -digits 1 > $build/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.electrical.rpt
report_clock_latency -digits 1 > $build/final.latency.rpt
set stage final
source flow/common/figures.tcl

# Fill the rows. Decap cells are left out, because their metal placed after routing can
# break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Check antennas and the supply nets
set antennas [check_antennas -report_file $build/final.antenna.rpt]
puts "antenna: $antennas violations"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
