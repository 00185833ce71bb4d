# ECO timing at one corner

set corner $::env(CORNER)
set out $::env(STA_OUT)
file mkdir $out
read_db $::env(ECO_DB)
source eco/libraries.tcl
read_spef $::env(ECO_SPEF)

# Time the built tree in functional mode
set PERIOD $::env(PERIOD)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report the worst figures, then every path within the margins
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "sta %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
set summary [open $out/summary.txt w]
puts $summary [format "corner %s setup %.2f setup_tns %.2f hold %.2f hold_tns %.2f" $corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
close $summary
set fields {-fields {cap slew fanout} -digits 2}
report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max $::env(SETUP_MARGIN) \
  -format full {*}$fields > $out/setup.rpt
report_checks -path_delay min -group_path_count 3000 -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN) \
  -format full {*}$fields > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
