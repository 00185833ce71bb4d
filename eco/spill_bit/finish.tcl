# Extraction, timing, fill and the final database

# Extract the routed wires and time them in sign-off's order, as the base's last stage does
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
foreach corner {SS FF} {
  puts [format "corner %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock_expanded -digits 1 > $build/final.setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded -digits 1 > $build/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.electrical.rpt
report_clock_latency -digits 1 > $build/final.latency.rpt

# Report the worst paths through the new cells, setup at SS and hold at both corners
set through [get_pins -of_objects [get_cells eco_spilled_*]]
report_checks -through $through -path_delay max -corner SS -group_path_count 8 -format full_clock_expanded \
  -digits 1 > $build/final.eco_setup.rpt
foreach corner {SS FF} {
  report_checks -through $through -path_delay min -corner $corner -group_path_count 8 -format full_clock_expanded \
    -digits 1 > $build/final.eco_hold_$corner.rpt
}
set stage final
source flow/common/figures.tcl

# Fill the rows as the base did, check them, and write the final database
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_start_places fill
set antennas [check_antennas -report_file $build/final.antenna.rpt]
puts "antenna: $antennas violations"
check_power_grid -net VDD
check_power_grid -net VSS
if {$antennas > 0} { error "spill bit: $antennas antenna violations" }
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
